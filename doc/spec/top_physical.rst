.. ============================================================================
.. top_physical.rst
.. Top floorplan, power grid, bumps and clock plan
.. ============================================================================

8 Top floorplan, power and clock
================================

The top ``idu_top`` places the eight decode tiles in two columns of four
either side of a north-south spine. The fetch bundle enters at the north edge,
runs down the spine to the tiles, and the candidates of every tile come back
into the spine, where the compaction network carries them south to the rename
output register and the rename pins. The bundle input register and the APB
block sit in a band along the north edge, the last compaction stage and the
rename output register in a band along the south edge. The top routes on M2
to M7, and M8 and M9 carry power only.

The layout stages are ``flow/top/floorplan.tcl`` (with ``pdn.tcl``),
``place.tcl``, ``cts.tcl``, ``route.tcl``, ``eco.tcl`` (once a mode),
``finish.tcl`` and ``views.tcl``, with their settings in
``flow/top/settings.tcl``. Every size below is derived there from the tile
abstract, so the top follows the tile outline until it is frozen.

8.1 Die and tile array
----------------------

Row k of the array, counted from the north, holds the tile of slot 2k in the
west column and that of slot 2k+1 in the east column. Instance ``u_tileN``
decodes slot N. The east column uses the tile as drawn (R0). The west column
mirrors it about the vertical axis (MY), so that the pins of every instance
face the spine. The tiles are placed by name and fixed before any other cell
is placed.

The tile pins lie on M4 and M6 tracks of the tile. The top's M4 tracks have a
pitch of 0.048 um and its M6 tracks 0.064 um, both counted from the die's
corner, so a tile origin on a multiple of 0.192 um (their least common
multiple) puts the pins of every instance on the top's tracks. The south band
height and the row pitch are therefore multiples of 0.192 um. The row pitch
is the multiple nearest the tile height plus a 5 um channel. The die is
derived as follows, with tile width w and height h.

=====================  ==================================================  ====================
Size                   Rule                                                Current value
=====================  ==================================================  ====================
Tile                   from the tile abstract                              38.070 by 57.240 um
Row pitch p            0.192 um x round((h + 5) / 0.192)                   62.208 um
Channel                p - h, at most 10 um                                4.968 um
Spine S                from the wires that cross it (section 8.2)          60.048 um
Edge gap               die edge to the outer tile edge                     0.540 um
Die width              2 x 0.540 + 2w + S                                  137.268 um
South band             tile row 3 origin, multiple of 0.192 um             16.320 um
North band             at least 16.4 um, die height in whole rows          16.566 um
Die height             south band + 3p + h + north band                    276.750 um
Core                   die less 0.540 um on every side                     136.188 by 275.670 um
=====================  ==================================================  ====================

The plan's first tile estimate of 56.7 by 85.05 um gives a row pitch of
90.048 um, channels of 4.998 um and a die of 174.528 by 387.990 um with the
same spine.

Standard-cell rows are kept 1.08 um from the spine-facing tile edges, which
leaves room for the tile pins' escape, and 2.7 um from the north and south
tile edges. The north and south keep-out is half a channel or more, so the
channels between tile rows carry no rows, taps or cells, and hold only the
grid and wires. The outer tile edges lie at the core edge. Taps are placed
every 25 um in every remaining row.

8.2 Spine and bands
-------------------

About 1,220 wires cross the spine below tile row 0: 896 partial sums of the
compaction network, 246 fetch broadcast wires and about 80 control wires.
They run vertically on M5 and M7. The usable vertical tracks per micrometre
of spine width are derived in the following table.

========  ==============  ====================  ======================  =================
Layer     Tracks per um   Taken by straps       Global route reserve    Usable per um
========  ==============  ====================  ======================  =================
M5        20.8            6.7% (pairs, 5.4 um)  20%                     15.6
M7        15.6            11.3% (10.752 um)     20%                     11.1
Together                                                                26.7
========  ==============  ====================  ======================  =================

