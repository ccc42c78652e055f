.. ============================================================================
.. release_1_4.rst
.. Specification section 12, release 1.4 with spare cells
.. ============================================================================

12 Release 1.4
==============

Release 1.4 is a full build of both levels with spare cells. It has the
function of release 1.3 and the outlines, pins, bumps, limits and
floorplan of release 1.2, and it adds groups of unused gates, tied and
fixed in place, so that a later change of the size of E1 in a tile, or of
E2 in the north band, can be made in metal alone. Release 1.2 had no spare
cells, so the release 1.3 ECO placed every gate as a new cell and changed
every mask (section 11.4). Release 1.5 is planned as a metal-only change
on the release 1.4 databases.

12.1 Sources and builds
-----------------------

The release 1.3 patches of the RTL, the testbench, the model and the unit
tests are folded into the sources, which then equal the patched copy of
section 11 byte for byte. ID.REV stays 0x02 (ID reads 0x49445502),
because the function does not change. The patches stay in ``eco/`` as the
record of the release 1.3 ECO.

Release 1.2's sources are made from a copy of the sources by applying the
patches of ``eco/`` in reverse, last patch first, in
``build/release-1.2/src``. Applying them forward to that copy gives the
release 1.3 sources again, and ``make eco-src-check`` fails unless these
equal the checkout's. Release 1.2 is built from its copy in
``build/release-1.2`` without spare cells, so make still rebuilds the
release 1.2 databases and applies the release 1.3 ECO to them from the
checkout alone.

The builds are started by the make targets in the following table.

====================  ==========================================================================
Target                Work
====================  ==========================================================================
``make signoff``      release 1.4 at both levels from the sources, sign-off with
                      ``signoff/idu_tile.toml`` and ``signoff/idu_top.toml``, and the project's
                      own checks on the release 1.4 design, the spare-cell check among them
``make signoff-1.3``  release 1.2 from the reversed copy and its sign-off, the release 1.3
                      ECO of both levels and its sign-off with the configurations of section 11,
                      and the own checks on the release 1.3 design
====================  ==========================================================================

The tile keeps the outline, pins and grid of sections 7.1 to 7.3, and the
top keeps the die, tile array, pins, grid and bumps of sections 8.1 to
8.5. The tile's pins follow from its pin script as before, and its
abstract equals release 1.2's in outline, pins and obstructions. The top's
pins would move with a new netlist, so its floorplan takes every signal
pin's layer and box from release 1.2's routed top
(``flow/top/pins_release_1_2.tcl``, written by ``make top-frozen-pins``)
and stops if a port has none. The locked limits hold unchanged, and so do the margins of section
1.5, setup and hold of at least +10 ps and +5 ps at each level and flat,
at both corners and in both modes. The new top is a new layout, so its DRC
windows are drawn again.

12.2 Spare groups
-----------------

Spare cells stand in groups. A group holds gates, one or two scan flops
and one tie cell of each kind, all from the kit's RVT library (masters
named ``*_ASAP7_75t_R``), and every group of a level holds the same cells.
The contents are given in the following table.

==========  ==========  ==========  ==========
Kind        Master      Tile group  Top group
==========  ==========  ==========  ==========
nand2       NAND2xp5    4           8
nor2        NOR2xp33    4           8
inv         INVx1       4           8
ao22        AO22x1      6           12
buf         BUFx2       --          4
flop        SDFHx1      1           2
tiehi       TIEHIx1     1           1
tielo       TIELOx1     1           1
Total                   21          44
==========  ==========  ==========  ==========

Each instance is named ``spare_GROUP_KIND_INDEX``, the tie cells with
index 0, and the tie nets ``spare_GROUP_high`` (pin H of the tie-high
cell) and ``spare_GROUP_low`` (pin L of the tie-low cell). The AO22 serves
as the gate in front of a register input. With its inputs moved between signals
and the tie nets it gives the AND or the OR of two signals, which clears
or sets a register bit in one cell. The NAND2, NOR2 and inverters form the
logic that decides the change, and the top's buffers drive its wide
fan-outs.

Each group is placed by data flow, where a late change is most likely to
need it, and its position is found by query at the floorplan. Its cells
stand side by side in rows of a set width (3.6 um in the tile, where a
group fills two rows), centred on that position and snapped to the
nearest row.

