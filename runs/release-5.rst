.. ============================================================================
.. release-5.rst
.. Release 1.3 from a clean clone
.. ============================================================================

release-5: release 1.3 from a clean clone
=========================================

Commit 07daf28 was cloned afresh, with ``build`` linked to an empty folder,
and built with the commands below. Every sign-off passed, and one own
check, the drop map, failed on a fault of its script (below)::

    make -j2 signoff SIGNOFF_ARGS=--release
    make handoff
    make handoff-1.2
    make eco-top-equiv

so that every level's sign-off ran once, with the release bars, in the
make run itself.

The first make run stopped after 53 minutes, when the machine's disk
filled up during the release 1.3 top's sign-off: its gatesim compile, the
DRC windows, the mutant runs and the copies of the faults check failed on
"No space left on device", and 24 of its checks had passed. Old build
folders of earlier sessions were removed, the build folder of the clone was
emptied, and the same make command ran again from the start, this time to
the end with exit 0. The figures below are from that second run.

Sign-off
--------

The verdict lines were::

    SIGNOFF PASS idu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS idu_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS idu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS idu_top_eco: 32 passed; not applicable: antenna, rebuilt

Release 1.2's tile and top DEFs, the top's routed and synthesized
netlists, and both ECO DEFs came out byte-identical to those of main (runs
eco-1 and release-4), so make still rebuilds release 1.2 as frozen. Every
figure of both ECO configurations lies within 2% of ``runs/signoff.csv``
(the record check). The release 1.3 top's faults check planted its six
faults, each in a copy of the project, and every one failed its test
(Specification, section 9.9). Its mutant check caught 29 of 30 and 16 of
20 with the five survivors of release 1.2, and the tile's 28 of 30 (one
more proved to change no output) and 20 of 20.

The figures of release 1.3 beside release 1.2's are given in the following
table.

=============================  ===================  ===================
Item                           Release 1.2          Release 1.3
=============================  ===================  ===================
Tile setup / hold (ps)         +15.7 / +8.6         +17.4 / +8.6
Top setup / hold (ps)          +46.7 / +15.7        +46.6 / +15.7
Tile power (mW)                2.921                2.924
Top power (mW)                 36.553               36.584
Top's own power (mW)           13.18                13.19
Tile cell area (um2)           1,625.8              1,629.2
Top cell area (um2)            6,245.8              6,255.5
cells_added, tile / top        --                   35 / 102
nets_rerouted, tile / top      --                   73 / 249
=============================  ===================  ===================

Own scripts
-----------

The own checks of ``make signoff`` ran on the release 1.3 netlists, DEFs
and sign-off parasitics, and each passed:

=================================  ==================================================================
Check                              Result
=================================  ==================================================================
Scan shift                         4 of 4 tile chains and 32 of 32 top chains shifted clean
Flat timing                        func slow +31.4 / +20.6 ps, func fast +273.6 / +8.7 ps, shift
                                   +1,744.9 / +8.7 ps (setup / hold)
Clock tree                         global skew 22.7 ps at SS and 17.5 ps at FF, worst tree slew
                                   72.5 ps
Targets                            SLVT 5.4% (tile), 11.6% (top), 8.0% (design); chains 711 to 712
Floorplan, release 1.2 placed      61.9% within one point of 62%
tile
Floorplan, ECO tile                frozen outline, pins, grid; 35 ECO cells listed; 64.05% against
                                   63.92% plus 0.13 points of listed cells
Floorplan, ECO top                 every top check on the ECO top's DEF
ECO tile abstract                  628 pins and 12 obstruction shapes as in release 1.2
Drop map                           FAIL in the make run, see below; after the fix, worst 1.025%
                                   (u_tile3 VDD) at 1.25 x peak, limit 3%
=================================  ==================================================================

``make eco-top-equiv`` proved the routed release 1.3 top netlist equal to
the patched RTL (the checker's verdict EQUIVALENT), which DR-30 asks for.

The drop map failed in the make run with ``build/signoff/idu_top_eco: 2
inputs end in .def, expected 1``: an ECO's sign-off run also reads its
frozen start DEF, which ``scripts/ir_map`` had not met. The script was
fixed after the release commit (it now takes the layouts named by
``--top-def`` and ``--tile-def``), and its map step ran on the eight
per-instance runs of the make run in the same clone, with exit 0::

    ir_map: PASS (worst 1.025 % at u_tile3 on VDD, 1.25 times the workload, limit 3 %)

Given the start DEF of the tile in place of its ECO DEF, the fixed script
fails (``the run did not read build/tile/idu_tile.def``). The make run's
exit status was 2 on this check alone, and every other own check passed.

The clone was then moved to commit 9c9d8c9, which differs from the release
commit only in that script, its make rule and documents, and ``make
signoff-checks`` ran every own check again on the release databases, the
eight per-instance tile runs of the drop map included. It ended with
``own checks failed: none`` and exit 0, the drop map at a worst of 1.025%
(u_tile3 VDD, 1.25 times the workload, limit 3%). A whole ``make
signoff`` of the fixed commit has not been run.

Hand-off
--------

``make handoff`` wrote the release 1.3 views of both levels (GDS, LEF,
Liberty at three corners, netlists, SPEF and SDC of both modes) into
``build/handoff`` and its views check passed at both levels (39 items),
and ``make handoff-1.2`` wrote release 1.2's views into
``build/handoff-1.2``, whose check passed as well.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of c084d42 (the release commit and documents)
with an empty HOME passed 12 of 12 steps in 1,581 s. It ran beside the
second make run, which held 8 to 16 cores, so the time is over the 20
minutes that the flow aims at. Its release 1.3 steps are the design and
bench checks of both ECO configurations and the saturation test, and their
own share of the time was not measured apart.

Not run
-------

The DRC deck ran on 100 windows a level in these runs. The windows of the
release 1.3 top are drawn in run drc-3.