The wires alone need 1,220 / 26.7 = 46 um. The spine also holds the
compaction network and the resolver, whose local wiring uses M2 to M5. The
plan therefore set about 50 um, to be confirmed by the first global route of
the synthesized top.

That route was run on the synthesized top (13,375 cells) with three tile
outlines: an early floorplan abstract of the tile, the routed tile's abstract
with its slow and fast timing views, and the plan's outline. The results are
given in the following table. The overflow lay in the spine between tile rows
2 and 3, where the compaction network is placed. A keep-out of 3 um at the
tile pin edges instead of 1.08 um did not lower it (12 overflowing edges at
60 um on the floorplan abstract). The spine is set to 60.048 um (1,112
sites), the narrowest width without overflow on the routed tile. Its most
crowded gcell is at 97% of what detailed routing can fill, the same as at
65 um.

=======================  ============  ======================  =================================
Tile outline             Spine (um)    Overflowing gcell       Die area above routing capacity
                                       edges
=======================  ============  ======================  =================================
35.1 x 52.65, floorplan  50.004        936                     3.8%
35.1 x 52.65, floorplan  60.048        5                       0.7%
35.1 x 52.65, floorplan  64.962        1                       0.2%
35.1 x 52.65, floorplan  70.038        0                       0.2%
37.962 x 56.97, routed   50.004        27                      0.2%
37.962 x 56.97, routed   60.048        0                       0.0%
37.962 x 56.97, routed   64.962        0                       0.0%
56.7 x 85.05, plan       50.004        306                     1.5%
56.7 x 85.05, plan       60.048        35                      0.5%
=======================  ============  ======================  =================================

M7 over the tiles is open to the top's long buses. It was 16% used with the
routed tile at 64.962 um, so there is room to move long spine wires up if the
netlist grows.

The plan puts the bundle input register (313 flops), the crack predecode and
the flow control in the north band, with the APB block, the configuration
crossing and the reset synchronizers at its west end, and the last stage of
the compaction network and the rename output register (905 flops) in the
south band. The bands are 16.3 and 16.6 um tall, which leaves about 13.1 and
13.4 um of rows after the core margin and the keep-outs. They are sized by
their pins and by the spreading of the rename bus from the spine to its pins.

The timing-driven placer does not follow that split. With the routed tile's
views it placed all 905 rename register flops and 297 of the 318 bundle
register flops in the spine, next to the compaction network between tile
rows 2 and 3 and along the broadcast, because the paths from the tile
candidates through the compaction network are the longest in the top. Only
the APB block (171 flops) and the reset synchronizers stay in the north band.
From there the outputs keep 196 ps of slack at placement (``fetch_ready``
and the rename outputs) and ``rename_ready`` 66 ps into the tiles'
``take_load``, while the fetch inputs miss by 289 ps through the crack
predecode into ``fetch_ready`` (section 8.8). No region holds the registers
in the bands, because that would lengthen the failing paths.

8.3 Pins
--------

Every port lies on the top's tracks, on vertical layers (M5, M7) at the north
and south edges and on horizontal layers (M4, M6) at the west edge. Pins keep
2 um from the die corners and at least two tracks from each other. The east
edge has no pins, because the tiles and channels fill it. The sides are given
in the following table.

==============  ========================================  =========  ==========================================
Edge            Ports                                     Layers     Reason
==============  ========================================  =========  ==========================================
North           ``clk``                                   M7         root of the core clock over the spine
                                                                     centre, fixed
North           ``fetch_*``                               M5, M7     bundle input register in the north band
North           ``rst_n``                                 M5, M7     core reset synchronizer in the north band,
                                                                     beside the clock root
North           ``scan_in[31:0]``, ``scan_en``,           M5, M7     every chain starts with a tile chain, fed
                ``test_mode``                                        down the spine like the broadcast;
                                                                     ``test_mode`` selects the APB clock in the
                                                                     north-west corner
South           ``rename_*``                              M5, M7     rename output register in the south band
South           ``scan_out[31:0]``                        M5, M7     every chain ends in the top's own flops,
                                                                     mostly the rename output register
