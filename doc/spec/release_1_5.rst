.. ============================================================================
.. release_1_5.rst
.. Specification section 13, release 1.5 metal-only ECO
.. ============================================================================

13 Release 1.5
==============

Release 1.5 makes two functional changes, E4 in the tile and E5 at the
top, in metal alone on the routed release 1.4 tile and top. The changes
are built from the spare cells of release 1.4 (section 12), whose inputs
are moved from their tie nets to the logic and whose outputs are given
nets of their own. No cell is added, removed, moved or resized, fill is
unchanged, and every base layer is kept. Only wires and vias change.

The release 1.4 sources, flow scripts, constraints and sign-off
configurations stay as they are, so make still rebuilds the release 1.4
databases byte-identical from the checkout. The changes to the RTL, the
model, the testbench and the unit tests are patches in ``eco/metal/``, and
``make metal-src`` applies them in name order to a copy of the release 1.4
sources in ``build/metal/src``. They stand apart from the release 1.3
patches, because release 1.2's sources are made by taking every patch of
``eco/`` itself out of the sources (section 12.1), and a patch that
changes 0x49445502 to 0x49445503 cannot be taken out of sources that hold
0x49445502 (the plan review, DR-36). The resynthesized patched RTL
(``make metal-synth``) is the reference of both release 1.5 netlists.

Both stages start from the routed release 1.4 databases, which must
therefore be exactly those released. ``make release-1.4-check`` compares
the routed DEFs, the routed netlists and the synthesized netlists of both
levels with a committed list of their SHA-256 checksums
(``flow/release_1_4.sha256``) and fails on any difference. The list is
written by ``make release-1.4-checksums``, which refuses a build that make
does not hold up to date. GDS files carry their date and are left out.

The changes are given in the following table.

======  =====  ================================  ================================  ================================
Change  Level  Release 1.4                       Release 1.5                       Reason
======  =====  ================================  ================================  ================================
E4      tile   the HINT micro-op of a prefetch   rm = 0b111111 in that micro-op    an execution unit can tell the
               of type 11 holds rm = 0b011111,   (Interface, section 2.10)         prefetch hint from a HINT
               as every HINT instruction does                                      instruction
E5      top    ID reads 0x49445502 (REV 0x02)    ID reads 0x49445503 (REV 0x03)    software tells the metal
                                                 (Interface, section 3.3.1)        revision from release 1.4
======  =====  ================================  ================================  ================================

Neither change adds a flop or touches a clock net, so the scan chains,
their balance and the clock tree stay as in release 1.4. The builds are
started by the make targets in the following table.

====================  ==========================================================================
Target                Work
====================  ==========================================================================
``make signoff``      release 1.4 at both levels, held to its checksum list, the metal-only
                      stages of both levels, the clock tree script on their own extraction,
                      sign-off with ``signoff/idu_tile_metal.toml`` and
                      ``signoff/idu_top_metal.toml``, and the project's own checks on the
                      release 1.5 design
``make signoff-1.4``  sign-off of release 1.4 with its own configurations and checks (section
                      12.9)
``make signoff-1.3``  release 1.2 and the release 1.3 ECO, as in section 12.1
====================  ==========================================================================

``make signoff-1.4`` is run after ``make signoff`` and never beside it,
because two sign-offs at once ran out of memory in run release-6.

13.1 E4 function
----------------

From release 1.3 on, a prefetch whose type field Rt[4:3] (instr[4:3]) is
11 gives one SYSTEM micro-op of opcode HINT (section 11.1). In releases
1.3 and 1.4 every register field of that micro-op holds 0b011111, the
value of an unused field (Interface, section 2.5), so it differs from a
HINT instruction only in its imm, which is not a hint number (section
11.2). In release 1.5 its rm field holds 0b111111. Every HINT instruction
holds rm = 0b011111, so bit 5 of rm tells the two apart within class
SYSTEM and opcode HINT. The other fields and the imm are those of release
1.4. The classifier's rm is changed in one line
(``eco/metal/rtl_e4_prefetch_marker.patch``), with PREFETCH_MARK =
6'b111111::

    assign rm = undefined ? UNUSED : prefetch_hint ? PREFETCH_MARK : group_rm;