The tile has six groups, one at the centre of each region of its core box
cut into two columns and three rows. The core box of section 7.1 (the die
less 0.54 um on every side) is 41.202 by 62.370 um, so a region is 20.601
by 20.790 um and no point of the core lies more than 20.7 um (10.3 +
10.4 um along the axes) from its region's centre. The tile's logic is
spread over the whole core, and a change like E1 touches both the input
register and D1 registers, so the groups cover the core evenly. The
positions, before the snap to a row, are given in the following table,
measured from the tile's south-west corner.

=========  ======  ======  ============  =============================================
Group      Column  Row     Centre (um)   Note
=========  ======  ======  ============  =============================================
region0    west    south   10.84, 10.94  beside the candidate pins
region1    east    south   31.44, 10.94
region2    west    middle  10.84, 31.73  beside the candidate pins
region3    east    middle  31.44, 31.73
region4    west    north   10.84, 52.52  beside the broadcast pins and the input
                                         register, where E1's detector stood (run eco-1)
region5    east    north   31.44, 52.52
=========  ======  ======  ============  =============================================

Region k is row x 2 + column, the column counted from the west and the
row from the south. The west column's groups stand about 10 um from the
pin edge, clear of the buffers along it.

The top has eighteen groups. Six stand in the north band, sized from E2
(section 12.7), eight in the spine beside the select strips, and four in
the south band. Their positions and the queries that give them are listed
in the following table.

==================  =============================================  ==============================================
Groups              Placed beside                                  Query
==================  =============================================  ==============================================
north0 to north3    the FUSED_PAIRS and CRACKED counters, within   ``u_config.u_core.u_fused_pairs.*`` and
                    40 um of their registers                       ``u_config.u_core.u_cracked.*``
north4              the APB block and its read data register       ``u_config.u_apb.*``
north5              the first stage of the fetch broadcast, below  the ``fetch_*`` ports on the north edge
                    the fetch pins
spine0 to spine7    the select strips of one tile row and side,    the tile instances of the row, and
                    near the flow control                          ``u_flow.*``
south0 to south3    the rename output register, spread over its    ``u_rename.*``
                    width
==================  =============================================  ==============================================

Spine group ``spine<2 x row + side>`` stands beside tile row ``row``
(0 to 3, counted from the north) on side ``side`` (0 west, 1 east). Every
spare instance is listed with its group and location in the hand-off
(Integration notes, section 8.1), and the distance from each endpoint
class to its nearest group is given in section 12.5.

12.3 Ties and flops
-------------------

Every input of a spare cell is tied through its own group's tie cells, the
flop's clock, scan enable and scan input included, and every output is
left without a net, so that no input floats and each cell holds a fixed
state. The ties are given in the following table.

==========  ==================  ==================  ==================
Kind        Tied high           Tied low            Output
==========  ==================  ==================  ==================
nand2       A, B                --                  Y low
nor2        --                  A, B                Y high
inv         A                   --                  Y low
ao22        A1, A2              B1, B2              Y high
buf         A                   --                  Y high
flop        --                  CLK, D, SE, SI      QN static
==========  ==================  ==================  ==================

An AO22 becomes an AND of two signals when A1 and A2 are moved to them,
and an OR when A1 and B1 are moved to them and B2 is moved to the high
net. The pins counted in the table give the fan-out of each tie net, as
given in the following table.

=========  ===================================  ========  ===================================  ========
Level      High net                             Loads     Low net                              Loads
=========  ===================================  ========  ===================================  ========
Tile       4 x 2 + 4 + 6 x 2                    24        4 x 2 + 6 x 2 + 1 x 4                24
Top        8 x 2 + 8 + 12 x 2 + 4               52        8 x 2 + 12 x 2 + 2 x 4               48
=========  ===================================  ========  ===================================  ========

No fan-out limit applies to these nets. The kit's Liberty gives the tie
cells no timing arc and no maximum capacitance, and neither the Liberty,
the constraints nor the sign-off configurations set a maximum fan-out.
The ``max_fanout`` of 24 in both levels' flow settings is a repair
setting, which makes repair build buffer trees, and the tie nets are
dont_touch, so repair leaves them as they are.

The gates and tie cells of every group are placed and fixed at the
floorplan (FIXED in the DEF) and made dont_touch with their tie nets,
before global placement, so that the logic is placed around them and
repair, buffer removal and the removal of unloaded cells pass them by.

