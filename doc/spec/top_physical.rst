.. ============================================================================
.. top_physical.rst
.. Top floorplan, power grid, bumps and clock plan
.. ============================================================================

8 Top floorplan, power and clock
================================

The top ``idu_top`` places the eight decode tiles in two columns of four
either side of a north-south spine. The fetch bundle enters at the north edge
and runs down the spine straight into the tiles' input registers, which form
the bundle input register. The candidates of every tile come back into the
spine, where the compaction network carries them south to the rename output
register and the rename pins. The crack predecode, the slot-count register,
the ``fetch_ready`` flops and the APB block are planned in a band along the
north edge, the last compaction stage and the rename output register in a
band along the south edge. The top routes on M2 to M7, and M8 and M9 carry
power only.

The layout stages are ``flow/top/floorplan.tcl`` (with ``pdn.tcl``),
``place.tcl``, ``cts.tcl``, ``route.tcl``, ``eco.tcl`` (once a mode),
``finish.tcl`` and ``views.tcl``, with their settings in
``flow/top/settings.tcl``. Every size below is derived there from the tile
abstract. The sizes of sections 8.1 and 8.5 are those of release 1.2
(run top-6), derived from the tile outline of section 7.1 and the spine
width of section 8.2. Other figures are release 1.0's, from run top-3, the
layout of commit ce07d2c on the tile of run tile-3, unless another run is
named. That top still had a bundle register (318 flops) in the north band
and the spine, which revision 3 removed.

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
Size                   Rule                                                Value
=====================  ==================================================  ====================
Tile                   from the tile abstract                              42.282 by 63.450 um
Row pitch p            0.192 um x round((h + 5) / 0.192)                   68.544 um
Channel                p - h, at most 10 um                                5.094 um
Spine S                from the global route of the top (section 8.2)      72.036 um
Edge gap               die edge to the outer tile edge                     0.540 um
Die width              2 x 0.540 + 2w + S                                  157.680 um
South band             tile row 3 origin, multiple of 0.192 um             16.320 um
North band             at least 16.4 um, die height in whole rows          16.458 um
Die height             south band + 3p + h + north band                    301.860 um
Core                   die less 0.540 um on every side                     156.600 by 300.780 um
=====================  ==================================================  ====================

The tile origins are given in the following table.

==========  =======================  =======================  ===========
Tile row    West column              East column              Origin y
==========  =======================  =======================  ===========
0           ``u_tile0``, x 0.540     ``u_tile1``, x 114.858   221.952 um
1           ``u_tile2``, x 0.540     ``u_tile3``, x 114.858   153.408 um
2           ``u_tile4``, x 0.540     ``u_tile5``, x 114.858   84.864 um
3           ``u_tile6``, x 0.540     ``u_tile7``, x 114.858   16.320 um
==========  =======================  =======================  ===========

Standard-cell rows are kept 1.08 um from the spine-facing tile edges, which
leaves room for the tile pins' escape, and 2.7 um from the north and south
tile edges. The north and south keep-out is half a channel or more, so the
channels between tile rows carry no rows, taps or cells, and hold only the
grid and wires. The outer tile edges lie at the core edge. Taps are placed
every 25 um in every remaining row.

8.2 Spine and bands
-------------------

The wires that run the length of the spine use M5 and M7. The usable
vertical tracks per micrometre of spine width are derived in the following
table.

========  ==============  ====================  ======================  =================
Layer     Tracks per um   Taken by straps       Global route reserve    Usable per um
========  ==============  ====================  ======================  =================
M5        20.8            6.7% (pairs, 5.4 um)  20%                     15.6
M7        15.6            11.3% (10.752 um)     20%                     11.1
Together                                                                26.7
========  ==============  ====================  ======================  =================

The signals that cross the spine below tile row 0, towards rows 1 to 3 and
the south band, are counted in the following table from the RTL. The
counts are derived, not read from the routed layout.

===============================  ===========  ============================================
Group                            Wires        Derivation
===============================  ===========  ============================================
Select network sums              896          one partial sum per rename bit (8 x 112),
                                              passed south one OR in each row
Fetch broadcast                  252          instructions of slots 2 to 7 (6 x 32),
                                              PC 48, valid bits 6, configuration 6
Select codes                     144          48 codes of 3 bits per tile row for rows
                                              1 to 3
Control                          about 80     pops, take_load, fusion results, D1 results
                                              to the resolver
Total                            about 1,372
===============================  ===========  ============================================

