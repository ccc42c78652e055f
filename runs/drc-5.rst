.. ============================================================================
.. drc-5.rst
.. DRC windows of the release 1.5 top
.. ============================================================================

drc-5: DRC windows of the release 1.5 top
=========================================

The sign-off DRC of the top checks 100 of its 496 windows (16 by 31, about
10 um each) a run, drawn by the run's seed. The release 1.5 top was drawn
again with ``--seed``, each draw in a folder of its own at three cores,
two or three at a time beside the other work::

    signoff run signoff/idu_top_metal.toml --only drc --seed N -j 3 --out build/drc15/seedN

The draws ran on the layouts of run metal-1, from a copy of the
configuration without its fault list (the faults take no part in drc).
The stage is repeatable (run metal-1), and the release run's top is the
same layout. A draw took 33 to 39 minutes.

Windows that a change touches
-----------------------------

The GDS comparison (run gds-1) marks five windows of the north band at the
APB block as holding changed top shapes: 0,29, 0,30, 1,29, 1,30 and 2,30.
``scripts/drc_windows`` finds six from the DEF, 2,29 besides, where a
rerouted net's path crosses the window's edge. Its tally counts a window
that a release 1.4 draw checked (the release draw of run release-6 and
``--seed 1`` of run drc-4) only where the release 1.5 DEF keeps every
shape of it::

    scripts/drc_windows --die 157.680 301.860 --grid 16 31 --table build/drc15/windows.tsv \
      --def build/metal/top/final.def --tile-lef build/metal/tile/idu_tile.lef \
      --changed-from build/top/final.def --earlier RELEASE_6_TOP build/drc14/seed1 -- build/drc15/seed*

The release run's draw (run release-7) and seventeen seeded draws, 1 to
17, checked 100 windows each, all clean::

    changed windows checked on the new layout: 5 of 6
    292 of 496 windows checked by 20 runs, 204 not checked

Of the five windows that the GDS comparison marks, 0,30, 1,29, 1,30 and
2,30 were checked, and 2,29, which only the DEF marks, by draw 12 or 13.
0,29, partly over a tile, was in none of the eighteen draws. The draws are
not even: over the north band's top three rows some windows came up in
eight or nine of the first twelve draws and others in none. No further draw was started. The table of windows by
run is ``runs/drc-5_windows.tsv``.

Coverage by region, release 1.4's draws counted where the window is
unchanged:

==========  =======  =======  ===========
Region      Windows  Checked  Not checked
==========  =======  =======  ===========
over tiles  192      44       148
spine       216      204      12
channels    24       6        18
south band  32       21       11
north band  32       17       15
==========  =======  =======  ===========

The windows over the tiles stay to the tile's own DRC, which checks its
whole die on every run. 56 windows of the spine, bands and channels and
the changed window 0,29 are not checked, and stay listed in
``signoff/pending``.