The marker is a value of a register field that D1 forms, so that one
spare gate in front of a D1 register makes it. rd is the field that is
written (Interface, section 2.5) and is left as it is. The immediate is
never changed, because D2 forms it and its paths hold the worst setup
paths of the tile and of the flat design (sections 11.2 and 12.5). For a
literal prefetch a spare AO22 (48.7 ps, section 12.4) would stand behind
the PC-relative adder, where release 1.3's gate on imm[63:16] was already
found to leave about +2 ps (the plan review, DR-29 and DR-37).

Of rn and rm, rm is taken. rn is read by more than the micro-op. Its bits
4:0 are the base of the base update that D1 forms for a cracked writeback
form, and D2 registers them (``d2_base``) as the base that the queue keeps
with each entry and sends to the top with each candidate (``cand0_base``
and ``cand1_base``). rm goes into the micro-op fields alone. The value
0b111111 differs from 0b011111 in bit 5 only, so the marker sets one
register bit, ``d1_rm[5]``. Of the rm register bits it has the most setup
slack at release 1.4, 276.7 ps against 158.7 to 227.8 ps for ``d1_rm[0]``
to ``d1_rm[4]`` (the flow's timing on release 1.4's own parasitics, run
metal-1), and it stands 2.32 um from the region4 AO22 that
the stage takes for it.

The marker is set by a detector that decodes exactly release 1.3's
``prefetch_hint`` from the outputs of the instruction register. It reads
instr[31:21], instr[14], instr[11:10] and instr[4:3], and of the register
fields only Rt[4:3]. Every prefetch of type 11 therefore carries the
marker whatever its Rt[2:0], its Rn (SP included) and its Rm, in each
form: the unsigned offset, the unscaled offset (PRFUM), the register
offset with each option, and the literal. A HINT instruction never
carries it. An unallocated encoding keeps rm = 0b011111, because the
UNDEF micro-op takes precedence, and prefetches of types 00, 01 and 10
keep their LOAD micro-ops of kind PRFM.

E4 changes no fusion or crack decision. A HINT is never fused or cracked
(Interface, section 2.10). The tile's pair detector reads the instruction
words of its own and the next slot, and the micro-op count and crack bit
come from the classifier's crack classes. The top's predecode reads the
instructions on the fetch pins, and its fusion resolver reads only each
tile's pair candidate, micro-op count and crack bit. No rm of a micro-op
enters any of them, so the micro-op counts, the cracks, the pair
candidates and the tile ports are as in release 1.4.

13.2 E5 function
----------------

ID reads 0x49445503, with REV 0x03 (Interface, section 3.3.1). REV goes
from 0x02 to 0x03, so the one bit that changes is bit 0 of
``apb_prdata``, which is now 1 when ID is read.

The read data register is cleared in an APB reset, which synthesis builds
as a gating of each of its D inputs with the reset (the APB reset
gating). The read of ID is formed from ``access_start``, which has no
reset term and is high during an APB reset whenever ``apb_psel`` is high.
The new read term is therefore taken after the gating. In the release 1.4
netlist the ID bits 8, 10, 12 and 14 are each formed by an AO32 whose
inputs carry the APB reset gating, the counter read and the read of ID.
The stage finds the reset gating net and the read of ID from these four
gates, stops unless all four share them, and joins both nets on one AO22
of north4, whose output ORs the term into the old D net of
``apb_prdata[0]``.

13.3 Spare allocation
---------------------

The stage takes each spare by group and kind, lowest free index first.
The tile's allocation is given in the following table (run metal-1).

