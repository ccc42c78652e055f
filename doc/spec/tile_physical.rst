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

Every figure in this section is release 1.0's, from run tile-3, the layout
of the frozen RTL built with the flow of commit 30d033a, unless another run
is named. That tile still had the ``row_valid`` and ``decode_hold`` ports
and the clock gates of its input, D1 and D2 registers, which revision 3
removed. Release 1.2 builds the revision 3 tile in the outline of
section 7.1, derived again at 62% placed utilization.

7.1 Outline
-----------

The outline is derived from the synthesized netlist. Every flop is counted
as SDFHx1 (0.3645 um2, against 0.2916 um2 for DFFHQNx1), because every flop
becomes a scan flop after the floorplan. A further 10% of that area is kept
for clock, repair and hold buffers, and the tap and end cells of every row
are added. The sum must be 62% of the core. The core lies 10 sites
(0.54 um) inside the die on the east and west and 2 rows (0.54 um) on the
north and south. The die width is a whole number of 0.054 um sites, its
height a whole number of 0.27 um rows, and the height is the first whole
row at or above 1.5 times the width.

The outline of release 1.0 (805 sites by 242 rows) was frozen with the RTL
(Specification, section 1.4). The revision 3 tile has about 280 cells fewer,
so it filled only 58.5% of that core at placement (run tile-4). Release 1.2
derives the outline again from the placed cell area of the revision 3
netlist, which is what the 62% of the requirements measures, and freezes the
new site and row counts in ``tile_sites`` and ``tile_rows``. The derivation
is given in the following table.

===========================================  ==============================
Item                                         Value
===========================================  ==============================
Synthesized cells, flops                     7,102 instances, 2,598 flops
Placed cell area, taps included (tile-4)     1,593.1 um2
Core for 62% placed                          2,569.5 um2
Die, with the 0.54 um core margin            42.282 by 63.450 um (1.501:1)
Outline                                      783 sites by 235 rows
Core                                         2,569.8 um2
Utilization at placement (run tile-5)        61.9%
Utilization after routing (run tile-5)       63.9%
===========================================  ==============================

The release 1.0 derivation, from the synthesized netlist with every flop
counted as SDFHx1 and 10% kept for buffers, gave 61.4% planned and 56.0%
before buffers on that netlist, and 63.1% after routing. The row pitch of
the tiles in the top is derived in Top floorplan, power and clock
(section 8).

7.2 Pins
--------

The tile has 626 signal pins, all on the west edge on M4 or M6 tracks. The
groups run from north to south in the order of the top's data flow, with
the buses in descending bit order and a gap of three pin steps between
groups. The pin step is the edge length less 1 um at each end, divided by
the pins and the gaps, which gives 0.0988 um. Each pin takes the layer, M4
or M6, whose next free track lies highest, and pins on one layer stay at
least two tracks apart (``flow/tile/pins.tcl``). M6 pins also keep clear of
the M6 supply straps, so M4 takes most of the pins. The groups are given in
the following table. The span of each group is measured from the south
edge of the release 1.0 abstract, whose broadcast and resolver groups each
held one more pin (``row_valid`` and ``decode_hold``). On that abstract M4
took 402 pins and M6 took 226.

==============  ======  ==================  ====================================================
Group           Pins    Span, release       Ports
                        1.0 (um)
==============  ======  ==================  ====================================================
broadcast       124     52.1 to 64.3        ``instr``, ``next_instr``, ``bundle_pc``,
                                            ``fuse_en``, ``crack_mode``, ``instr_valid``,
                                            ``next_valid``, ``slot_index``, ``rst_n``
resolver        6       51.2 to 51.8        ``pair_cand``, ``uop_count``, ``crack``,
                                            ``fuse_first``, ``fuse_second``
clock           1       50.9                ``clk``
loop            3       50.4 to 50.6        ``take_pop[1:0]``, ``take_load``
candidates      482     2.6 to 50.1         ``cand0_uop0``, ``cand0_uop1``, ``cand0_base``,
                                            ``cand0_increment`` and the same of ``cand1``
