.. ============================================================================
.. drc-6.rst
.. DRC windows of the release 1.6 top
.. ============================================================================

drc-6: DRC windows of the release 1.6 top
=========================================

The sign-off DRC of the top checks 100 of its 496 windows (16 by 31, about
10 um each) a run, drawn by the run's seed. The release 1.6 top is a new
layout, so every window counts afresh. Its layout (run top-7, byte for
byte the release run's, run release-8) was drawn again with ``--seed``,
each draw in a folder of its own at three cores, two or three at a time
beside the other work::

    signoff run signoff/idu_top_r16.toml --only drc --seed N -j 3 --out build/drc16/seedN

The tally counts the windows of every draw by region::

    scripts/drc_windows --die 157.680 301.860 --grid 16 31 --table build/drc16/windows.tsv \
      --def build/r16/top/final.def --tile-lef build/metal/tile/idu_tile.lef \
      RELEASE_8_TOP build/drc16/seed1 ... build/drc16/seed13

The release run's draw and thirteen seeded draws, 1 to 13, checked 100
windows each, all clean (``PASS drc 3 of 3 items passed`` in each)::

    279 of 496 windows checked by 14 runs, 217 not checked

    region        windows  checked  not checked  status
    over tiles        192       35          157  required
    spine             216      203           13  required
    channels           24        4           20  required
    south band         32       20           12  required
    north band         32       17           15  required

The table of windows by run is ``drc-6_windows.tsv``. A draw took 41 to 60
minutes. The draw favours the spine: after fourteen draws it has reached
203 of its 216 windows and 4 of the 24 channel windows. The windows over the
tiles hold the top's routing over the tiles' obstructions, and the tile's
own DRC covers each tile's die. The windows not yet checked stay in the
pending list.