A dont_touch flop stops the clock tree builder, and a free flop with tied
inputs and no load is removed as unloaded. The flops are therefore put in
later. At the floorplan each flop site is reserved in the group's rows by
a hard placement blockage the size of an SDFHx1 (1.350 by 0.270 um), which
no cell may enter. After the clock tree is built, a flop is created in
each reserved site and given to the group whose tie-low cell lies nearest.
It is fixed, its four inputs are joined to the group's low net, and it is
made dont_touch. The blockage is then made soft, so the routed DEF keeps
it (``PLACEMENT + SOFT``) as the record of the reserved site.

The spare flops are on no scan chain. They are scan exclusions besides
the four of section 5.4.2, and are listed in the following table.

=========  ==========================================  =====================================
Level      Instances                                   Count
=========  ==========================================  =====================================
Tile       ``spare_region0_flop_0`` to                 6 a tile, 48 in the eight instances
           ``spare_region5_flop_0``
Top        ``spare_GROUP_flop_0`` and                  36
           ``spare_GROUP_flop_1`` of every group
=========  ==========================================  =====================================

The chains are stitched after the first global placement, before the
spare flops exist, so no spare flop joins a chain and the chains stay
balanced within one flop as in release 1.2 (sections 7.5 and 8.7).

12.4 Distance bound
-------------------

A spare gate put in front of a register input adds its own delay and a
detour, from the register's old driver to the group and back. For a group
at distance d from the register (along the axes, as the router runs) the
detour is 2d long. The bound charges the whole detour to the spare gate,
with its own drive at the slow corner, and asks that the sum fit in the
endpoint's setup slack S less the +10 ps margin. With g the gate's delay
into one flop D pin and w the delay that each micrometre of wire adds, the
bound is::

    d = (S - 10 - g) / (2 w)

A short ECO wire runs on M2 and M3. The kit's layer figures (the platform's
``setRC.tcl``) are given in the following table, and the bound takes the
worse of the two layers for each figure.

=========  ==================  ==================
Layer      R (ohm/um)          C (fF/um)
=========  ==================  ==================
M2         46.2                0.1845
M3         36.3                0.1540
Bound      r = 46.2            c = 0.1845
=========  ==================  ==================

The wire is taken as distributed, so a length L into the D pin of an
SDFHx1 (C\ :sub:`D` = 0.510 fF) adds r c L\ :sup:`2` / 2 + r L C\ :sub:`D`
of wire delay. That is r c L / 2 + r C\ :sub:`D` for each micrometre,
0.341 + 0.024 = 0.365 ps/um at L = 80 um, the detour to a group 40 um
away. Taken at that length, the figure is high for every shorter detour.

The gates' delays come from the kit's SS Liberty (RVT, 0.63 V, 100 C) at
an input transition of 40 ps, on the worst arc and edge. The delay at the
D pin's load is interpolated in each table, or extrapolated from its two
smallest loads where the table starts above 0.510 fF, and the slopes per
fF are taken between the loads of 5.76 and 11.52 fF. A slower edge at the
D pin also lengthens the flop's setup time, by about 0.2 ps for each ps of
transition (SDFHx1 setup table, clock transition 40 ps, D transition 40 to
160 ps). Both delays
carry the 5% late derate. So, with k the gate's delay slope and k\ :sub:`t`
its transition slope,

    g = 1.05 g\ :sub:`0`

    w = 1.05 (k c + 0.365) + 0.2 k\ :sub:`t` c

The figures are given in the following table.

====================  ================  ============  ============  ===========  ===========
Driver                g\ :sub:`0` (ps)  k (ps/fF)     k\ :sub:`t`   g (ps)       w (ps/um)
                                                      (ps/fF)
====================  ================  ============  ============  ===========  ===========
NAND2xp5              24.2              9.55          21.0          25.4         3.01
NOR2xp33              28.2              18.93         41.1          29.6         5.57
INVx1                 18.2              6.37          13.8          19.1         2.13
AO22x1                46.4              6.44          14.0          48.7         2.15
BUFx2                 37.0              3.08          7.0           38.8         1.24
NAND2xp5, then INVx1  25.1 + 15.5       as INVx1      as INVx1      42.6         2.13
NOR2xp33, then INVx1  29.8 + 17.9       as INVx1      as INVx1      50.1         2.13
====================  ================  ============  ============  ===========  ===========