==========================  =======  =====  ==========  ==============================================
Cell                        Group    Kind   Use         Inputs
==========================  =======  =====  ==========  ==============================================
``spare_region4_nor2_0``    region4  nor2   upper       instr[31], instr[30]
``spare_region4_nor2_1``    region4  nor2   middle      instr[28], instr[27]
``spare_region4_nor2_2``    region4  nor2   type        instr[4], instr[3]
``spare_region4_ao22_0``    region4  ao22   scalar      instr[26], instr[25], with B1 and B2 low
``spare_region4_nand2_0``   region4  nand2  fixed_n     upper, middle
``spare_region4_nand2_1``   region4  nand2  typed_n     type, scalar
``spare_region5_nor2_0``    region5  nor2   prefetch    fixed_n, typed_n
``spare_region4_nor2_3``    region4  nor2   extended    instr[21], instr[14]
``spare_region4_inv_0``     region4  inv    bit11       instr[11]
``spare_region4_ao22_1``    region4  ao22   offset      instr[21], instr[11], extended, bit11
``spare_region4_nand2_2``   region4  nand2  offset_n    instr[10], offset
``spare_region4_nand2_3``   region4  nand2  form        instr[24], offset_n
``spare_region5_nor2_1``    region5  nor2   opc         instr[29], instr[23]
``spare_region4_ao22_2``    region4  ao22   single      instr[22], form, with B1 and B2 low
``spare_region4_ao22_3``    region4  ao22   memory      opc, single, instr[29], instr[24]
``spare_region4_ao22_4``    region4  ao22   rm5_marker  A1 prefetch, A2 memory, B1 the old D net of
                                                        ``d1_rm[5]``, B2 the high tie
==========================  =======  =====  ==========  ==============================================

The instruction bits are read from the register's inverted outputs (QN),
because the kit's scan flop has no other. The detector is that of the
trial (section 12.8), built of two-input cells, where an AO22 with B1 and
B2 on the low tie is an AND2, with one difference. Its last AND is shared
with the register's gate. The AO22 in front of ``d1_rm[5]`` takes the
detector's two halves on A1 and A2, the old D net on B1 and the high tie
on B2, so it ORs the decoded prefetch into the register's old value. The
tile thus uses 16 gates, 14 of region4 (4 NOR2, 4 NAND2, 1 INV and 5
AO22) and 2 NOR2 of region5. region4 stands nearest the instruction
register and ``d1_rm[5]``, and holds only four NOR2.

The top's allocation is given in the following table.

========================  =======  =====  =======  ==============================================
Cell                      Group    Kind   Use      Inputs
========================  =======  =====  =======  ==============================================
``spare_north4_ao22_0``   north4   ao22   id_rev0  A1 the APB reset gating, A2 the read of ID, B1
                                                   the old D net of ``apb_prdata[0]``, B2 the
                                                   high tie
========================  =======  =====  =======  ==============================================

A spare gate in front of a register adds its own delay and a detour, from
the register's old driver to the group and back. The old driver also
drives the first half of the detour, which slows it. The bound of section
12.4 left that out, and run trial-1 showed it to matter. ``d1_rm[3]`` had
168.8 ps of slack, so a bound of about 25 um, and took an AO22 of region1
25 um away. Its old driver (a NAND2x1 at 13.7 fF) slowed the AO22 to
109.5 ps against the 48.7 ps assumed, and the register kept +4.2 ps.
``d1_rd[0]`` took an AO22 61 um away, beyond the 40 um over which w was
derived, because nearer AO22 cells were used up, and kept at most +8.3 ps
after its detector net was split.

Release 1.5 therefore counts the old driver and applies the bound to each
register gate. With S the register's setup slack at release 1.4,
t\ :sub:`gate` = 50.1 ps and w = 2.15 ps/um as in section 12.4, and
t\ :sub:`drive` the delay that the detour adds to the old driver, the
bound is::

    d = (S - 12 - t_gate - t_drive) / (2 w), for d up to 40 um

t\ :sub:`drive` is measured in the stage, as the change in the latest
arrival at the spare gate's input from the old driver, with placement
parasitics before and after the edit. The 12 ps are the +10 ps margin and
2 ps for extraction, as in the tile's last setup repair (section 12.9). A
gate is taken only within the bound of its register, and the estimate,
release 1.4's slack plus the change in the register's slack with
placement parasitics, must be at least +12 ps. An allocation is kept
only when the stage's own extraction, after any split of a net, gives
every patched register at least +12 ps of setup at both corners. The
stage stops otherwise.