At 26.7 usable tracks per um, the 72.036 um spine offers about 1,920
tracks on M5 and M7 for them. The tile's candidate pins add 482 per tile
(Specification, section 7.2), which enter the spine sideways on M4 and M6.

Each tile row's AND-OR terms (``idu_top_compaction_terms``) are held in two
strips of the spine, 15 um wide, along the candidate pins of the row's west
and east tile over the tile's height, by a placement region that the place
stage builds from the tile instances. The strips hold 4,424 cells a row.
The ORs that pass the row sums south, the select code flops, the window
and the flow control are placed freely in the middle of the spine. The
candidate buses and the fetch broadcast are routed on M4 to M7, whose
resistance is a third to a half of that of M2 and M3. Release 1.1 placed
the network freely, and the placer gathered it near the middle of the
spine, so each candidate bit ran about 127 um to its eight loads and took
2.9 repair buffers (run measure-1).

The spine width is set by global routes of the synthesized top with the
tile of section 7.1, taken at five widths (run top-groute-3). They are
given in the following table, with placement slack by ideal clocks.

=========  ============  ============  ===========  ==========
Spine um   Placed WNS    Placed TNS    Overflow     Route WNS
           (ps)          (ps)          (tracks)     (ps)
=========  ============  ============  ===========  ==========
90.018     -49.9         -73.8         6            -59.7
84.024     -67.6         -1,056.1      5            -69.3
78.030     -69.8         -215.0        21           -83.1
72.036     -54.8         -72.3         24           -82.1
66.042     -91.6         -1,288.7      174          -142.6
=========  ============  ============  ===========  ==========

No width routed without overflow. From 72.036 to 90.018 um each route left
under 25 tracks, one track over capacity on single gcell edges beside the
strips, which detailed routing clears, and at 66.042 um 174. The spine is
set to 72.036 um (1,334 sites), the narrowest width whose placement is
within 5% of the period (58.8 ps) and whose route leaves under 25 tracks
of overflow, and the top is placed at a density of 0.40. Release 1.1's
spine was 90.018 um, set with the revision 3 network placed freely (runs
top-groute-2 to top-groute-4), which overflowed by 51,669 tracks at
72.036 um.

The plan puts the crack predecode, the slot-count register and the
``fetch_ready`` flops in the north band, with the APB block, the
configuration crossing and the reset synchronizers at its west end, and the
last stage of the compaction network and the rename output register
(905 flops) in the south band. The bands are 16.404 and 16.320 um tall,
which leaves about 13.2 and 13.1 um of rows after the core margin and the
keep-outs. They are sized by their pins and by the spreading of the rename
bus from the spine to its pins.

The timing-driven placer does not follow that split, because the longest
paths of the top run through the window and the select network in the
spine. The placed flops of the release 1.0 layout are counted in the
following table, without its bundle register. Its flow control still held
the decode hold and the occupancy mirror.

===============================  =======  ==========  =======  ==========
Block                            Flops    North band  Spine    South band
===============================  =======  ==========  =======  ==========
Window and selects               1,031    0           1,031    0
Rename output register           905      0           445      460
APB block and crossing           179      177         2        0
Fusion resolver                  90       0           90       0
Flow control                     69       0           69       0
Reset synchronizers              4        4           0        0
===============================  =======  ==========  =======  ==========

No region holds the registers in the bands, because that would lengthen the
paths that set the top's slack.

The rename output register is placed freely, and about half of it lies at
the south end of the spine, just above the band. On the released layout (run
release-2), 443 of the 896 micro-op flops lie in the south band and 408 at
the spine end, within 19 um of the band. The slack of their paths,
extracted, at the slow corner (run top-4), is given in the following table
in ps. An input path runs from the AND-OR network to the flop, an output
path from the flop to its rename port with the output delay of 590 ps.

====================  =====  ========  =================  =================
Flops                 Count  Median y  Input slack        Output slack
                             (um)      worst / median     worst / median
====================  =====  ========  =================  =================
Micro-op, south band  443    11.5      118.1 / 186.3      305.3 / 349.7
Micro-op, spine end   408    20.7      113.9 / 188.3      277.0 / 338.0
Micro-op, higher up   45     83.0      155.8 / 239.5      154.5 / 238.2
Valid flops           9      191.8     169.5 / 193.9      111.0 / 120.4
====================  =====  ========  =================  =================

A flop at the spine end is within 4.2 ps of the band's worst input path and
keeps at least 277 ps on its output path, so the band buys nothing there.
Holding the register in the band costs the rest of the top. A placement
region over the band during global placement was tried on the release
netlist (run top-4), and the results at global route are given in the
following table.

