.. ============================================================================
.. top-3.rst
.. Top layout and sign-off of the frozen RTL
.. ============================================================================

top-3: top layout and sign-off of the frozen RTL
================================================

The top of the frozen RTL (26,961 cells of its own before scan) was laid
out on the routed tile of run tile-3, in the die of 178.038 by 308.880 um
with the 90.018 um spine that run top-groute-2 set, through GDS and the
timing views (commit ce07d2c). The sign-off command then ran on it. Two
changes decided this layout: where the ports may sit, and where the bundle
input register is clocked.

Pin access
----------

The M7 supply straps run the full height of the die and reach the north and
south edges. When the die widened to 178.038 um, six fetch ports fell under
a strap, and the router found no access point for them. The floorplan stage
now excludes every M7 strap position, the strap width and 0.2 um either
side, from pin placement at the north and south edges (commit 0c1dd36).
The report lines of the failing layout were not kept.

==================================  ==============  ==============
Item                                Before          After
==================================  ==============  ==============
Fetch ports under an M7 strap       6               0
Ports without an access point       6               0
Router violations, final layout     not kept        0
==================================  ==============  ==============

Hold of the fetch inputs
------------------------

The layout needs 2,865 hold buffers. Of these, 858 sit on the fetch inputs,
1,359 on scan shift paths (Q to SI, repaired because ``scan_en`` is free in
the flow), 489 on internal D pins and the rest on other pins. The fetch
inputs' earliest change is the mean clock arrival, their minimum input
delay being 0. At the fast corner the 5% derate on about 217 ps of
insertion, the 8 ps of hold uncertainty and the flop's hold time ask for
about 36 ps of data delay, about six buffers on each input. The bundle
input register clocks at the mean (217.0 ps against a mean of 216.1 ps at
the fast corner, from the project's clock tree script), so its placement
and its branch of the tree are not the cause.

Clocking the register early was tried at that cause. The tree builder pads
the branch of the bundle clock gate with three single-load buffers, and
the clock tree stage removed one or all of them. The results are given in
the following table.

=====================  ===============  ===============  ========================================
Padding buffers        Fetch input      All hold         Outcome
removed                hold buffers     buffers
=====================  ===============  ===============  ========================================
none (mean arrival)    858              2,865            port skew 13.4 ps, clocks check passed
the lowest one         487              3,277            about 740 more hold buffers at the tile
                                                         inputs that the register launches into
all three              44               2,005            register 89 ps before the mean at the
                                                         slow corner, clocks check failed
=====================  ===============  ===============  ========================================

With all three removed, the sign-off's clocks check failed on the port
skew of ``func`` at the slow corner: 88.7 ps against the bar of 58.8 ps,
with 305 of the 2,297 port registers over. With one removed, the total rose.
The register was therefore put back at the mean (commit ce07d2c), and the
fetch inputs keep their 858 buffers.

Sign-off
--------

The layout was signed off with every bench run of the testbench. The run
ended with these lines::

    PASS  slack        45 of 45 items passed, 584 s
    PASS  clocks       13 of 13 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1729 s
            note: the deck ran on 112 of the die's 558 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1768 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail idu_tile: build/signoff/idu_tile/report.json says FAIL
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/bench_latency_cycles: nothing fails under the pending row idu_top:goals:bench_latency_cycles: remove the row
    SIGNOFF FAIL idu_top (not signed off): 27 passed; failed: levels, goals, record; not applicable: frozen, antenna, rebuilt, faults

The three failures concern the records, not the layout. levels failed
because the tile's report then failed its own record check (run tile-3),
goals because the latency goal now passes and its entry in the list of open
items had to be removed, and record because the figures of the new design
were not yet recorded. The figures of the run are given in the following
table.

=================================  ==============================
Figure                             Value
=================================  ==============================
Synthesized cells, own             26,961
Cells of both levels               85,927
Placed cells of the top            55,352
Utilization                        54.3%
Setup and hold slack               +18.1 ps, +12.9 ps
Setup and hold, flat               +21.4 ps, +7.9 ps
Clock latency and skew             380 ps, 23.5 ps
Power, peak workload               38.5 mW (24.3 mW in tiles)
Static drop of the top             0.52% (limit 1.6%)
Latency, worst in the bench        8 cycles
Wire                               1,011 mm
Router violations                  0
=================================  ==============================

The worst setup endpoint is ``u_flow.ready_if_kept``, reached from
``fetch_slot_valid[2]`` through the crack predecode. The DRC deck covered
112 of the die's 558 windows, not the whole die. The per-instance drop map
and the project's floorplan check were not run on this layout.