By this rule trial-1's two cases fail. ``d1_rm[3]`` has a bound of
(168.8 - 12 - 50.1) / 4.30 = 24.8 um before its driver is counted, so
the group 25 um away is out of it, and ``d1_rd[0]`` lies beyond the
40 um limit. The patched registers of release 1.5 and their figures are
given in the following table (run metal-1), with ``apb_prdata[0]`` of
``u_config.u_apb``. Slack is setup at the slow corner.

=================  =================  ========  ===============  =====  ========  =========
Register           Release 1.4 slack  Distance  Driver's added   Bound  Estimate  Extracted
                   (ps)               (um)      delay (ps)       (um)   (ps)      (ps)
=================  =================  ========  ===============  =====  ========  =========
``d1_rm[5]``       276.7              2.32      28.2             40.0   215.3     205.6
``apb_prdata[0]``  950.1              12.85     15.5             40.0   871.4     880.8
=================  =================  ========  ===============  =====  ========  =========

Both gates lie far inside the rule. Before the 40 um limit the bounds are
(276.7 - 12 - 50.1 - 28.2) / 4.30 = 43.3 um and (950.1 - 12 - 50.1 -
15.5) / 4.30 = 202.9 um, against 2.32 and 12.85 um, and the extracted
slack stands 193.6 ps and 868.8 ps above +12 ps. At the fast corner the
two registers keep +672.4 ps and +1,037.5 ps of setup, and +68.6 ps and
+76.1 ps of hold.

13.4 Metal-only stage
---------------------

The stage of each level runs the steps below on a copy of its routed
release 1.4 database. The tile's stage runs first, and the top's stage
reads the release 1.5 tile's LEF and Liberty views. The top's stage
touches only the APB read path.

==========  ================================================================================
Step        Work
==========  ================================================================================
Edit        on a copy of the release 1.4 database with its own parasitics: the spares of
            section 13.3 are connected, each patched register is held to its bound and
            estimate, the changed nets lose their wires, and the patched DEF is written
            with the list of changed nets. The session stops if an instance was added,
            removed, moved or resized, compared by master, place, orientation and status,
            fill included
Route       a session of its own, started from the patched DEF. Every net that was not
            changed, the clock nets included, is made special wiring with its own shapes,
            so the router cannot move it, and global and detailed routing route the
            changed nets alone. The step fails if a changed net is left without wiring or
            the route ends with violations
Splice      the new wiring of the changed nets is copied into the patched DEF. The step
            fails unless every cell, pin, blockage and special net, every statement
            outside the nets, every via of release 1.4 and every net that was not changed
            stand byte for byte as in release 1.4, and no clock net is among the changed
            nets
Finish      database, netlist and extraction, then timing at both corners. The step
            fails below +12 ps of setup on a patched register, below +10 ps of setup or
            +5 ps of hold anywhere at either corner, or above 320 ps of transition on a
            changed net
Views       Liberty at three corners, one corner a session, LEF and GDS, written as for
            release 1.4 (Integration notes, section 1.2)
LEF check   the tile's release 1.5 LEF must hold release 1.4's outline, pins and
            obstructions (``make metal-check-lef``)
Clock tree  the clock tree script on the stages' own extraction, before sign-off
            (``make metal-clock-tree-stage``)
==========  ================================================================================

The clock nets are held because release 1.4's global skew stands 1.0 ps
(SS) and 0.8 ps (FF) inside its limits, the router moved a net that it was
not given in run trial-1, and a metal-only change can resize no clock
buffer to rebalance the tree (the plan review, DR-38). The clock tree
script runs on the stage's own extraction for the same reason.

A spare x1 gate that drives a net beyond its transition limit would need
that net split into a tree of spare gates, each driving a cluster of loads
near it (run trial-1 measured 408.2 ps on one INVx1 with 20 loads). The
finish step reports the transition of every changed net and stops above
the limit. No net of release 1.5 needed a split. The worst is 189.8 ps in
the tile, on the output of instr[29], which gains two detector loads, and
63.1 ps at the top.