==============================  ========  ===========  ==========
Cells held in the band          WNS (ps)  TNS (ps)     Overflow
==============================  ========  ===========  ==========
none                            -93.5     -1,408.6     448
896 micro-op flops              -141.0    -7,058.0     7,300
all 913 (with gates and valid)  -182.6    -41,202.1    662
==============================  ========  ===========  ==========

With the micro-op flops held, the last stage of the AND-OR network
followed them south, and the window's select and ``take_pop`` flops failed
by up to 141 ps through buffer trees stretched over the network. With the
valid flops held too, ``rename_valid``, from which ``take_load`` is
formed, left the take logic near tile row 1, and the single-cycle loop
failed by up to 183 ps. The south band therefore holds the half of the
register nearest the rename pins, and the rest stays at the spine end.

8.3 Pins
--------

The top has 1,370 ports. Every port lies on the top's tracks, on vertical
layers (M5, M7) at the north and south edges and on horizontal layers (M4,
M6) at the west edge. Pins keep 2 um from the die corners and at least two
tracks from each other. The M7 supply straps run the full height of the die
and reach the north and south edges, so no port may sit under one. The
floorplan stage excludes every M7 strap position, the strap width and
0.2 um either side, from pin placement at both edges. Without that rule six
fetch ports fell under a strap when the die widened, and had no access point
for the router (run top-3). The east edge has no pins, because the tiles and
channels fill it. The sides are given in the following table.

==============  ========================================  =========  ==========================================
Edge            Ports                                     Layers     Reason
==============  ========================================  =========  ==========================================
North           ``clk``                                   M7         root of the core clock over the spine
                                                                     centre, fixed
North           ``fetch_*``                               M5, M7     broadcast down the spine, predecode in
                                                                     the north band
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
and VSS otherwise. The release 1.2 die (157.680 by 301.860 um) holds 18
bumps (three columns of six), nine for each net, and the east tile column
reaches 32.1 um east of the last bump column (x = 125 um). A pad is taken as 16 um
square. The M9 pitch of 6.25 um divides the bump pitch, so each pad covers
three M9 straps of its own net. Each bump feeds those straps at points
2.5 um apart under the pad, 21 points a bump, which gives 189 points for
each net. The floorplan stage writes these points as the sign-off power
sources (layer, x and y in micrometres) into ``signoff/idu_top_power.toml``,
which the top's sign-off configuration includes, and a table of the bumps
into the build folder. The file is committed with the die that it belongs
to. Release 1.1's die (178.038 by 308.880 um) held 24 bumps, four columns of
six, the east one partly beyond the die.

The drop limit is 3% of the supply per rail at 1.25 times the peak workload
power. Static drop is linear in current, so the drop at the workload power
must stay within 2.4%. It is shared out as 0.8% in the tile and 1.6% at the
top. The per-instance map adds the tile's own drop to the top's drop at the
pins of each of the eight instances and scales the sum by 1.25, because one
tile abstract sits at eight offsets to the bump array.

The top's sign-off analysis (run release-1) ran at the peak workload's
power of 38.5 mW, 24.3 mW of it in the tiles, each of which counts with the
3.04 mW of the tile's own sign-off run. The drops are given in the
following table, in % of the 0.7 V supply at the workload power. The
tile's own sign-off read 0.26% (section 7.3).

=====  ==========  ====================================  ==========
Rail   Drop (%)    Worst point                           Limit (%)
=====  ==========  ====================================  ==========
VDD    0.48        ``u_tile5``, at (155.776, 117.216)    1.6
VSS    0.52        ``u_tile4``, at (22.275, 116.832)     1.6
=====  ==========  ====================================  ==========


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

The map of run release-4 (layouts of commit 0fbb85b) is given in the
following table, in % of the 0.7 V supply at 1.25 times the peak
workload. Every instance is within 1.1% on both rails, against the limit
of 3%. The worst is u_tile3 on VDD at 1.021%. One picture per rail is in
doc/images (ir_map_vdd.png and ir_map_vss.png).

=========  =====  =======  ==============  ==============  =======  =======  ========
Instance   Rail   Worst    Worst point     Offset          Tile     Top      Power
                  (%)      x, y (um)       dx, dy (um)     (%)      (%)      (mW)
