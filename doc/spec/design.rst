.. ============================================================================
.. design.rst
.. Specification section 1, the design
.. ============================================================================

1 Design
========

Plecotus-IDU decodes one fetch bundle of eight AArch64 instructions per
core cycle into at most eight 112-bit micro-ops per cycle for rename. It
fuses compare-and-branch and address-forming pairs into one micro-op and
cracks load/store-pair and writeback forms into up to three micro-ops. One
decoder serves one core, and the 128-core server processor carries one in
every core.

1.1 Levels
----------

The design is built in ASAP7 as two hardened levels with no memory macros.
The decode tile `idu_tile` decodes one slot and is placed eight times, and
its input register is its share of the bundle input register. The top
`idu_top` holds the fetch predecode and admission, the fusion resolver, the
flow control, the compaction network, the rename output register, and the
APB block with its crossing.

The sizes are listed below. The requirements estimated about 24,000 cells
per tile, 18,000 for the top's own logic and 210,000 in all. Trial
synthesis of the complete RTL gave far less at every queue depth, so
`QUEUE_DEPTH` was set to 8, the depth nearest the estimate, and the planned
sizes were corrected to the synthesized counts below (run synth-2). No logic
was added to reach a size and no function was removed. The counts of each
synthesis run are kept in the run records.

============================ ============= ============ ===================================
Part                         Estimate      Planned      Contents
============================ ============= ============ ===================================
Decode tile, each of eight   24,000        7,400        classifier, operands, immediates,
                                                        pair detector, crack sequencer,
                                                        queue of 8 instruction entries
Top, own logic               18,000        27,300       predecode, slot counts, fusion
                                                        resolver, flow control, row list,
                                                        select network, rename register,
                                                        APB block
Whole design                 210,000       86,500
============================ ============= ============ ===================================

The planned sizes are the counts of the release 1.0 RTL. Revision 3
removes the top's bundle register, the decode hold and its occupancy
mirror, and the tiles' three stage clock gates. Its synthesis gives 7,102
cells per tile and 25,849 for the top's own logic, 82,665 in all (runs
tile-4 and top-5).

1.2 Operating point
-------------------

The design is timed at the corners and clocks below. Hold is also checked
at the fast corner.

=========================== =============================================
Item                        Value
=========================== =============================================
Slow corner                 SS, 0.63 V, 100 C, 5% on-chip variation
Fast corner                 FF, 5% on-chip variation
Core clock `clk`            1.176 ns (850.3 MHz)
APB clock `pclk`            10 ns, asynchronous to `clk`
Scan shift clock            10 ns on `clk`
Setup and hold uncertainty  35 ps and 8 ps
Modes                       `func` and `shift`
=========================== =============================================

1.3 Operation
-------------

A bundle is accepted when `fetch_valid` and `fetch_ready` are both high at a
rising edge of `clk`, and is captured from the fetch pins in the bundle
input register, which is formed by the eight tiles' input registers. Its
instructions are decoded, fused and cracked in a pipeline whose stages
advance in lockstep in every tile, and each
instruction's micro-op group is written as one entry of its slot's queue.
Each cycle the top takes, in program order, the rest of the oldest row and
then the next row, at most eight micro-ops, into the rename output
register. Program order holds across slots, a fused pair becomes one
micro-op, and the micro-ops of a cracked instruction reach rename
contiguous and in order.

Throughput is eight micro-ops out per cycle, sustained, and eight
instructions in per cycle when none cracks. Latency is at most 8 cycles
from the bundle input register to the rename output register for every
micro-op while `rename_ready` is high in every cycle that the latency
counts (Specification, section 3). A bundle that finds the queues empty
reaches the rename output register 4 cycles after its capture.

The APB3 slave on `pclk` holds the per-pattern fusion enables, the crack
mode bits and the fused-pair and crack counters (Interface, section 3).

1.4 RTL freeze
--------------

The RTL is frozen at this revision of the specification, after the change
to instruction entries and the two-row window that the latency requirement
called for. The outlines below are fixed from here on, and a later RTL
change needs a reason from a report, a review or a failing test, and goes
through the same review as the plan.

=================== ==================================================================
Level               Outline
=================== ==================================================================
Decode tile         42.282 by 63.450 um (783 sites by 235 rows), 1.501:1
Top                 157.680 by 301.860 um, spine 72.036 um, row pitch 68.544 um
=================== ==================================================================

The table gives the outlines frozen for release 1.2. Releases 1.0 and 1.1
used a tile of 43.470 by 65.340 um (805 sites by 242 rows) and a top of
178.038 by 308.880 um with a spine of 90.018 um, the ceilings of the
die area goals. The revision 3 tile filled only 58.5% of its outline at
placement, so release 1.2 derives the tile outline again at 62%
(section 7.1) and the die from it (section 8.1).

Revision 3 (release 1.1) changed the RTL inside the same outlines, because
release 1.0 left a rename stall at a bundle's own capture edge outside the
latency bound, which the requirements do not allow. It merges the bundle
register and the broadcast into one stage and removes the decode hold
(Specification, sections 2 and 3, and the plan review, DR-17 to DR-19).
Revision 4 (release 1.2) holds the select network's selects as codes and
builds the network as one module per tile row, because run measure-1
showed half of the top's repair buffers on candidate wires of about
127 um (section 2.6 and the plan review, DR-20 to DR-26).

1.5 Aims of release 1.2
-----------------------

Release 1.2 recovers area and power on the release 1.1 design without a
change of function or of margin. Run measure-1 traced the top's repair
buffers to long wires: the candidate bits ran about 127 um to their loads
because the placer gathered the select network mid-spine, and the 384
select lines reached their 112 loads 75 um from their flops. The global
skew had grown because the clock tree was built without a limit and spent
skew on the data paths (section 8.6). The aims and the figures of both
releases are given in the following table (runs top-5, tile-4, top-6 and
tile-5).

=================================  ===============  ===============  ================
Item                               Release 1.1      Release 1.2      Aim
=================================  ===============  ===============  ================
Top repair buffers                 22,074           19,100           at most 11,000
(named rebuffer)
Top cell area (sign-off)           6,250.6 um2      6,245.8 um2      at most 5,300 um2
Top hold buffers                   1,653            705              at most 800
Top's own power, peak workload     13.27 mW         13.18 mW         at most 11.3 mW
Tile power (own run)               2.965 mW         2.921 mW         no higher
Global skew, func, SS / FF         85.2 / 56.5 ps   22.9 / 17.6 ps   at most 30 / 25 ps
Tile placed utilization            58.5%            61.9%            62% within 1
Die area                           54,992 um2       47,597 um2       lower
Setup / hold, tile                 +14.6 / +6.5 ps  +15.7 / +8.6 ps  at least +10 / +5
Setup / hold, top                  +30.0 / +14.0    +46.7 / +15.7    at least +10 / +5
Setup / hold, flat                 +51.2 / +6.5     +31.7 / +8.7     at least +10 / +5
=================================  ===============  ===============  ================

Three aims are missed and stand in signoff/pending: the repair buffers,
the top's cell area and its own power. Four changes were tried against
them (run top-groute-3): the router's default price of area, repair after
global placement instead of during it, the spine buses on M4 to M7, and
revision 4 of the select network held beside the tile rows. The last cut
the repair buffers by about 3,000, but its per-row modules added about
4,000 logic cells, so the top's area and power stayed where they were.