test            10      1.5 to 2.4          ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
                                            ``scan_out[3:0]``
==============  ======  ==================  ====================================================

The candidates take three quarters of the edge. The loop pins and ``clk``
therefore sit at the north end of the candidates, about 15 um below the
north edge, and not near the middle of the edge. The broadcast group holds
the pin-driven data and the flop-driven configuration and ``rst_n``
together, although their budgets differ (section 6.4).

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
power (section 8.5). The drop is set mainly by the M1 and M2 rails between
the M5 straps, and grows with the square of the M5 pitch, so the M5 pitch
was chosen at 3.6 um with M6 at 10.8 um. The straps take about 11% of the
M5 tracks and 7% of the M6 tracks.

Sign-off read a static drop of 0.26% on VSS and 0.25% on VDD at the peak
workload's power of 3.04 mW, a third of the share, with the supply fed at
the six M6 pin shapes of each net as ideal sources. The worst point lies by
a leaf buffer of the clock tree near the north-west corner.

7.4 Clock tree
--------------

The tree is built after setup repair on the legal placement, from BUFx4,
BUFx8 and BUFx12f (the root buffer) in RVT, on M4 to M6, with sink
clustering. The root sits at the ``clk`` pin on the west edge. Wire delay is
estimated with the M5 resistance, since the kit's average clock wire figure
is about 2.7 times that of M5. The only clock gates of the tile are those of
the queue entries, one per entry. They are sinks of the tree, and their
gated branches are buffered behind them. The input, D1 and D2 registers have
no gate and load at every edge. The tree is built to the clock slew limit of
80 ps (section 6.1). After the tree the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the registers'
mean clock arrival, and setup and hold are repaired at the slow and fast
corners together.

The release 1.0 tree, which still served the three stage gates, is
described in the following table.

=========================================  ==============================
Item                                       Value
=========================================  ==============================
Sinks                                      2,599
Buffers                                    110, of which 94 drive leaves
Levels                                     5 to 6
Latency, tree builder's estimate           207.0 to 216.0 ps
Mean latency, sign-off, slow corner        194.7 ps
Skew, sign-off                             8.2 ps
Port registers from their mean, sign-off   4.5 ps (bar 58.8 ps)
=========================================  ==============================

Timed flat in the top, the eight instances show 7.7 to 8.3 ps of skew
between their own flops at either corner. The derates still cost the
``take_load`` paths 34 ps of clock (Timing budgets, section 6.5).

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
``scan_out[i]`` through the buffer that held the RTL's tie-off. The chains
hold 649, 650, 650 and 650 flops. A fanout limit of 24 in the flow makes
repair build a buffer tree for ``scan_en``. The tile has no synchronizer, so
no chain ends on a synchronizer's first stage.

7.6 Results
-----------

The figures at each stage are given in the following table (slow corner,
5% derates, scan flops and clock gates in).

===================  ==========  ==========  ==========  ================================
Stage                WNS (ps)    TNS (ps)    Hold (ps)   Note
===================  ==========  ==========  ==========  ================================
placement            −77.7       −10,232.1   −3.1        ideal clock, before repair
clock tree           +7.0        0           +10.0       propagated clock, 699 hold
                                                         buffers
global route         +7.0        0           +9.8        overflow 0
routed, extracted    +11.4       0           +8.9        0 router violations
sign-off             +8.4        0           +8.0        each corner alone
===================  ==========  ==========  ==========  ================================

The flow times the slow and fast corners in one session, and sign-off times
one corner at a time, which gives the last row. The worst setup path runs
from ``take_load`` to the head flops of the queue (Timing budgets, section
6.5), and the worst hold path is a scan shift path at the fast corner.
Detailed routing left 58.4 mm of wire and no violation. Sign-off passed
every check of the tile, the testbench, gate-level simulation, coverage,
mutants and equivalence included, and gave SIGNOFF PASS. It ran in the mode
that writes its figures to the project's record of sign-off figures, so the
record check was not applied.
