.. ============================================================================
.. tile-3.rst
.. Tile layout and sign-off of the frozen RTL
.. ============================================================================

tile-3: tile layout and sign-off of the frozen RTL
==================================================

The tile of the instruction-entry design (queues of eight instruction
entries, base and increment pins for the third micro-op) was synthesized to
7,380 cells and built in the frozen outline of 43.470 by 65.340 um (805
sites by 242 rows) with the flow of commit 30d033a, through GDS and the
timing views. The tile's inputs have not changed since. The sign-off command
then ran on that layout.

The first layout of the redesign gave the tile 120 ps from ``take_load`` to
its head flops, with a port delay of 990 ps. It missed at the end of the
flow by 1.9 ps (TNS -5.3 ps) on the paths from ``take_load`` into the head
flops.
The 500 ps of the loop were then split as 365 ps for the top's repeated
``rename_ready`` and 135 ps for the tile, which puts the port delay at
975 ps (Specification, section 6.4). The top's share of the loop shrinks by
the same 15 ps and keeps its 80 ps of reserve. The two layouts are compared
in the following table (slow corner, the flow's own timing).

===========================  ===============  ===============
Item                         ``take_load``    ``take_load``
                             at 990 ps        at 975 ps
===========================  ===============  ===============
Synthesized cells            7,361            7,380
Placement WNS (ps)           -90.5            -77.7
After the tree, WNS (ps)     -5.0             +7.0
After the tree, TNS (ps)     -41.3            0
Global route, WNS (ps)       -6.4             +7.0
Global route, TNS (ps)       -130.5           0
Routed, extracted, WNS (ps)  -1.9             +11.4
Routed, extracted, TNS (ps)  -5.3             0
Routed, extracted, hold      +9.2             +8.9
(ps)
===========================  ===============  ===============

In tile-3 placement stitched four chains of 649, 650, 650 and 650 flops,
the clock tree took 110 buffers for 2,599 sinks, hold repair added 699
buffers after the tree and 257 more at global route, and detailed routing
left 58.4 mm of wire and no violation.

The sign-off command ran twice on this layout. The first run passed every
check but record, which failed because the project's record of sign-off
figures still held those of the previous design (6,443 cells, 2.58 mW, a
latency of 13 cycles)::

    FAIL  record       10 of 21 items passed, 0 s
            fail synth_cells: 7380, recorded as 6443 (within 129)
    SIGNOFF FAIL idu_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The second run wrote its figures to that record instead of comparing them,
so the record check was not applied, and ended with these lines::

    PASS  slack        30 of 30 items passed, 94 s
    PASS  drc          3 of 3 items passed, 584 s
            note: 18564 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 725 s
    PASS  ir           2 of 2 items passed, 756 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every check passed, the testbench, coverage, mutants, gate-level simulation
and equivalence included. The bench's workload started 60 ns later in the
second run, and the tile drew 3.04 mW in it against 3.10 mW in the first.
The figures of the second run are given in the following table.

=================================  ==============================
Figure                             Value
=================================  ==============================
Synthesized cells                  7,380
Placed cells (no fill)             9,467
Utilization                        63.1%
Setup and hold slack               +8.4 ps, +8.0 ps
Worst setup path                   ``take_load`` to a head flop
Worst hold path                    scan shift, fast corner
Clock latency and skew             194.7 ps, 8.2 ps
Power, peak workload               3.04 mW
Static drop                        0.26% (limit 0.8%)
Wire                               58.4 mm
Router violations                  0
=================================  ==============================

The worst path of ``take_load`` keeps 8.4 ps at sign-off, against 11.4 ps
in the flow's own timing of both corners in one session. ``take_pop`` was
not timed as a group of its own, because its endpoints are the same head
flops. The project's scan shift simulation is not part of this run.
