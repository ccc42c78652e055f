.. ============================================================================
.. integration.rst
.. Notes for integrating the decoder into the core
.. ============================================================================

#########################
Plecotus-IDU integration
#########################

The decoder is delivered as one hard block, ``idu_top``, which contains
eight instances of the hard decode tile ``idu_tile`` (``u_tile0`` to
``u_tile7``). The integrator places ``idu_top`` in the core and connects
its fetch, rename, APB, clock, reset, test and supply pins. The tile's
views are delivered as well, because the top's netlist, parasitics and
timing views refer to the tile by name and hold none of its contents. The
top's GDS holds the tile as a cell.

1 Views
=======

1.1 Contents
------------

``make handoff`` writes the views of both levels from their final layouts
into ``build/handoff/``, one folder a level, with a SHA256SUMS file. None of
them is kept in the repository. The views of one level are listed in the
following table, with LEVEL standing for ``idu_tile`` or ``idu_top``.

=================== =============== ============================================== ==================
File                Corner or mode  Use                                            Run
=================== =============== ============================================== ==================
LEVEL.gds           none            merged layout with the kit's cells, top cell   ``make handoff``
                                    named LEVEL
LEVEL.lef           none            abstract for floorplanning and routing         ``make handoff``
LEVEL_slow.lib      slow            timing model for setup                         ``make handoff``
LEVEL_typical.lib   typical         timing model for power and typical timing      ``make handoff``
LEVEL_fast.lib      fast            timing model for hold                          ``make handoff``
LEVEL.v             none            netlist without physical-only cells, for       ``make handoff``
                                    simulation and timing
LEVEL_physical.v    none            netlist with taps, fill and decaps and their   ``make handoff``
                                    supply pins, for LVS and power
LEVEL_slow.spef     slow            parasitics of the level's own wires            ``make handoff``
LEVEL_typical.spef  typical         as above                                       ``make handoff``
LEVEL_fast.spef     fast            as above                                       ``make handoff``
LEVEL_func.sdc      func            constraints of the functional mode             ``make handoff``
LEVEL_shift.sdc     shift           constraints of the scan shift mode             ``make handoff``
=================== =============== ============================================== ==================

The slow and fast corners are those of Specification, section 1.2, and
the typical views use the kit's TT corner. The run column names the make
target that writes each view, and the run of the release is entered there
when the block is released. The views and every figure that they give
come from the final run.

1.2 How the views are written
-----------------------------

Each Liberty view is written in a session that loads only its own corner,
from the block's constraints without the input driving cells. A session
with several corners loaded would give the fast view the slow corner's
clock-to-output and hide hold misses at the level above, and a driving
cell on the clock port would be counted into every arc.

The constraints are the committed ones of each mode, read against the
final netlist with the clock tree propagated and written out flat. They
hold the port drivers and loads with which the layout was timed, and their
port delays refer to the mean clock arrival at the port registers
(Interface, section 1).

The kit's extraction rules hold one set of RC figures, so the three SPEF
files of a level hold the same parasitics. The top's SPEF covers the top's
own wires only. For flat timing, read both netlists, link ``idu_top``, read
the top's SPEF and then the tile's SPEF once for each instance with
``read_spef -path u_tileN``. The project's flat timing run
(``make flat-timing``) does this.

In the merged GDS of the top, the tile's own via cells carry the prefix
``idu_tile_``, so that no name is taken twice.

1.3 Checks
----------

``make handoff`` ends with a check of both folders, which fails when a view
is missing, empty or lacks its level's name, when a GDS cell name contains
``$``, or when a GDS top cell is not named after its level. It also fails
when a tile pin lies off M4 and M6 or off the west edge, and when the
tile's abstract or Liberty differs from the file that the top's layout was
built and timed from. The top's synthesis reads the tile's slow view, its
layout stages read the tile abstract at the floorplan and the slow and
fast views at every stage, and its sign-off reads all three corners.

