.. ============================================================================
.. tile_physical.rst
.. Tile floorplan, power grid, clock tree and scan
.. ============================================================================

7 Tile floorplan, power and clock
=================================

The decode tile ``idu_tile`` is hardened once and placed eight times. It is a
rectangle with its height 1.5 times its width, all pins on its west (long)
edge, routing on M2 to M6, and its supply pins on its M6 straps. The east
column of the top uses the tile as drawn, and the west column mirrors it
about the vertical axis, so that the pins of every instance face the spine.
The flow stages are ``flow/tile/floorplan.tcl``, ``place.tcl``, ``cts.tcl``,
``route.tcl``, ``finish.tcl`` and ``views.tcl``, with their settings in
``flow/tile/settings.tcl``. ``tools/`` says which tool runs each stage.

7.1 Outline
-----------

The outline is derived from the synthesized netlist. Every flop is counted
as SDFHx1 (0.3645 um2, against 0.2916 um2 for DFFHQNx1), because every flop
becomes a scan flop after the floorplan. A further 10% of that area is kept
for clock, repair and hold buffers, and the taps of every row are added. The
sum is 62% of the core. The core lies 10 sites (0.54 um) inside the die on
the east and west and 2 rows (0.54 um) on the north and south. The die width
is a whole number of 0.054 um sites, its height a whole number of 0.27 um
rows, and the height is the first whole row at or above 1.5 times the width.

The figures of the current RTL at QUEUE_DEPTH 8 are given in the following
table. The outline is not frozen yet. Once the RTL is frozen, its site and row
counts are written into ``tile_sites`` and ``tile_rows``, which then take the
place of the derivation.

===========================================  ==============================
Item                                         Value
===========================================  ==============================
Synthesized cells, flops                     6,443 instances, 1,616 flops
Cell area with every flop as SDFHx1          1,148.7 um2
With 10% for buffers and 521 taps            about 1,288 um2
Outline                                      705 sites by 212 rows
Die                                          38.070 by 57.240 um (1.504:1)
Core                                         2,077.4 um2
Utilization before buffers (scan, taps)      56.1%
Utilization after routing                    62.3%
===========================================  ==============================

The plan's first estimate of 56.7 by 85.05 um rested on 24,000 cells per
tile. The RTL gives about a quarter of that, so the outline is smaller by the
same factor. The row pitch of the tiles in the top is derived in Top
floorplan, power and clock (section 8).

7.2 Pins
--------

Every pin lies on the west edge on an M4 or M6 track, on alternate layers, so
that pins on one layer are at least two tracks apart. M6 pins keep clear of
the M6 supply straps. The groups run from north to south in the order of the
top's data flow, with the buses in descending bit order and a gap of two pin
steps between groups. They are given in the following table.

==============  ======  ========================================================
Group           Pins    Ports
==============  ======  ========================================================
broadcast       125     ``instr``, ``next_instr``, ``bundle_pc``, ``fuse_en``,
                        ``crack_mode``, ``row_valid``, ``instr_valid``,
                        ``next_valid``, ``slot_index``, ``rst_n``
resolver        11      ``decode_hold``, ``pair_cand``, ``uop_count``,
                        ``crack``, ``fuse_first``, ``fuse_second``, ``row_tag``
clock           1       ``clk``, near the middle of the edge
loop            3       ``take_count``, ``take_load``
candidates      236     ``cand0_*`` and ``cand1_*``
test            10      ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
==============  ======  ========================================================

7.3 Power grid
--------------

The grid is given in the following table. Its straps end at the core, and
the M6 straps are the tile's VDD and VSS pins, which the top joins from its
M7 straps.

=======  ===========  ==========  ==========  ===========  ======================
Layer    Direction    Width (um)  Pitch (um)  Offset (um)  Use
=======  ===========  ==========  ==========  ===========  ======================
M1       horizontal   0.018       0.54        rows         rails
M2       horizontal   0.018       0.54        rows         rails
M5       vertical     0.120       3.6         2.7          straps, pair 0.072 apart
M6       horizontal   0.288       10.8        2.7          straps and pins, pair
                                                           0.096 apart