For AO22x1, for example, w = 1.05 x (6.44 x 0.1845 + 0.365) + 0.2 x 14.0 x
0.1845 = 1.63 + 0.52 = 2.15 ps/um. In the two-gate rows the first gate
drives the inverter's pin (0.579 fF), and the inverter drives the detour.

NAND2xp5 and NOR2xp33 are too weak to drive a detour. NOR2xp33 needs
5.57 ps for each micrometre, and reaches the kit's 320 ps transition limit
at about 40 um of wire. They therefore drive only wires within their group,
and a register input at the end of a detour is driven by an AO22x1, an
INVx1 closing a NAND2 or NOR2, or a BUFx2. The bound takes the slowest of
these in front of a register, g = 50.1 ps (NOR2xp33 then INVx1) and
w = 2.15 ps/um (AO22x1):

    d = (S - 60.1) / 4.30 um, for d up to 40 um

Below 60.1 ps of slack no spare gate fits at any distance. The bound is
given for a range of slack in the following table.

==============  ==================
Slack S (ps)    Bound d (um)
==============  ==================
15              none
20              none
30              none
50              none
100             9.3
150             20.9
200             32.5
232.1 or more   40
==============  ==================

A tile register is at most 20.7 um from its region's group (section
12.2), which the bound allows from 149.1 ps of slack. A top register 40 um
from its group needs 232.1 ps. The detour also adds its first half to the
old driver's load, which slows the driver's other loads, and the bound
leaves that out. It is a rule for planning, and every change is timed in
full before it is signed off.

A detour adds delay and so only helps hold.

12.5 Endpoint classes
---------------------

The project's spare-cell check (``make tile-check-spares`` and
``make top-check-spares``, part of ``make signoff``) reads each level's
routed DEF. It fails unless the groups and their masters stand as in
section 12.2, every spare input is on its group's tie nets as in section
12.3, no spare output has a load, and every spare is fixed, and it fails
on any layout or report that it cannot read.

The bound is applied to the registers that a late change is expected to
touch, grouped in classes. For each class the spare-cell check reports
the worst setup slack at the slow corner in ``func`` and the largest
distance from one of its registers to the nearest group. A class
can take a metal-only change when that distance is at most the bound of
its worst slack. A class that fails the rule needs an all-layer ECO, like
release 1.3's, or a change in it must be timed register by register
before it is planned as metal-only. The classes and their figures from the
release 1.4 layouts are given in the following tables.

======  =======================  =====================================================
Level   Class                    Registers
======  =======================  =====================================================
Tile    D1 registers             ``d1_*``
Tile    D1 fields of E1          ``d1_class*``, ``d1_opcode*``, ``d1_size*``, ``d1_rd*``,
                                 ``d1_rn*`` and ``d1_rm*``, the fields that a change of
                                 E1's size writes
Top     counters                 ``u_config.u_core.u_fused_pairs.count*`` and
                                 ``u_config.u_core.u_cracked.count*``
Top     APB read data            ``u_config.u_apb.apb_prdata*``
Top     flow control             ``u_flow.*``
Top     rename output register   ``u_rename.*``
======  =======================  =====================================================

========================  ================  =============  ==========  ==========
Class                     Worst slack (ps)  Distance (um)  Bound (um)  Metal-only
========================  ================  =============  ==========  ==========
D1 registers              79.8              19.79          4.58        no
D1 fields of E1           176.8             14.98          27.14       yes
counters                  153.7             9.13           21.77       yes
APB read data             951.1             7.94           40          yes
flow control              24.3              22.14          none        no
rename output register    128.7             34.80          15.95       no
========================  ================  =============  ==========  ==========

The figures are those of the spare-cell check in run release-6, on the
sign-off parasitics at the slow corner. The check holds the D1 fields of
E1, the counters and the APB read data to the bound, so ``make signoff``
fails if a later layout moves them out of it, and lists the other three
classes. The flow control's worst register (``u_flow.ready_if_taken``,
+24.3 ps) lies on the fetch path that also holds the top's worst setup
path, so it takes no spare gate at any distance.

In release 1.3 the D1 registers kept at least 217.4 ps of setup slack in
the flow's timing (run eco-1), which would give a bound of 36.6 um against
the tile's 20.7 um.

Paths with less than 60.1 ps of slack take no spare gate at all. Among
them are the tile's take loop and D2 immediate paths, which hold the
worst paths of the tile and of the flat design (sections 10.2 and 11.6).