2 Outline and pins
==================

2.1 Outline
-----------

The outlines of both levels are given in Specification, section 1.4, and
the die is derived from the tile outline in Specification, section 8.1. The
tile routes up to M6. The top routes signals up to M7, and M8 and M9 carry
only the supply grid, so the integrator's routing may cross the block on
M8 and above only where it leaves the grid's straps clear.

2.2 Top pins
------------

The top's pins lie on its tracks, on M5 and M7 at the north and south
edges and on M4 and M6 at the west edge. The east edge has no pins. The
pins are grouped by interface as in the following table (Specification,
section 8.3).

=================== ========= ======== ===============================================
Interface           Edge      Layers   Ports
=================== ========= ======== ===============================================
Core clock          north     M7       ``clk``, over the spine centre
Core reset          north     M5, M7   ``rst_n``
Fetch               north     M5, M7   ``fetch_valid``, ``fetch_ready``,
                                       ``fetch_instr``, ``fetch_pc``,
                                       ``fetch_slot_valid``
Test, inputs        north     M5, M7   ``scan_in``, ``scan_en``, ``test_mode``
Rename              south     M5, M7   ``rename_valid``, ``rename_ready``,
                                       ``rename_slot_valid``, ``rename_uop``
Test, outputs       south     M5, M7   ``scan_out``
APB                 west      M4, M6   ``pclk``, ``presetn``, ``apb_*``
=================== ========= ======== ===============================================

2.3 Tile pins
-------------

Every tile pin lies on the west edge, on M4 and M6 tracks. The east column
of the top uses the tile as drawn and the west column mirrors it (MY), so
the pins of every instance face the spine. The groups, from north to
south, are the broadcast, the resolver, the clock, the take loop, the
candidates and the test pins (Specification, section 7.2). The tile's
supply pins are its M6 straps, which the top joins from its M7 straps.

2.4 Fetch and rename timing
---------------------------

The fetch pins drive the tiles' input registers, which form the bundle
input register, through the spine with one AND on each slot valid bit, so
every fetch input must meet its input delay of 470 ps (Interface, section
1.1). A bundle transferred at edge e reaches the rename output register at
edge e + 4 at the earliest, which is its latency when the queues are
empty, and every micro-op of it by edge e + 8 while `rename_ready` is high
in every cycle that its latency counts. The admission behind `fetch_ready`
limits the charged micro-op positions that can first leave from edges
e + 4, e + 3, e + 2 and e + 1 to 40, 48, 56 and 64, and charges an unknown
next bundle 24, so after a transfer `fetch_ready` stays high only while the
predicted backlog is at most 16 (Specification, section 3.3). Bundles of
eight plain instructions are accepted in every cycle while rename is
ready. No internal hold stops the pipeline, so `fetch_ready` falls only on
the admission, a core reset, the reload after it, or a load of the core
copies of the APB registers, even with the values they held; an APB reset
alone lowers it only in the cycle after its reload lands.

3 Supply and bumps
==================

The block has one supply, VDD and VSS. Its supply pins are the M9 straps,
fed from a bump array at a 50 um pitch over the block. Bump (i, j) lies at
(25 + 50i, 25 + 50j) um from the block's south-west corner, VDD where
i + j is even and VSS otherwise, and feeds the M9 straps under its pad. The
number of bumps follows the die (Specification, section 8.5). The static
drop limit is 3% of the supply per rail at 1.25 times the power of the
peak workload, in every tile instance, and its shares between the levels
are given in Specification, section 8.5. ``make top-ir-map`` writes the drop
of each instance.

4 Clocks and resets
===================

4.1 Clocks
----------

The clocks are given in the following table. ``clk`` and ``pclk`` are
asynchronous to each other.

=========== ========= ==================== ===========================================
Clock       Port      Period               Domain
=========== ========= ==================== ===========================================
Core        ``clk``   1.176 ns (func)      decode pipeline, queues, compaction, flow
                      10 ns (shift)        control, and every flop in shift