The nets of each stage are counted in the following table (run metal-1).
A rerouted net keeps its name and gains or loses pins. In the tile these
are the 16 instruction register outputs that the detector reads, the old
D net of ``d1_rm[5]`` and three tie nets. At the top they are the APB
reset gating, the read of ID, the old D net of ``apb_prdata[0]`` and the
two tie nets of north4.

=============================================  ==============  ==============
Figure                                         Tile            Top
=============================================  ==============  ==============
Spare gates used                               16              1
New nets                                       16              1
Rerouted nets                                  20              5
Nets held byte for byte                        8,900           57,053
Clock nets among them                          86              169
Router violations, first pass and last         1 and 0         4 and 0
Worst transition on a changed net (ps)         189.8           63.1
=============================================  ==============  ==============

The stage's own timing, on release 1.4's parasitics before the edit and
on the stage's extraction after it, is given in the following table (run
metal-1). It is the flow's timing, not sign-off's.

===========================  ==============  ==============  ==============  ==============
Figure (ps)                  Tile, 1.4       Tile, 1.5       Top, 1.4        Top, 1.5
===========================  ==============  ==============  ==============  ==============
Setup, slow corner           +11.2           +11.3           +18.7           +18.5
Hold, slow corner            +11.6           +11.1           +30.2           +30.2
Setup, fast corner           +72.3           +72.3           +299.3          +299.2
Hold, fast corner            +9.4            +9.4            +13.2           +13.2
===========================  ==============  ==============  ==============  ==============

The tile's abstract keeps release 1.4's outline, pins and obstructions,
and ``make metal-check-lef`` passes on its 628 pins and 12 obstruction
shapes (run metal-1), so the top's routing over and beside the tiles
stays legal. The tile's Liberty views change in timing only, and its GDS,
netlist and SPEF hold the new wiring.

13.5 Sign-off
-------------

Each level of release 1.5 has a sign-off configuration of its own,
``signoff/idu_tile_metal.toml`` and ``signoff/idu_top_metal.toml``. Each
includes the level's locked limits unchanged, names the release 1.5
layout and the resynthesized patched RTL, and adds a ``[frozen]`` table
whose start is the routed release 1.4 DEF and which keeps the ports,
pins, pin order, outline, clock tree and ``base_layers``. The top's
``layers`` holds M8, V8 and M9, which carry only the grid. The tile lists
no layers. Its grid shares M1, M2, M5 and M6 with its signals, and a new
via on a spare's pin is a new M1 shape, so a held layer would fail on
every new connection (the plan review, DR-35). The masks that changed are
listed by the GDS comparison of section 13.6 instead.

The goals of both configurations are cells added, removed, resized and
moved of 0 each. Both levels must give SIGNOFF PASS with the release
bars. Setup and hold must keep at least +10 ps and +5 ps at both corners
and in both modes, at each level and flat, slew and capacitance must
stay within their limits at every pin, the global skew within 30 ps (SS)
and 25 ps (FF), and the per-instance drop at most 3% at 1.25 times peak.

Each release 1.5 netlist is proved equal to the resynthesized patched RTL
by the sign-off command's equivalence check. So that the proof is seen to
catch the change, a scratch copy of each configuration with release 1.4's
own synthesized netlist as the reference must fail, on ``d1_rm[5]`` in
the tile and ``apb_prdata[0]`` at the top. The bench, coverage, mutants
and gate simulation run on the release 1.5 function, from the patched
model and testbench. The bench forms the rm of every prefetch and HINT
micro-op again from the interface's field tables, apart from the model,
and sends type-11 prefetches of every form in every slot with every Rn
and Rm. Release 1.4's fault that planted ID 0x49445503 as a wrong value
now plants 0x49445507. New faults plant the marker missing on the literal
form, the marker on prefetches of type 10 and on HINT instructions, and
the release 1.4 ID. The spare-cell check of each level (``make
metal-tile-check-spares`` and ``make metal-top-check-spares``) reads the
stage's allocation and release 1.4's routed DEF. It lists the used spares
by name and change, and checks that every spare left keeps its ties, its
unloaded output and its place.

