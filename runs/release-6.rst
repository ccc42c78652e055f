.. ============================================================================
.. release-6.rst
.. Release 1.4 from a clean clone
.. ============================================================================

release-6: release 1.4 from a clean clone
=========================================

Commit 2ffb5bf was cloned afresh, with ``build`` linked to an empty folder,
and both sign-off targets were started in it side by side::

    make -j2 signoff SIGNOFF_ARGS=--release
    make -j2 signoff-1.3 SIGNOFF_ARGS=--release

so that every level's sign-off of both releases ran once, with the release
bars, from the same clone. A first clone of 0c775f9 had been started the
same way and was stopped, because the top's pins had moved against
release 1.2's and were then frozen (run spares-1).

Release 1.4
-----------

The verdict lines were::

    SIGNOFF PASS idu_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS idu_top: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's DEF, its netlist and the top's DEF, routed netlist and
synthesized netlist came out byte-identical to those of main, on which the
trial (run trial-1) and the DRC draws (run drc-4) ran. The faults check
planted the tile's prefetch fault and the top's six faults (the prefetch
type, ID revision, select swap and lost select term, which the bench
caught, and both counter saturation faults, which the unit test caught),
each in a copy of the project, and every one failed its test. The mutant
check caught 28 of 30 and 20 of 20 in the tile (one more proved to change
no output), and 29 of 30 and 16 of 20 at the top, with release 1.3's
survivors. Every figure lies within 2% of ``runs/signoff.csv``.

The own checks of ``make signoff`` then all passed on the release 1.4
design, ending with ``own checks failed: none``, and the make run ended
with exit 0 after 2 hours 10 minutes. Their lines were::

    scan_sim: tile: PASS, 4 of 4 chains shifted clean
    scan_sim: top: PASS, 32 of 32 chains shifted clean
    flat_timing: top: PASS (4 of 4 runs read, times in ps)
    clock_tree: PASS (4 runs)
    check_targets: PASS (0 failed)
    check_floorplan: PASS (0 failed, 0 listed misses, 0 skipped)      (placed tile, 62.2%)
    check_floorplan: PASS (0 failed, 0 listed misses, 0 skipped)      (placed top)
    check_spares: PASS (0 failed, 1 listed, 0 skipped)                (routed tile)
    check_spares: PASS (0 failed, 2 listed, 0 skipped)                (routed top)
    ir_map: PASS (worst 0.998 % at u_tile3 on VDD, 1.25 times the workload, limit 3 %)

The flat timing gave +24.3 ps of setup at SS in ``func`` and +9.0 ps of
hold at FF in both modes, and the clock tree check a
global skew of 29.0 ps at SS and 24.2 ps at FF and a worst clock
transition of 70.6 ps. The spare-cell check held the D1 fields of E1
(176.8 ps, 14.98 um against a bound of 27.14 um), the counters (153.7 ps,
9.13 um against 21.77 um) and the APB read data (951.1 ps, 7.94 um) to the
bound, and listed the D1 class as a whole, the flow control and the
rename output register, which cannot take a metal-only change.

The release 1.4 figures beside release 1.3's are given in Specification,
section 12.9. The main ones are given in the following table.

=============================  ===================  ===================
Item                           Release 1.3          Release 1.4
=============================  ===================  ===================
Tile setup / hold (ps)         +17.4 / +8.6         +13.3 / +9.0
Top setup / hold (ps)          +46.6 / +15.7        +25.7 / +12.9
Flat setup / hold (ps)         +31.4 / +8.7         +24.3 / +9.0
Global skew, SS / FF (ps)      22.7 / 17.5          29.0 / 24.2
Tile power (mW)                2.924                2.898
Top power (mW)                 36.584               36.496
Top's own power (mW)           13.19                13.31
Top cell area (um2)            6,255.5              6,341.5
Top hold buffers               705                  1,291
=============================  ===================  ===================

The top's setup is held by the fetch path into the flow control
(``fetch_slot_valid`` and ``fetch_instr`` to ``u_flow.ready_if_taken`` and
``u_flow.ready_if_kept``), and the flat design's worst setup path is the
same. The global skew is within its limits by 1.0 ps (SS) and 0.8 ps (FF).

Release 1.3
-----------

Release 1.2's sources were derived by taking the release 1.3 patches out
of a copy of the sources, and its tile and top DEFs, netlists and
synthesized netlists, and both ECO DEFs and netlists, came out
byte-identical to those of run release-5. The verdict lines were::

    SIGNOFF PASS idu_tile_r12: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS idu_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels

The first sign-off of release 1.2's top failed one item: its routing
check's router was killed by the kernel for lack of memory, while both
releases' sign-offs, the release 1.4 drop map and a DRC draw ran at once::

    ERROR routing      5 of 6 items passed, 1660 s
            error rules: openroad exited with -9
    Out of memory: Killed process 30966 (openroad.bin) total-vm:10366880kB

The make run stopped there. In the same clone the remaining steps were
then run one after another: the sign-off of release 1.2's top and of the
top ECO with the release bars, and the own checks of release 1.3
(``signoff-checks-1.3`` with the release 1.2 folders, as ``make
signoff-1.3`` runs it)::

    SIGNOFF PASS idu_top_r12: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS idu_top_eco: 32 passed; not applicable: antenna, rebuilt

and the own checks of release 1.3 all passed, as in run release-5::

    scan_sim: tile: PASS, 4 of 4 chains shifted clean
    scan_sim: top: PASS, 32 of 32 chains shifted clean
    flat_timing: top: PASS (4 of 4 runs read, times in ps)            (+31.4 ps, +8.7 ps)
    clock_tree: PASS (4 runs)                                         (22.7 ps, 17.5 ps)
    check_targets: PASS (0 failed)
    check_floorplan: PASS (0 failed, 0 listed misses, 0 skipped)      (x 3)
    ir_map: PASS (worst 1.025 % at u_tile3 on VDD, 1.25 times the workload, limit 3 %)
    check_lef_frozen: PASS, 1 macro, 628 pins and 12 obstruction shapes as frozen
    own checks of release 1.3 failed: none

So every release 1.3 configuration has SIGNOFF PASS with the release bars
from this clone, but not within one make run.

Hand-off
--------

``make handoff`` then wrote and checked the release 1.4 views of both
levels (``check_views``: 0 failed at each level) and the list of spare
cells, ``spares.tsv`` (126 in the tile and 792 at the top), and ``make
handoff-1.3`` wrote and checked release 1.3's views from its ECO
databases in a folder of its own, both with exit 0 in the same clone.

Continuous integration
----------------------

``.ci/run`` passed in a fresh clone of f9ec517 with an empty HOME, 11 of
11 steps in 18 minutes 42 seconds (run ci-4), beside the sign-off runs of
that hour. The commits after it change the top's flow, the flat timing
script and the records, which the CI steps do not reach but for the tile
placement, whose scripts did not change.

What failed or was not run
--------------------------

``make signoff-1.3`` did not run to its end in one piece, because of the
memory kill above; its remaining steps ran by hand in the same clone. The
DRC windows of the new top are checked only in part (run drc-4). The
trial failed its electrical check (run trial-1). CI was not run again on
the release commit. The three aims of release 1.2 stay missed, and the
size stays below the requirements' estimate (signoff/pending).