APB         ``pclk``  10 ns                APB slave and registers, in func only
=========== ========= ==================== ===========================================

The ``clk`` root enters over the spine centre. The top's tree reaches each
tile's ``clk`` pin earlier than the top's own flops by the tile's insertion
delay, and the top's Liberty views hold the block's own insertion delay
from the ``clk`` port. The port budgets of Interface, section 1 count from
the mean clock arrival at the port registers.

4.2 Resets
----------

Both resets are active low, asserted asynchronously and released
synchronously inside the block, and both clocks must run during either
reset. The minimum low times are given in the following table
(Specification, section 5.3.4).

=========== ========== ================= ==================================
Reset       Domain     Minimum low time  Notes
=========== ========== ================= ==================================
``rst_n``   core       40 ns             ``fetch_ready`` stays low until the
                                         core copies of the APB registers
                                         are reloaded
``presetn`` APB        40 ns             lowers ``fetch_ready`` only in the
                                         cycle after its reload lands
=========== ========== ================= ==================================

The time from ``rst_n`` high to ``fetch_ready`` high is given in
Specification, section 5.3.5.

5 Test access
=============

The block has full scan in 32 chains, from ``scan_in[31:0]`` to
``scan_out[31:0]``. Each chain is one of the tiles' four chains followed
by a share of the top's own flops, and the chains are balanced to within
one flop. The chains invert, because the kit's scan flop has only an
inverted output. The four asynchronous-clear stages of the two reset
synchronizers are left out (Specification, section 5.4.2). The test pins
are used as in the following table.

=============== ========================================================
Pin             Use
=============== ========================================================
``test_mode``   static, high in test, where ``clk`` clocks the APB flops
                and both reset synchronizers pass their pins through
``scan_en``     high to shift and low to capture, opens every clock gate
``scan_in``     chain inputs, sampled on ``clk``
``scan_out``    chain outputs, each from a flop of the core clock
=============== ========================================================

In the ``shift`` mode ``clk`` runs at 10 ns. During capture both domains
capture on ``clk`` (Specification, section 5.4.1).

6 Known limitations
===================

The items below concern the integrator. Each stands in the project's
pending list with its figure, and the README gives the sign-off verdicts
and what was run.

* Fetch must hold an offered bundle, with `fetch_valid`, unchanged until it
  is accepted (Interface, section 1.1).
* The block is about 42% of the requirements' cell estimate (89,005 cells
  in release 1.6 against 210,000), with nothing padded (Specification,
  section 1).
* Releases 1.2 to 1.6 miss three aims of release 1.2, the top's repair
  buffers, cell area and power (Specification, section 1.5). Over the
  sustained part of the peak workload the release 1.6 top draws 14.38 mW
  of its own, each tile 3.007 mW, and the block 38.43 mW in all (run
  release-8).
* The fetch inputs carried 858 hold buffers at the top in release 1.0,
  because their earliest change is the mean clock arrival (Specification,
  section 8). They now drive the tile input registers, and the top's nets
  own the hold fix of the broadcast (Specification, section 6). The
  revision 3 layout needs 116 hold buffers on the fetch inputs (run top-5).

The views have limits of their own. The Liberty views leave out path
exceptions given with ``-through`` or ``-to``, so they can be tighter than
the block's own timing. The three SPEF files of a level are one extraction
(section 1.2).

7 Release 1.3
=============

Release 1.3 is a functional ECO on the routed layouts of release 1.2
(Specification, section 11). It is delivered as the same two hard blocks
with the same views, written again from the ECO databases.

7.1 Changes seen by software and the core
-----------------------------------------

The changes that software and the units around the decoder see are given
in the following table.

