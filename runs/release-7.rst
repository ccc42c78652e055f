.. ============================================================================
.. release-7.rst
.. Release 1.5 sign-off from a clean clone
.. ============================================================================

release-7: release 1.5 from a clean clone
=========================================

A clean clone of commit 9665005, with ``build/`` an empty folder under
``/var/cache``, ran::

    make -j2 signoff SIGNOFF_ARGS=--release

It started at 00:03 and ended at 01:54 with exit 0, after 111 minutes. make rebuilt both levels of release 1.4,
held them to ``flow/release_1_4.sha256``, made the metal-only stages of
both levels, ran the clock tree script on their own extraction, signed off
``idu_tile_metal`` and ``idu_top_metal`` with the release bars and ran the
project's own scripts on release 1.5. Two DRC draws of run drc-5 at a time
ran beside it, at three cores each.

Sign-off
--------

::

    release_checksums: PASS, 6 files match flow/release_1_4.sha256
    metal splice: PASS, every cell, pin, blockage, special net and clock net as in release 1.4; build/metal/tile/idu_tile.def
    metal tile: PASS, every margin of the stage met
    metal splice: PASS, every cell, pin, blockage, special net and clock net as in release 1.4; build/metal/top/final.def
    metal top: PASS, every margin of the stage met
    clock_tree: PASS (4 runs)
    SIGNOFF PASS idu_tile_metal: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS idu_top_metal: 32 passed; not applicable: antenna, rebuilt

Both frozen checks passed (ports, pins, pin order, outline, clock tree and
base layers, with M8, V8 and M9 at the top), and the goals gave cells
added, removed, resized and moved of 0 at both levels, with 36 nets
rerouted or new in the tile and 6 at the top. Equivalence with the
resynthesized patched RTL passed at both levels. The bench, coverage,
mutants, gate simulation and faults ran on the release 1.5 function
(tile faults 4 of 4, top 10 of 10). The mutant survivors are those of
Specification, section 9.10. The record check passed against the figures
of the configurations' first whole runs (22 and 23 items). The top's DRC
ran on the release draw of 100 windows.

Own scripts
-----------

::

    release_checksums: PASS, 6 files match flow/release_1_4.sha256
    xprop: PASS
    scan_sim: tile: PASS, 4 of 4 chains shifted clean
    scan_sim: top: PASS, 32 of 32 chains shifted clean
    flat_timing: top: PASS (4 of 4 runs read, times in ps)
    clock_tree: PASS (4 runs)
    check_targets: PASS (0 failed)
    check_floorplan: PASS (0 failed, 0 listed misses, 0 skipped)      (placed tile)
    check_floorplan: PASS (0 failed, 0 listed misses, 0 skipped)      (release 1.5 top)
    check_spares: PASS (0 failed, 1 listed, 0 skipped)                (release 1.5 tile, allocation)
    check_spares: PASS (0 failed, 2 listed, 0 skipped)                (release 1.5 top, allocation)
    check_lef_frozen: PASS, 1 macro, 628 pins and 12 obstruction shapes as frozen
    gds_compare: done, 10 of 35 layers changed (46 s), tables in build/metal/compare/tile
    gds_compare: done, 12 of 48 layers changed (1292 s), tables in build/metal/compare/top
    ir_map: PASS (worst 1.004 % at u_tile3 on VDD, 1.25 times the workload, limit 3 %)
    own checks of release 1.5 failed: none

The floorplan check of the tile reads release 1.4's placed tile, whose
cells and places release 1.5 keeps. Both GDS comparisons give the masks of
run gds-1.

Against release 1.4
-------------------

The release 1.4 figures are those of run release-6, from the same
scripts on the same release 1.4 layouts. Setup is at SS and hold at FF in
``func``.

=====================================  ==================  ==================
Figure                                 Release 1.4         Release 1.5
=====================================  ==================  ==================
Tile setup / hold (ps)                 +13.3 / +9.0        +13.5 / +9.0
Top setup / hold (ps)                  +25.7 / +12.9       +29.1 / +12.9
Flat setup / hold (ps)                 +24.3 / +9.0        +24.4 / +9.0
Global skew SS / FF (ps)               29.0 / 24.2         28.6 / 24.0
Worst clock transition (ps)            70.6                70.6
Tile power (mW)                        2.898               2.901
Top power with eight tiles (mW)        36.496              36.519
Worst drop at 1.25 times peak          0.998% (u_tile3)    1.004% (u_tile3)
Tile wire length (um)                  56,793.1            57,098.6
Top wire length, own (um)              918,479.4           918,517.9
Nets rerouted or new, tile / top       --                  36 / 6
Cells added, removed, resized, moved   --                  0 at both levels
=====================================  ==================  ==================

The worst paths keep their ends. In the tile the worst setup path runs
from ``take_load`` to ``u_queue.head[5]`` (+13.3 to +13.5 ps) and the worst
hold path between entries 0 and 1 of the queue (+9.0 ps). At the top the
worst setup path runs from ``fetch_instr[255]`` to
``u_flow.ready_if_taken`` through the same cells. Its 3.4 ps lie in the
clock arrivals that its input budget and its capture register take, which
the tile's new views move, and not in its cells. The worst hold path is
``u_window.shift[1]`` to ``u_window.row_total[1][0]`` (+12.9 ps). The
global skew fell by 0.4 and 0.2 ps, because coupling from the new wires
beside clock nets delays the earliest sinks, with the clock wires of
release 1.4 unchanged (run metal-1).

Hand-off and release 1.4
------------------------

In the same clone, ``make handoff`` then wrote release 1.5's views of both
levels (39 view checks passed, the tile's views held equal to the
stage's) and the list of the spares left, in 78 s::

    spare_list: 110 spare cells left in idu_tile, 791 spare cells left in idu_top

``make signoff-1.4 SIGNOFF_ARGS=--release`` was started after it, at
01:56, in the same clone and alone beside the DRC draws and a CI run.
Both release 1.4 levels passed with the release bars again::

    SIGNOFF PASS idu_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS idu_top: 31 passed; not applicable: frozen, antenna, rebuilt

Its own scripts then passed on release 1.4 with the figures of run
release-6, and make ended with exit 0 after 84 minutes::

    flat_timing: top: PASS (4 of 4 runs read, times in ps)      (+24.3 / +9.0 ps)
    clock_tree: PASS (4 runs)                                   (global skew 29.0 and 24.2 ps)
    ir_map: PASS (worst 0.998 % at u_tile3 on VDD, 1.25 times the workload, limit 3 %)
    own checks failed: none

Continuous integration
----------------------

``.ci/run`` in a fresh clone of 8b44797 with an empty HOME passed 11 of 11
steps in 14 min 30 s (run ci-5), the function checks, unit tests and
four-state simulation on the release 1.5 sources. 9665005 differs from it
only in the sign-off record and a prerequisite of the metal-only stages.
A second run on a fresh clone of 9665005 itself, beside the release 1.4
sign-off, passed 11 of 11 steps in 14 min 51 s.

Not run here
------------

``make signoff-1.3`` was not run for release 1.5; CI's ``make
eco-src-check`` holds the release 1.3 derivation (run ci-5).