The results of release 1.5 beside release 1.4's are given in the
following table. The release 1.4 figures are those of run release-6, and
the release 1.5 figures those of run release-7.

====================================  ===================  ===================================
Item                                  Release 1.4          Release 1.5
====================================  ===================  ===================================
Sign-off, tile                        SIGNOFF PASS         SIGNOFF PASS (30 passed)
Sign-off, top                         SIGNOFF PASS         SIGNOFF PASS (32 passed)
Frozen check, tile / top              not applicable       pass /
                                                           pass
Cell goals, tile                      not applicable       0, 0, 0, 0
Cell goals, top                       not applicable       0, 0, 0, 0
Nets rerouted, tile / top             not applicable       36 /
                                                           6
Equivalence, patched RTL              not applicable       pass /
                                                           pass
Equivalence, release 1.4 netlist      not applicable       fail (d1_rm[5]) /
                                                           fail (apb_prdata[0])
Setup / hold, tile (ps)               +13.3 / +9.0         +13.5 /
                                                           +9.0
Setup / hold, top (ps)                +25.7 / +12.9        +29.1 /
                                                           +12.9
Setup / hold, flat (ps)               +24.3 / +9.0         +24.4 /
                                                           +9.0
Global skew, SS / FF (ps)             29.0 / 24.2          28.6 / 24.0
Worst clock transition (ps)           70.6                 70.6
Electrical, tile / top                pass / pass          pass /
                                                           pass
Worst drop, 1.25 times peak           0.998% (u_tile3)     1.004% (u_tile3)
Power, tile (mW)                      2.898                2.901
Power, top (mW)                       36.496               36.519
Spare cells left, tile / top          126 / 792            110 / 791
Own checks                            every one passed     every one passed
====================================  ===================  ===================================

The cell goals are the counts of cells added, removed, resized and
moved, and the equivalence rows give the tile's result before the top's.
Setup is read at the slow corner and hold at the fast corner, in
``func``, from the sign-off command at each level and from the flat
timing run.

13.6 Masks and DRC windows
--------------------------

A project script (``make metal-gds-compare-tile`` and
``make metal-gds-compare-top``) compares each level's release 1.5 GDS
with release 1.4's, layer by layer, and lists the layers whose shapes
differ. It fails when a layer outside those that a metal-only change may
touch has changed. These are M1 to M6 and V1 to V5 in the tile, and M1
to M7 and V1 to V7 at the top, where M8, V8 and M9 carry only the grid.
At the top it also lists the windows of the DRC grid (16 columns by 31
rows, run drc-4) that a changed shape touches, and which of them lie over
a tile. The layers that changed are given in the following table (run
gds-1).

=======  ================================  =========================================
Level    Layers changed                    Windows touched
=======  ================================  =========================================
Tile     M2 to M6 and V1 to V5             whole die, checked by the tile's own DRC
Top      M2 to M7 and V1 to V6             61, of them 5 with changed top shapes
                                           (0,29, 0,30, 1,29, 1,30 and 2,30)
=======  ================================  =========================================

M1 gains the pads of the new vias on the spares' pins, which lie inside
the pins, so its merged shape is unchanged. M8, V8, M9 and every base
layer are unchanged at both levels. Of the 61 windows at the top, 56
change only inside the tiles, and 3 of the other 5 lie outside the tiles
and 2 partly over one.

The tile's own DRC covers its whole die, so its changed metal is checked
in every instance. The top's DRC deck runs on 100 windows drawn by a seed,
so windows of the release 1.5 top are drawn again until every window
outside the tiles that the comparison marks as changed has been checked.
The draws favour some windows, and after the release draw and 17 more
(run drc-5) 4 of the 5 were checked, all clean, and so was 2,29, which a
rerouted net's path crosses in the DEF but where the GDS holds no changed
shape. Window 0,29 was not yet drawn and stays listed in
``signoff/pending``.