=============================== ================================ ==============================================
Item                            Release 1.2                      Release 1.3
=============================== ================================ ==============================================
ID (APB offset 0x000)           0x49445501, REV 0x01             0x49445502, REV 0x02
FUSED_PAIRS and CRACKED         count modulo 2\ :sup:`32`        saturate at 0xFFFFFFFF until a clear or a core
                                                                 reset
Prefetch of type 11             LOAD micro-op of kind PRFM,      SYSTEM micro-op of opcode HINT that names no
(instr[4:3])                    sent to the load unit            register, so the load unit never sees it
Prefetch of type 00, 01 or 10   LOAD micro-op of kind PRFM       unchanged
=============================== ================================ ==============================================

Software tells the releases apart by ID.REV. In release 1.3 a counter that
reads 0xFFFFFFFF has counted at least that many events since its last
clear, and a write to the counter clears it as before (Interface, section
3.3.5). The decoder's ports, its timing budgets, the micro-op format and
every other register are unchanged.

The HINT of a prefetch carries the prefetch's immediate, not a hint
number. In releases 1.3 and 1.4 no other field of the micro-op tells it
from a HINT instruction. An execution unit that decodes a HINT from the
whole of imm[63:0] finds the imm of a HINT instruction only in a literal
prefetch whose address lies from 0x1900 to 0x197C, and of those only the
address 0x1904 reads as an Armv8.0 hint other than NOP (SEV). A unit that
reads only CRm and op2 (imm[6:0]) would execute some prefetches of type 11
as YIELD, WFE, WFI, SEV or SEVL. Release 1.5 resolves this with a marker
in rm (section 9.1 and Interface, section 2.10).

7.2 Views, pins and outline
---------------------------

The tile's release 1.3 LEF holds the outline, pins and obstructions of
release 1.2, and ``make signoff`` fails if it does not, so the top's
routing over and beside the tiles stays legal. The top keeps its pins,
outline, supply pins and bumps (sections 2 and 3). No flop is added at
either level, so the scan chains, their order and their balance stay as
in section 5. The GDS, Liberty, netlists and SPEF of both levels change
with the ECO's cells and must be taken from release 1.3 as a set, because
the top's views refer to the tile's by name (section 1).

7.3 Spare cells for the next full build
---------------------------------------

This plan is superseded by the spare cells of release 1.4, which section 8
and Specification, section 12 describe.

Release 1.2 has no spare cells, so every gate of release 1.3 is a new cell
on all layers, and release 1.3 adds no spare cells. The next full build is
planned to carry spare cells, so that a later change of similar size can
be made in metal alone. The cells are taken from the kit's RVT library,
whose LEF sizes give the areas below (width times the 0.27 um row height).

============ ============ ==============
Cell         Width (um)   Area (um2)
============ ============ ==============
NAND2xp5     0.216        0.05832
NOR2xp33     0.216        0.05832
INVx1        0.162        0.04374
AO22x1       0.486        0.13122
BUFx2        0.270        0.07290
SDFHx1       1.350        0.36450
TIEHIx1      0.162        0.04374
TIELOx1      0.162        0.04374
============ ============ ==============

The cells are placed in groups. A tile group holds 4 NAND2xp5, 4 NOR2xp33,
4 INVx1, 6 AO22x1, one SDFHx1 and one each of TIEHIx1 and TIELOx1, 21
cells. A top group holds 8 NAND2xp5, 8 NOR2xp33, 8 INVx1, 12 AO22x1,
4 BUFx2, two SDFHx1 and one each of TIEHIx1 and TIELOx1, 44 cells. The
AO22 serves as the gate in front of a register input, because with inputs
tied high or low it makes the AND or the OR of two signals, which clears
or sets a register bit. The placement of the
groups is given in the following table.

========== ======= ===================================================================
Level      Groups  Placement
========== ======= ===================================================================
Tile       6       one at the centre of each of six regions of about 21 by 21 um
                   (two columns by three rows of the core)
