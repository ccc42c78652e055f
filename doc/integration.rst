.. ============================================================================
.. integration.rst
.. Notes for integrating the decoder into the core
.. ============================================================================

#########################
Plecotus-IDU integration
#########################

The decoder is delivered as one hard block, `idu_top`, which contains eight
instances of the hard decode tile `idu_tile`. The integrator places
`idu_top` in the core and connects its fetch, rename, APB, clock, reset,
test and supply pins. The tile views are delivered too, because the top's
GDS, netlist and parasitics refer to the tile by name.

1 Views
=======

`make handoff` collects the views below into `build/handoff/`, one folder a
level, with a SHA256SUMS file. The Liberty views are written one corner per
session from constraints without the clock port's driving cell, so that
each view holds its own corner's clock-to-output.

========================= ===================================================
View                      Files
========================= ===================================================
GDS                       idu_tile.gds, idu_top.gds (the tile as a cell)
Abstract                  idu_tile.lef, idu_top.lef
Liberty                   slow (SS, 0.63 V, 100 C), typical and fast, each level
Netlist                   idu_tile.v, idu_top.v (tiles as instances)
Parasitics                idu_tile.spef, idu_top.spef (top wires only)
Constraints               idu_tile_func.sdc, idu_tile_shift.sdc,
                          idu_top_func.sdc, idu_top_shift.sdc
========================= ===================================================

For flat timing, read both netlists, link `idu_top`, read the top's SPEF
and the tile's SPEF once for each instance (`read_spef -path u_tileN`). The
project's own script does this (`make flat-timing`).

2 Outline and pins
==================

The outlines were frozen at RTL freeze (Specification, sections 7 and 8).

=================== =========================== ===================================
Level               Size                        Pins
=================== =========================== ===================================
idu_tile            38.070 by 57.240 um         west edge, M4 and M6
idu_top             137.268 by 276.750 um       fetch and `clk` on the north edge,
                                                rename and `scan_out` on the south
                                                edge, APB, `pclk` and `presetn` on
                                                the west edge
=================== =========================== ===================================

The top routes signals up to M7. M8 and M9 carry only the supply grid, and
the integrator's routing may cross the block on M8 and above only where it
leaves the grid's straps alone.

3 Supply
========

The block has one supply, VDD and VSS. It is fed from a bump array at a
50 um pitch over the block, bump (i, j) at (25 + 50i, 25 + 50j) um from the
block's south-west corner, VDD where i + j is even and VSS otherwise. Each
bump feeds the M9 straps under its pad. The static drop limit is 3% of the
supply per rail at 1.25 times the power of the peak workload, shared as
0.8% in the tile and 1.6% in the top at the workload's power (Specification,
section 8). The per-instance drop map is written by `make top-ir-map`.

4 Clocks, resets and timing
===========================

`clk` (1.176 ns) and `pclk` (10 ns) are asynchronous to each other. Both
resets are asserted asynchronously and released inside the block, and both
clocks must run during either reset. Each reset's minimum length and the
time from `rst_n` high to `fetch_ready` high are given in Specification,
section 5. The port budgets of Interface, section 1 count from the mean
clock arrival at the port registers, and every port has its own buffer.
The block's constraints include 5% on-chip variation and the
specification's uncertainties.

5 Test
======

In `shift` mode `test_mode` is held high and `clk` shifts every chain at
10 ns, the APB-domain flops included through the test clock mux. The top
has 32 chains (`scan_in[31:0]` to `scan_out[31:0]`), each a tile chain
followed by a share of the top's flops. The chains invert, because the
kit's scan flop has only an inverted output. The four asynchronous-clear
stages of the two reset synchronizers are not scanned (Specification,
section 5.4).

6 Known limitations
===================

The integrator should note the limitations below. Each stands in the
project's pending list with its figure.

* The 8-cycle latency bound is not guaranteed for every sequence of rows,
  and rows with writeback pair forms under CRACK_MODE 0x3 drain at three to
  five micro-ops per cycle (Specification, section 3.7).
* The block is about 65,000 cells against the requirements' estimate of
  210,000 (Specification, section 1).
* The block is not signed off. The README lists what was run and what
  remains open.