=========  =====  =======  ==============  ==============  =======  =======  ========
u_tile0    VDD    0.829    42.0, 282.7     -24.5, -3.0     0.313    0.516    2.870   
u_tile1    VDD    0.980    115.6, 282.7    -10.1, -3.0     0.323    0.657    1.821   
u_tile2    VDD    0.876    42.0, 214.2     -24.5, +28.4    0.320    0.555    2.623   
u_tile3    VDD    1.021    115.6, 214.2    -10.1, +28.4    0.319    0.702    2.629   
u_tile4    VDD    0.782    42.0, 145.6     -24.5, -40.1    0.313    0.470    2.921   
u_tile5    VDD    0.946    115.6, 145.6    +39.9, +9.9     0.322    0.625    1.824   
u_tile6    VDD    0.808    42.0, 77.1      -24.5, -8.7     0.321    0.488    2.637   
u_tile7    VDD    0.943    115.6, 77.1     -10.1, -8.7     0.312    0.631    2.570   
u_tile0    VSS    0.866    42.0, 283.0     -24.5, +47.0    0.328    0.538    2.870   
u_tile1    VSS    0.744    115.6, 283.0    +39.9, -3.0     0.339    0.405    1.821   
u_tile2    VSS    0.852    42.0, 214.4     -24.5, -21.6    0.336    0.516    2.623   
u_tile3    VSS    0.726    115.6, 214.4    -10.1, -21.6    0.335    0.391    2.629   
u_tile4    VSS    0.933    42.0, 145.9     -24.5, +9.9     0.327    0.606    2.921   
u_tile5    VSS    0.812    115.6, 145.9    -10.1, +9.9     0.338    0.474    1.824   
u_tile6    VSS    0.934    42.0, 77.3      -24.5, -58.7    0.336    0.598    2.637   
u_tile7    VSS    0.806    115.6, 77.3     +39.9, -8.7     0.327    0.479    2.570   
=========  =====  =======  ==============  ==============  =======  =======  ========

The top share follows the instance's place against the bump array more than
its power: u_tile1 and u_tile5 draw the least (1.82 mW against 2.92 mW in
u_tile4) but see VDD top shares of 0.66 and 0.62%. The tile share varies
only from 0.31% to 0.34%. Release 1.1's worst, on its die of 24 bumps, was
0.928%, at u_tile4 on VSS (run release-3).

8.6 Clock plan
--------------

The ``clk`` root is at the north edge over the centre of the spine
(x = 78.84 um on the release 1.2 die). The tree runs down the spine and feeds the tiles' ``clk``
pins, which sit about 14 um below the north edge of each tile on its
spine-facing edge, and the top's own flops. The tiles' flops are reached
through each tile's own tree, whose insertion delay is taken from the
tile's timing views (written from constraints without a clock driving cell,
one corner per view). The top's tree delivers the clock to each tile's
``clk`` pin earlier than to the top's own flops by that insertion delay, so
that the flops of both levels are clocked together.

The tree has 2,604 sinks, the eight tile ``clk`` pins among them, 215
buffers and 4 to 10 levels. Its insertion delay was read on the
final layout by the project's clock tree script, with the netlists and
extracted parasitics of both levels and without the derates. The figures
are given in the following table, in ps, for ``func``.

===================  ======================  ======================
Sinks                Slow corner (ps)        Fast corner (ps)
===================  ======================  ======================
Top's own flops      379.6 (369.4 to 393.0)  217.6 (210.0 to 230.9)
Tile flops, means    367.6 to 382.6          211.3 to 221.9
All flops, mean      375.5                   216.1
Global skew          29.9                    23.3
===================  ======================  ======================

Sign-off of the top read a clock latency of 380 ps at the slow corner and a
skew of 23.5 ps, and its port registers lie within 13.4 ps of their mean
arrival, against the port skew bar of 58.8 ps. The tree is built to the
clock slew limit of 80 ps (section 6.1), and the project's clock tree
script fails on any pin of it over the limit.

The global skew over every register of both levels is limited to 30 ps at
the slow corner and 25 ps at the fast corner, and the project's clock tree
script fails over either. The fast limit follows from the shortest path
between two registers, a scan shift from QN to SI with no cell between.
SDFHx1's clock-to-output at the fast corner is 33.3 ps at its smallest
load, 31.6 ps with the 5% derate, and its hold time is about -2 ps, so
with the 8 ps of hold uncertainty such a path meets hold without a buffer
up to a skew of about 25 ps. The slow limit is release 1.0's measured
29.9 ps, with which the port budgets and the tile's margins were closed.

The top's tree is built with a skew limit of 15 ps, the tree's own and a
reserve for routing, so that the tree builder spends no skew on purpose.
The tile's own tree spreads its registers by about 10 ps, which leaves the
rest of the global limit. Release 1.1 built the tree without a limit, and
the builder then clocked the tiles as it saw fit for their paths: the tile
``clk`` pins were reached from 185 to 244 ps at the slow corner, the
tiles' registers from 335 to 397 ps and the top's from 370 to 420 ps, and
the global skew grew to 85.2 ps (56.5 ps at the fast corner). That top
held 1,653 hold buffers, 883 of them between the rename output register and
the ``rename_uop`` pins (run measure-1).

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