Top        8       along the north band, one every 19.6 um (156.6 um of core width
                   divided by 8), from the APB block at the west end to the east end
========== ======= ===================================================================

The spine and the south band hold the select network and the rename output
register and get no spare cells in this plan. A change there still needs an
all-layer ECO.

The area of the spare cells is worked out in the following table.

============================================ =============================================== ==============
Item                                         Arithmetic                                      Area (um2)
============================================ =============================================== ==============
Tile group                                   4 x 0.05832 + 4 x 0.05832 + 4 x 0.04374         1.88082
                                             + 6 x 0.13122 + 0.36450 + 2 x 0.04374
Tile, 126 cells                              6 x 1.88082                                     11.285
Top group                                    8 x 0.05832 + 8 x 0.05832 + 8 x 0.04374         3.96576
                                             + 12 x 0.13122 + 4 x 0.07290 + 2 x 0.36450
                                             + 2 x 0.04374
Top north band, 352 cells                    8 x 3.96576                                     31.726
Whole block                                  8 x 11.285 + 31.726                             122.01
============================================ =============================================== ==============

Against the cell area of release 1.2 in sign-off, the tile's spare cells
are 11.285 / 1,625.8 = 0.69% of the tile (run tile-5), and the top's are
31.726 / 6,245.8 = 0.51% of the top's own cells (run top-6). The whole
block carries 122.01 / 19,252.2 = 0.63% more cell area (8 x 1,625.8 +
6,245.8 = 19,252.2 um2). In the tile's core of 2,569.8 um2 the spare cells
take 0.44 points of utilization, so release 1.2's placed 61.9% would
become about 62.3%, still within one point of 62%.

The set in a tile covers a change of E1's size, whose 21 register gates
would take 21 of the tile's 36 AO22 cells and whose detector of 14 gates
would come from its 72 NAND2, NOR2 and inverters. The north band's 96
AO22 cells and 32 buffers cover E2 and E3 (66 register gates and two
fan-outs of 32), and its 192 NAND2, NOR2 and inverters the 34 gates of
E2's carry, although the two counters would draw on the groups nearest to
them, and the wires to the farther groups are long.

Every input of a spare cell, the flop's clock, scan enable and scan input
included, is tied low through the group's TIELOx1, so no input floats and
the cells stay static. The flows keep the spare cells and their tie cells
by name through synthesis, repair and the removal of cells without a load,
and the floorplan places and fixes each group before global placement, so
that the logic is placed around it. The spare flops are on no scan chain
and are listed with the scan exclusions of Specification, section 5.4.2.
A spare flop that is put to use needs a connection to a leaf of its
clock's tree and a place in the shortest chain.

8 Release 1.4
=============

Release 1.4 is a full build of both levels with the function of release
1.3 and spare cells in both floorplans (Specification, section 12). It is
delivered as the same two hard blocks with the same views, which
``make handoff`` wrote into ``build/handoff/`` at the commit of release
1.4. The views of releases 1.3 and 1.2 are written by ``make handoff-1.3``
and ``make handoff-1.2`` at the commit of release 1.5 (section 10).

8.1 Changes seen by the integrator
----------------------------------

Nothing changes at the pins. The outline, pins, supply pins, bumps,
clocks, resets, test pins and port budgets are those of releases 1.2 and
1.3 (sections 2 to 5), and software sees the registers of release 1.3,
ID.REV 0x02 included (section 7.1). Both levels are new layouts, so every
view of section 1.1 is new. The views of release 1.4 replace those of
release 1.3 as one set, because the top's views refer to the tile's by
name, and a tile view of one release must not be used with a top view of
another.

The netlists hold the spare cells and their tie cells. Every input of a
spare is tied and its output has no net, so the spares take no part in
simulation or timing and add only their leakage to the power. The spare
flops are on no scan chain (Specification, section 12.3), so the chains
and their balance are as in section 5.