12.6 Area and utilization
-------------------------

The areas of the spare cells follow from the LEF widths of Integration
notes, section 7.3, times the 0.27 um row height. The release 1.3
sign-off cell areas of 1,629.2 um2 for the tile and 6,255.5 um2 for the
top's own cells (runs eco-1 and release-5) are the reference. The
arithmetic is given in the following table.

========================  ====================================================  ==================
Item                      Arithmetic                                            Result
========================  ====================================================  ==================
Tile group                4 x 0.05832 + 4 x 0.05832 + 4 x 0.04374               1.88082 um2
                          + 6 x 0.13122 + 0.36450 + 2 x 0.04374
Tile, 6 groups            6 x 1.88082                                           11.285 um2
Share of the tile         11.285 / 1,629.2                                      0.69%
Top group                 8 x 0.05832 + 8 x 0.05832 + 8 x 0.04374               3.96576 um2
                          + 12 x 0.13122 + 4 x 0.07290 + 2 x 0.36450
                          + 2 x 0.04374
Top, 18 groups            18 x 3.96576                                          71.384 um2
Share of the top          71.384 / 6,255.5                                      1.14%
Whole block               (8 x 11.285 + 71.384) / (8 x 1,629.2 + 6,255.5)       161.66 um2 of
                                                                                19,289.1 um2, 0.84%
========================  ====================================================  ==================

The tile has 126 spare cells, 1,008 in its eight instances, and the top
792. They are not counted in the design's size (section 1), and stand
apart in the hand-off's spare list (Integration notes, section 8.1).

The tile's 62% utilization within one point is judged on the placed tile,
as in release 1.2, and counts the spare gates and ties, which are placed
by then. They take 6 x (1.88082 - 0.36450) = 9.098 um2, 0.35 points of
the 2,569.8 um2 core. The flops join after the clock tree, 2.187 um2 or
0.09 points more. Release 1.2's placed tile held 61.9% (run tile-5).

12.7 Changes from the spares
----------------------------

A change of E2's size needs 98 gates in the north band, 64 non-inverting
gates in front of the count register bits and 34 that form the carry, and
two fan-outs of 32 (section 11.3 and run eco-1). The four counter
groups north0 to north3 hold 48 AO22, 32 NAND2, 32 NOR2, 32 inverters and
16 BUFx2, which serve as given in the following table.

==================================  ============================================  ============================
Need                                Spares                                        Left
==================================  ============================================  ============================
64 non-inverting gates              48 AO22, each an OR with B2 moved to the      32 NAND2, 16 NOR2, 16 INV
                                    high net, and 16 NOR2 each followed by an
                                    INV
34 carry gates                      from the 32 NAND2, 16 NOR2 and 16 INV left    30 of them
Two fan-outs of 32                  8 BUFx2 for each, every buffer driving 4      no BUFx2
                                    register gates
==================================  ============================================  ============================

A gate here is one spare cell. The carry of release 1.3 was built of 34
cells of up to four inputs (OR4, OR3, MAJ and NOR3, run eco-1), and the
spares left in the counter groups have two. The trees over the upper count
bits alone take 55 two-input gates (75 inputs into 20 cells), and with the
low carry chains, the clear decode and the carry enables the same carry
takes about 80 to 95, more than the 48 NAND2 and NOR2 left there. A carry
of that form therefore also draws on north4 and north5, whose 24 AO22,
16 NAND2 and 16 NOR2 bring the two-input cells left in the north band to
104, or it is taken from the counter adders' own carry nets where
synthesis keeps them.

A change of E1's size needs 21 gates in front of D1 register bits and a
detector of 14 gates (run eco-1). The six tile groups hold 36 AO22, which
give the 21 register gates with 15 to spare, and 24 NAND2, 24 NOR2 and
24 inverters for the detector. E1's detector of release 1.3 had cells of
up to four inputs, and from two-input spares it takes about 21 gates and
the inverters that its polarity needs, within the 48 NAND2 and NOR2 and
24 inverters. The detector's output reaches all 21 register gates. An x1
spare that drives 21 gate inputs and 80 um of wire (22.5 fF) has a
transition of about 320 ps at the slow corner, the kit's limit, so that
net is split into branches driven by spare inverters.

12.8 Metal-only trial
---------------------