Every stage has run on the synthesized top of the release 1.0 RTL (26,961
cells and 2,596 flops before scan) with the abstract, GDS and timing views
of the routed tile of run tile-3: floorplan, placement with port buffers and
scan stitching, clock tree, routing, the timing ECO in both modes,
extraction, the GDS merge and the hand-off views. The 32 chains hold a tile
chain and 81 top flops each, and every chain ends on a flop of the core
clock. The four release flops of the reset synchronizers stay out of the
chains. The figures are given in the following table, at the slow corner for
setup and the fast corner for hold, in the ``func`` mode unless stated.

==========================================  ======================================
Item                                        Result
==========================================  ======================================
Die                                         178.038 by 308.880 um
Placed cells of the top                     55,352, of which about 23,000 repair
                                            buffers and 2,865 hold buffers
Cell and tile area over the core            54.3%
Setup slack at placement, ideal clocks      -118.6 ps (TNS -343.7 ps)
Clock tree                                  2,604 sinks, 215 buffers
Setup, hold after the tree                  +17.5 ps, +9.9 ps
Global route overflow                       423 tracks on 422 gcell edges, 0
                                            after detailed routing
Detailed route violations                   0
Wire                                        1,011 mm (M5 233 mm, M7 148 mm)
ECO, ``func`` (extracted)                   setup +28.5 ps, hold +11.8 ps before
                                            repair, 402 hold buffers
ECO, ``shift`` (extracted)                  hold -72.1 ps (TNS -266.6 ps)
                                            repaired with 120 hold buffers
Setup, hold at the finish stage             +11.8 ps, +13.5 ps, both corners in
                                            one session
Setup slack, sign-off                       +18.1 ps
Hold slack, sign-off                        +12.9 ps
Setup, hold, flat with both levels          +21.4 ps, +7.9 ps
Power, peak workload                        38.5 mW (24.3 mW in the tiles)
==========================================  ======================================

Run measure-1 later traced release 1.1's repair buffers to the nets they
serve: about a quarter sat on the 384 select lines and half on the
candidate wires (section 8.2). The worst setup endpoint is ``u_flow.ready_if_kept``, reached
from ``fetch_slot_valid[2]`` through the crack predecode. After the router
the ECO of ``func`` buffers again every input port that has a load and whose
net does not end in one buffer, and adds hold buffers where coupling and
variation leave too narrow a margin. The hold repair of the ``shift`` pass
is not timed against the ``func`` setup, so the finish stage times ``func``
again after it. Sign-off times each corner alone, which gives 6.3 ps more
setup slack than the finish stage on the same endpoint.

A port that nothing reads gets no ECO buffer, and the clock tree and routing
stages remove any logic that a timing repair leaves without a load. On the
release 1.0 netlist the ECO of the present flow buffers 1 input port again,
where release 1.0's flow buffered 30, 29 of them unread APB inputs, and the
clock tree stage removes 5 full adders (run top-4).

Of the 2,865 hold buffers, 858 sat on the fetch inputs, 1,359 on scan shift
paths (Q to SI, repaired because ``scan_en`` is free in the flow), 489 on
internal D pins and the rest on other pins. The fetch inputs needed theirs
because their earliest change is the mean clock arrival, the minimum input
delay of 0 (Timing budgets, section 6.2), and release 1.0's bundle register
was clocked at the mean. At the fast corner the 5% derate on about 217 ps
of insertion, the 8 ps of hold uncertainty and the flop's hold time asked
for about 36 ps of data delay, about six buffers on each input. Clocking
that register earlier removed fetch input buffers only by breaking the port
skew bar or by moving the buffers to the tile inputs (run top-3). In
revision 3 the fetch pins drive the tile input registers, and the top's
nets own the hold fix of the broadcast (Timing budgets, section 6.4).

Sign-off passed every check of the layout, timing, crossings, drop, DRC,
LVS, bench, coverage, mutants and equivalence. Its DRC deck ran on 112 of
the die's 558 windows. It failed three checks that do not concern the
layout: levels, because the tile's own report then failed its record check,
goals, because the latency goal now passes and its entry in the list of
open items had to be removed, and record, because the new figures were not
yet recorded. The project's floorplan check and the per-instance drop map
are not part of run top-3.