West            ``pclk``, ``presetn``, ``apb_*``          M4, M6     APB block at the west end of the north
                                                                     band, pins within that band
==============  ========================================  =========  ==========================================

8.4 Power grid
--------------

The grid joins the bumps on M9 down to the cell rails and to the tiles' M6
straps. M5 and M6 are laid only where there are cell rows, so the spine and
the bands, and M7 to M9 cover the whole core. The tiles' M6 supply straps are
joined by vias from the top's M7 straps that cross them. The straps are given
in the following table. Offsets are strap centres from the die's south-west
corner.

=======  ============  ===================  ===========  ==============================================
Layer    Width (um)    Arrangement          Pitch (um)   Offset
=======  ============  ===================  ===========  ==============================================
M1, M2   0.018         rails on the rows
M5       0.120         VDD and VSS pairs,   5.400        a pair centred on the spine, so each spine
                       0.072 um apart                    edge has a pair within 2.3 um
M6       0.288         pairs, 0.096 apart   5.400        1.350
M7       0.544         alternate            10.752       2.688
M8       2.000         alternate            6.250        4.688
M9       2.000         alternate            6.250        4.688
=======  ============  ===================  ===========  ==============================================

The vias between M6 and M7 are cut at a 0.078 um pitch and those between M8
and M9 at 0.114 um, because the default arrays break the kit's via spacing
rules there. M9 also forms the supply pins of the top.

8.5 Bumps and drop budget
-------------------------

The bumps lie on a 50 um checkerboard over the die. Bump (i, j) is at
(25 + 50i, 25 + 50j) um from the south-west corner, VDD where i + j is even
and VSS otherwise. The current die holds 18 bumps (three columns of six),
nine for each net. The top row of bumps, at 275 um, lies 1.75 um inside the
north edge, so only part of its pads over the die feeds the grid. A pad is taken as 16 um square. The M9 pitch
of 6.25 um divides the bump pitch, so each pad covers three M9 straps of its
own net at every bump. Each bump feeds those straps at points 2.5 um apart
under the pad, 21 points a bump and 12 at the top row. The floorplan stage writes these points as
the sign-off power sources (layer, x and y in micrometres) into
``signoff/idu_top_power.toml``, which the top's sign-off configuration
includes, and a table of the bumps into the build folder. The file is
committed with the die that it belongs to.

The drop limit is 3% of the supply per rail at 1.25 times the peak workload
power. Static drop is linear in current, so the drop at the workload power
must stay within 2.4%. It is shared out as 0.8% in the tile and 1.6% at the
top. The per-instance map adds the tile's own drop to the top's drop at the
pins of each of the eight instances and scales the sum by 1.25, because one
tile abstract sits at eight offsets to the bump array.

Before the workload's power is known, the grid was sized by an estimate on
the placed top with the bump feed points and the sheet and cut resistances
of the sign-off analysis (M5 0.463, M6 0.380, M7 to M9 0.401 ohm a square).
It takes 6 mW for each tile, 20 mW for the top's own cells shared by area,
and 0.70 V. These powers are planning figures, not results. The estimate is
given in the following table, with the grid as first drawn for comparison.

==================================================  ==================  ==================
Grid and tile outline                               Worst top cell      Worst tile pins
==================================================  ==================  ==================
M5 and M6 at 10.8 um alternate, M8 and M9 1.6 um    3.6%                1.8%
at 10 um, floorplan abstract 35.1 x 52.65
As in the table above, same abstract                1.2%                1.1%
As in the table above, routed tile 37.962 x 56.97   0.9%                1.0%
==================================================  ==================  ==================

The east column lies farther from the bumps (the last bump column is at
x = 125 um), so its tiles read more drop than the west column's on VDD.

