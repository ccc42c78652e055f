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
each draw in a folder of its own at three cores::

    signoff run signoff/idu_top_r16.toml --only drc --seed N -j 3 --out build/drc16/seedN

The tally counts the windows of every draw by region::

    scripts/drc_windows --die 157.680 301.860 --grid 16 31 --table build/drc16/windows.tsv \
      --def build/r16/top/final.def --tile-lef build/metal/tile/idu_tile.lef \
      RELEASE_8_TOP build/drc16/seed1 ... build/drc16/seed43

The release run's draw and 43 seeded draws, 1 to 43, checked 100 windows
each, all clean (``PASS drc 3 of 3 items passed`` in each)::

    358 of 496 windows checked by 44 runs, 138 not checked

    region        windows  checked  not checked  status
    over tiles        192       84          108  required
    spine             216      214            2  required
    channels           24       12           12  required
    south band         32       23            9  required
    north band         32       25            7  required

Coverage grew with the draws as below, each row counting the release run's
draw as well. Draws 1 to 13 ran two or three at a time beside other work
and took 41 to 60 minutes each. Draws 14 to 43 ran five at a time on an
otherwise idle machine and took 37 to 51 minutes each.

============ =========== ===== ======== ===== =====
Seeds        All windows Spine Channels South North
============ =========== ===== ======== ===== =====
1 to 13      279         203   4        20    17
1 to 18      297         206   6        21    18
1 to 23      315         209   8        22    19
1 to 28      329         211   10       22    23
1 to 33      346         212   11       22    24
1 to 38      350         213   11       23    24
1 to 43      358         214   12       23    25
============ =========== ===== ======== ===== =====

The draw favours the spine, and each new draw adds about one window of
the spine, channels or bands. The 30 windows of those regions not yet
checked are listed below by column and row.

* spine: 7,3 8,7
* channels: 0,8 0,22 1,8 1,15 1,22 3,8 3,15 12,8 13,15 14,8 15,15 15,22
* south band: 0,0 0,1 1,0 2,1 13,0 13,1 14,0 14,1 15,1
* north band: 0,29 9,29 9,30 11,30 12,29 13,30 15,29

The table of windows by run is ``drc-6_windows.tsv``. The windows over
the tiles hold the top's routing over the tiles' obstructions, and the
tile's own DRC covers each tile's die. The windows not yet checked stay
in the pending list.