Before release, a trial shows that the tile's spares serve a change of
E1's size in metal alone. It is made on a scratch copy of the routed
release 1.4 tile and is not released. About 35 spare gates are drawn from
all six groups, for a detector near the input register and gates in front
of 21 D1 register bits, and the detector's output net reaches all of them
across the tile. Only wires and vias change, and every base layer
is kept.

The trial has a sign-off configuration of its own, ``idu_tile_trial``,
which includes the tile's locked limits and adds a ``[frozen]`` table. Its
start is the routed release 1.4 tile, and it keeps the ports, pins, pin
order, outline, clock tree and ``base_layers``, which holds every cell in
its place with the same master, fill included. The sign-off command runs
the frozen check, setup and hold at both corners in both modes against
+10 ps and +5 ps, routing, antennas, DRC and LVS, and the equivalence of
the trial's netlist with its resynthesized patched RTL
(``eco/trial/rtl_prefetch_marker.patch``). The electrical check is run as
well, because the detector net is the trial's longest. The trial's
function differs from every release, so the bench checks are not run on
it. The results are given in the following table (run trial-1).

===================================  ======================================================
Item                                 Result
===================================  ======================================================
Spare gates used, groups             37 from 6 groups
Longest detour                       ``d1_rd[0]``, 61.06 um to region1 and 58.83 um back
Detector net, loads and transition   20 gate inputs over 118.33 um, 408.2 ps (limit 320 ps)
Frozen, with ``base_layers``         pass
cells_added, cells_moved             0, 0
nets_rerouted                        82
Setup, slow corner, func / shift     +13.3 ps / +4,596.5 ps
Hold, fast corner, func / shift      +8.91 ps / +8.91 ps
Routing, antennas                    pass, not applicable (the kit has no antenna rules)
DRC, LVS                             pass, pass
Verdict                              electrical fails on the detector net (21 pins over 320 ps); every other check run passes
===================================  ======================================================

12.9 Results
------------

Release 1.4 was built and signed off by ``make signoff`` (run
release-6), and release 1.2 and the release 1.3 ECO by
``make signoff-1.3``, whose release 1.2 databases came out
byte-identical (DEFs and netlists of both levels, and both ECO DEFs) against those of run release-5. The figures of
release 1.4 beside release 1.3's are given in the following table. The
release 1.3 figures are those of run release-5, and the placed
utilization is release 1.2's (run tile-5). Logic cells are counted by the
sign-off command without buffers and ties, and buffers are counted by name
in the routed DEFs.

====================================  ================  ================
Item                                  Release 1.3       Release 1.4
====================================  ================  ================
Logic cells, tile                     7,125             7,125
Logic cells, top                      31,923            31,790
Spare cells, tile / top               0 / 0             126 / 792
Cell area, tile (um2)                 1,629.2           1,626.9
Cell area, top's own (um2)            6,255.5           6,341.5
Spare cell area, tile / top (um2)     0 / 0             11.3 / 71.4
Power, tile (mW)                      2.924             2.898
Power, top (mW)                       36.584            36.496
Power, top's own (mW)                 13.19             13.31
Tile utilization, placed              61.9%             62.2%
Tile utilization, routed              64.05%            64.0%
Setup / hold, tile (ps)               +17.4 / +8.6      +13.3 / +9.0
Setup / hold, top (ps)                +46.6 / +15.7     +25.7 / +12.9
Setup / hold, flat (ps)               +31.4 / +8.7      +24.3 / +9.0
Global skew, SS / FF (ps)             22.7 / 17.5       29.0 / 24.2
Hold buffers, tile / top              540 / 705         421 / 1,291
Repair buffers, tile / top            448 / 19,735      413 / 19,677
====================================  ================  ================

Two flow settings differ from release 1.2, which is rebuilt with its own
(run spares-1). The tile's last setup repair, on global routes, aims at
+12 ps, the +10 ps margin and 2 ps for extraction, because with no margin
the tile signed off at +9.8 ps. At the top, the leaf buffer that drives
each tile's clock pin alone is taken from BUFx12f to BUFx8 after the tree
is built, 10.7 ps later at the slow corner, because the tree builder had
left the tiles about 15 ps ahead of the top's flops and the global skew
at 36.7 ps.

Setup is read at the slow corner and hold at the fast corner, in ``func``,
from the sign-off command at each level and from the flat timing run.