The hand-off adds ``spares.tsv``, the list of the spare instances of both
levels, one row each, with the instance's level, group, master and
location (its origin on its level, in micrometres, and its orientation).
The tile's spares are listed once, on the tile, and their place in each
tile instance follows from that instance's origin and orientation in the
top (section 2.3).

8.2 Metal-only changes
----------------------

A metal-only change rewires spare cells that already stand in the base
layers. Every cell keeps its master and place, the spares and the fill
included, and the clock tree, pins and outline stay as they are. Only
wires and vias change. A spare gate's inputs are moved from its group's
tie nets to the signals of the change, and its output is connected where
the change needs it. The groups serve the logic given in the following
table.

=======  ====================  ======================================================
Level    Groups                Logic served
=======  ====================  ======================================================
Tile     region0 to region5    the logic of each sixth of the core (two columns by
                               three rows), region4 also the input register beside
                               the broadcast pins
Top      north0 to north3      the FUSED_PAIRS and CRACKED counters
Top      north4                the APB block and its read data register
Top      north5                the first stage of the fetch broadcast
Top      spine0 to spine7      the flow control and the select strips of each tile
                               row and side
Top      south0 to south3      the rename output register
=======  ====================  ======================================================

A spare gate in front of a register adds its own delay and a detour to
its group and back, so a register can take one only within the distance
bound of its slack (Specification, section 12.4). Specification, section
12.5 states which classes of registers can take a metal-only change in
release 1.4. The D1 fields that a change of E1's size writes, the counters
and the APB read data can. The D1 registers as a whole (whose worst is
``d1_pc``), the flow control and the rename output register cannot. Paths
whose slack is below the bound's
gate delay and margin take no spare gate at any distance, among them the
tile's take loop and D2 immediate paths. A change on such a path, in a
class that cannot take a metal-only change, or larger than the groups
near it hold, needs an all-layer ECO like release 1.3's (section 7).

The counter groups hold a change of E2's size counted in spare gates, and
a tile's six groups one of E1's size (Specification, section 12.7). A
carry built as E2's was in release 1.3 needs more two-input gates than
the counter groups hold, and draws on north4 and north5 as well.

A spare flop that is put to use needs its clock pin joined to a leaf net
of its clock's tree, which adds a load to that leaf, and its scan pins
joined into the shortest chain, which keeps the chains within one flop of
each other.

A level changed in metal is signed off with a configuration whose
``[frozen]`` table keeps ``base_layers``, as the trial of Specification,
section 12.8 was, and its views are written again and replace the
earlier ones as a set. The tile's abstract keeps its pins and outline.

9 Release 1.5
=============

Release 1.5 is a metal-only change on the routed layouts of release 1.4
(Specification, section 13). Spare cells of release 1.4 are rewired, and
every cell keeps its master and place, so only wires and vias change. It
is delivered as the same two hard blocks with the same views, written
again from the release 1.5 layouts.

9.1 Changes seen by software and the core
-----------------------------------------

The changes that software and the units around the decoder see are given
in the following table.

=============================== ================================ ==============================================
Item                            Release 1.4                      Release 1.5
=============================== ================================ ==============================================
ID (APB offset 0x000)           0x49445502, REV 0x02             0x49445503, REV 0x03
Prefetch of type 11             SYSTEM micro-op of opcode HINT   the same micro-op with rm = 0b111111
(instr[4:3])                    with rd, rn, rm and ra 0b011111
=============================== ================================ ==============================================

Software tells release 1.5 from release 1.4 by ID.REV. An execution unit
that takes micro-ops of class SYSTEM and opcode HINT reads rm[5], bit 25
of the micro-op. When it is 1, the micro-op is a prefetch of type 11,
whose imm is not a hint number, and the unit ignores it or executes it
as a no-operation. When it is 0, the micro-op is a HINT instruction, with
CRm and op2 in imm[6:0]. Every HINT instruction holds rm = 0b011111, and
every prefetch of type 11 carries the marker whatever its form and
registers (Interface, section 2.10). The marker names no register, so
rename must not take it as a read of SIMD register 31.