8.5.1 Per-instance drop map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile instance has its own activity in the peak workload, so its tile
share is taken from the sign-off power and drop analysis of the tile run
with that instance's activity, one run per instance. The top share is the
top's sign-off drop at the instance's supply pins. In that analysis every
tile draws the power of the tile's sign-off instance, the highest of the
eight, so the top share is not lower than at the instance's own power. The
map adds the two shares, scales the sum by 1.25, and places the tile's worst
point on the die. The offset of an instance is its origin (the lower-left
corner on the die) less the position of the nearest bump of the rail.

``make top-ir-map`` runs the eight tile analyses and then the map
(``scripts/ir_map``) on the final layouts and sign-off runs of both levels.
It writes the table as ``ir_map.csv`` and one picture per rail into the
build folder. It fails when an instance or a rail is missing, when a report
line cannot be parsed, when the layouts, the bumps and the feed points are
not those of the sign-off runs, when an instance draws more power than the
top's analysis gives it, and when any instance is over 3% on either rail.

The map of the previous build (run ir-1, layouts of commit 58b56e6) is given
in the following table, in % of the 0.7 V supply. The top is to be rebuilt
on a larger die, which moves every instance against the bump array, so the
offsets and figures hold for the previous build only.

=========  =====  =======  ==============  ==============  =======  =======
Instance   Rail   Worst    Worst point     Offset          Tile     Top
                  (%)      x, y (um)       dx, dy (um)     (%)      (%)
=========  =====  =======  ==============  ==============  =======  =======
u_tile0    VDD    0.995    34.1, 255.6     -24.5, -22.1    0.418    0.577
u_tile1    VDD    0.970    103.2, 255.6    -26.3, -22.1    0.455    0.515
u_tile2    VDD    1.153    34.1, 193.4     -24.5, +15.7    0.443    0.711
u_tile3    VDD    1.076    103.2, 193.4    -26.3, +15.7    0.442    0.634
u_tile4    VDD    1.064    34.1, 131.2     -24.5, -46.5    0.418    0.647
u_tile5    VDD    1.036    103.2, 131.2    +23.7, +3.5     0.456    0.581
u_tile6    VDD    1.066    34.1, 69.0      -24.5, -8.7     0.443    0.623
u_tile7    VDD    0.986    103.2, 69.0     -26.3, -8.7     0.423    0.562
u_tile0    VSS    0.867    34.1, 255.9     -24.5, +27.9    0.426    0.441
u_tile1    VSS    1.024    103.2, 255.9    +23.7, -22.1    0.462    0.563
u_tile2    VSS    0.755    34.1, 193.7     -24.5, -34.3    0.448    0.307
u_tile3    VSS    0.935    103.2, 193.7    +23.7, +15.7    0.448    0.487
u_tile4    VSS    0.791    34.1, 131.4     -24.5, +3.5     0.426    0.365
u_tile5    VSS    1.005    103.2, 131.4    -26.3, +3.5     0.462    0.543
u_tile6    VSS    0.898    34.1, 69.2      -24.5, -58.7    0.449    0.450
u_tile7    VSS    1.015    103.2, 69.2     +23.7, -8.7     0.427    0.588
=========  =====  =======  ==============  ==============  =======  =======

The tile share is largest in ``u_tile1`` and ``u_tile5`` (up to 0.462%),
which draw the least power (1.88 mW against 2.59 mW in ``u_tile4``), so the
tile's sign-off instance does not bound the tile share. The top share is
largest in ``u_tile2`` on VDD.

.. image:: ../images/ir_map_vdd.png

.. image:: ../images/ir_map_vss.png

The map does not analyse dynamic drop, current density, corners other than
the typical corner of the power analysis, glitch power (the activity comes
from a simulation without cell delays), the resistance of the bumps and the
package, or differences of the top's voltage between the supply pins of one
tile. The top's analysis joins the pins of an instance in one node, and the
tile's analysis feeds its pins as ideal sources. The two worst points are
added even where they lie apart.

8.6 Clock plan
--------------