=======  ===========  ==========  ==========  ===========  ======================

The tile's share of the static drop is 0.8% of the supply at the workload's
power. The drop is set mainly by the M1 and M2 rails between the M5 straps,
and grows with the square of the M5 pitch. It was estimated on the placed
tile with the flow's grid analysis at the typical corner, fed at the M6
pins, at 5.9 mW (inputs toggling at 20% of clock edges, as no workload
activity was available). The results are given in the following table.

=====================  =====================  ==========
M5 pitch (um)          M6 pitch (um)          Drop (%)
=====================  =====================  ==========
10.8                   10.8                   2.39
5.4                    10.8                   0.79
4.32                   10.8                   0.60
3.6                    10.8                   0.48
2.7                    10.8                   0.34
5.4                    5.4                    0.58
=====================  =====================  ==========

An M5 pitch of 3.6 um with M6 at 10.8 um was chosen. It keeps 40% of the
share in reserve for a workload that draws more than the estimate (up to
about 9.8 mW), and takes about 11% of the M5 tracks and 7% of the M6 tracks.
Sign-off read 0.34% at the peak workload's activity (2.48 mW for slot 7),
well within the share.

7.4 Clock tree
--------------

The tree is built after setup repair on the legal placement, from BUFx4,
BUFx8 and BUFx12f (the root buffer) in RVT, on M4 to M6, with sink
clustering. Wire delay is estimated with the M5 resistance, since the kit's
average clock wire figure is about 2.7 times that of M5. The tile's clock
gates (one per F1, D1 and D2 register group and one per queue entry) are
sinks of the top-level tree, and their gated branches are buffered behind
them. The tree of the current RTL has 78 buffers and, extracted at the slow
corner, a mean register latency of 161 ps with 12 ps of skew. After the tree
the constraints are read again with ``clock_tree_built`` set, so that the
port budgets count from the registers' mean clock arrival, and setup and hold
are repaired at the slow and fast corners together.

7.5 Scan chains
---------------

Each DFFHQN is rebuilt as the SDFH of the same drive and threshold after the
floorplan. The kit's SDFH has only a QN output, so every stage of a chain
inverts, and a shift pattern must be read with that inversion. ``SE`` of every
scan flop joins ``scan_en``, and the clock gates take ``scan_en`` on their test
enable in the RTL.

After the first global placement the flops are cut into four horizontal bands
of equal count (chain 0 at the south), and each band is walked as a
serpentine of 3 um strips that starts and ends at the west edge.
``scan_in[i]`` feeds the first flop of chain i, and the last flop drives
``scan_out[i]`` through the buffer that held the RTL's tie-off. The current
chains hold 404 flops each. A fanout limit of 24 in the flow
makes repair build a buffer tree for ``scan_en``. The tile has no
synchronizer, so no chain ends on a synchronizer's first stage.

7.6 Results
-----------

The figures of the current RTL at each stage are given in the following
table (slow corner, 5% derates, scan flops and clock gates in).

===================  ==========  ==========  ==========  =========================
Stage                WNS (ps)    TNS (ps)    Hold (ps)   Note
===================  ==========  ==========  ==========  =========================
placement            −76.6       −5,839.3    −3.2        ideal clock, before repair
clock tree           +16.8       0           +10.0       propagated clock
global route         +14.5       0           +10.2       overflow 0
routed, extracted    +24.5       0           +0.7        0 router violations
sign-off             +17.3       0           +8.7        each corner alone
===================  ==========  ==========  ==========  =========================

The flow times the slow and fast corners in one session, and sign-off times
one corner at a time, which gives the last row. The worst setup path runs
from ``take_load`` to the occupancy flops of the queue (Timing budgets,
section 6.5). Sign-off passed every layout, timing, electrical, drop, DRC
and LVS check of the tile, with a static drop of 0.34% at 2.48 mW.