9.2 Views, pins and outline
---------------------------

Nothing changes at the pins. The outline, pins, supply pins, bumps,
clocks, resets, test pins and port budgets are those of release 1.4
(section 8.1), and no flop is added, so the scan chains and their
balance stay as in section 5. The tile's LEF holds release 1.4's outline,
pins and obstructions, and ``make metal-check-lef`` fails if it does not,
so the tile's abstract is the same and the top's routing over and beside
the tiles stays legal. The tile's Liberty views change in timing only.
The GDS, netlists and SPEF of both levels hold the new wiring. The views
of release 1.5 replace those of release 1.4 as one set, because the top's
views refer to the tile's by name.

9.3 Spare cells left
--------------------

Release 1.5 uses 16 of the tile's 126 spare cells, 14 gates of region4
and 2 NOR2 of region5, and one AO22 of the top's north4 (Specification,
section 13.3). The hand-off's ``spares.tsv`` lists only the spares that
are left, 110 of the tile and 791 of the top, with a note of how many
each level used. Every spare left keeps its ties, its unloaded output and
its place, which the spare-cell check holds. region4, the group beside
the tile's input register, keeps 3 INV and 1 AO22 of its 18 gates, so a
later change there draws mostly on region5 and the groups farther away.
A later metal-only change takes a register gate only within the bound of
Specification, section 13.3, which counts the old driver's drive of the
detour.

10 Release 1.6
==============

Release 1.6 mends three faults of release 1.5 at the top (Specification,
section 14). The tile is release 1.5's, and the top is a new layout of the
same outline, pins, bumps and grid. It is delivered as the same two hard
blocks with the same views, written by ``make handoff``. The views of
release 1.5 are written by ``make handoff`` at its commit, 9665005, and
those of release 1.4 by ``make handoff-1.4``.

10.1 Changes seen by software and the core
------------------------------------------

=============================== ================================ ==============================================
Item                            Release 1.5                      Release 1.6
=============================== ================================ ==============================================
STATUS during a core reset      the first read after the APB     0x1 in every read while CORE_RESET reads 1
                                side sees the reset can return
                                0x3 when a configuration
                                request was just raised
`rename_valid` and              fall at the first `clk` edge     fall with `rst_n`, so rename takes nothing at
`rename_slot_valid` at a core   after `rst_n` falls, so rename   the first edge of the reset
reset                           can take the slots at that edge
Rows with a compare or test     charged as if unfused on the     charged as fused wherever the pair lies, so
and branch pair in slots        fetch pins, so rows of ten       rows of eight or more micro-ops leave at
2k + 1 and 2k + 2, or with      micro-ops leave at 7.50 per      eight per cycle
TST immediate                   cycle
=============================== ================================ ==============================================

ID still reads 0x49445503, so software cannot tell release 1.6 from
release 1.5 by ID. A core that relied on rename taking the slots at the
first edge of a core reset must not: those micro-ops are lost with the
reset, as every micro-op still inside the block is.

10.2 Views, pins and outline
----------------------------

Nothing changes at the pins. The outline, pins, supply pins, bumps,
clocks, resets, test pins and port budgets are those of release 1.4
(section 8.1), and the scan chains keep their ports and balance (section
5). The tile's views are release 1.5's. The top's views are new, and those
of release 1.6 replace those of release 1.5 as one set. `rename_valid` and
`rename_slot_valid` now leave their flops through an AND with the core
reset, as `fetch_ready` does, within the same output budget.

10.3 Spare cells left
---------------------

The tile keeps release 1.5's allocation: 110 of its 126 spare cells are
left (section 9.3). The top's 792 spare cells are all unused, in the 18
groups of release 1.4. The hand-off's ``spares.tsv`` lists both.