The ``clk`` root is at the north edge over the centre of the spine. A trunk
runs down the spine centre on the upper layers, and at each tile row it
feeds the two tiles' ``clk`` pins, which sit near the middle of their
spine-facing edges, and the top's own flops nearby. The bands are fed from
the ends of the trunk. The tiles' flops are reached through each tile's own
tree, whose insertion delay is taken from the tile's timing views (written
from constraints without a clock driving cell, one corner per view). The
top's tree delivers the clock to each tile's ``clk`` pin earlier than to the
top's own flops by that insertion delay, so that the flops of both levels are
clocked together. The balance is to be confirmed by flat timing of both
levels' netlists and parasitics at both corners.

``pclk`` has a small tree of its own in the north-west corner, where the APB
block is placed. In the ``shift`` mode ``test_mode`` selects ``clk`` for the
APB flops through the test clock mux, which is placed in the same corner.

8.7 Checks of the floorplan
---------------------------

The project's floorplan check reads the placed layout, the LEF views, the
flow settings and the locked limits. It fails on any input that it cannot
read. It checks the items in the following table. The tile is checked by the
same script against its own settings.

=====================  ========================================================
Item                   Rule
=====================  ========================================================
Rows                   whole sites and rows, inside the die
Tile array             eight instances, slot N in row N / 2, even slots MY in
                       the west column and odd slots R0 in the east, each
                       origin on the 0.192 um step, rows level and in order
Tile pins              every signal pin of every instance on a top track and
                       on the spine-facing edge
Channels               between tile rows, at most 10 um
Keep-outs              no cell within 1.08 um (x) and 2.7 um (y) of a tile
Ports                  each on its edge, layer and track as in section 8.3
Layers                 signal and clock routing up to M7, no signal wire or
                       port above M7, no supply wire above M9
Scan                   32 chains from ``scan_in`` to ``scan_out``, each a tile
                       chain and a share of the top's flops, the shares
                       within one flop of each other
=====================  ========================================================

8.8 What has run
----------------

Every stage has run on the synthesized top of the current RTL (QUEUE_DEPTH
8, 14,436 cells before scan) with the routed tile's abstract, GDS and
timing views: floorplan, placement with port buffers and scan stitching,
clock tree, routing, the timing ECO in both modes, extraction, the GDS merge
and the hand-off views. The 32 chains hold a tile chain and 57 or 58 top
flops each, and every chain ends on a flop of the core clock. The figures
are given in the following table, at the slow corner for setup and the fast
corner for hold, in the ``func`` mode unless stated.

==========================================  ======================================
Item                                        Result
==========================================  ======================================
Die                                         137.268 by 276.750 um
Cell and tile area over the core            56%
Setup slack at placement, ideal clocks      -163 ps (TNS -29.9 ns)
Clock tree                                  1,862 sinks, 144 buffers
Setup, hold after the tree                  +11.9 ps, +9.3 ps
Global route overflow                       25 gcell edges, 0 after detailed
                                            routing
Detailed route violations                   0
Wire                                        465 mm (M5 118 mm, M7 76 mm)
ECO, ``func`` (extracted)                   setup +14.8 ps before repair, 31
                                            input ports buffered again
ECO, ``shift`` (extracted)                  hold -60.7 ps (``presetn``
                                            removal) repaired
Hold buffers, all stages                    1,867
Setup slack, extracted                      0.0 ps
Hold slack, extracted                       +12.9 ps
==========================================  ======================================

The worst endpoint is ``u_flow.ready_if_taken``, reached from the fetch
pins through the crack predecode (20 logic stages after the 470 ps input
delay). It has no margin left, so the next change of the flow control RTL
must be checked at placement. The hold repair of the ``shift`` pass is not
timed against the ``func`` setup, so the finish stage's ``func`` timing is
the figure to read after it. The fetch inputs need
most of the hold buffers, because their input delays count from the mean
clock arrival (about 330 ps at the slow corner) and the 5% derates on that
latency take about 33 ps of hold margin. The top's own flops and the tiles'
internal flops are clocked within about 25 ps of each other, the tiles'
``clk`` pins about 160 ps earlier (the tiles' insertion delay).

The project's floorplan check passed on the placed layout.
