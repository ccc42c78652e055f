.. ============================================================================
.. eco.rst
.. Specification section 11, the release 1.3 functional ECO
.. ============================================================================

11 Release 1.3 functional ECO
=============================

Release 1.3 makes three functional changes to release 1.2, which is frozen
at commit 0fbb85b. The changes are made as an ECO on the routed databases
of release 1.2 at both levels. The RTL, testbench, model, constraints and
flow scripts of release 1.2 stay as they are, so make still rebuilds the
release 1.2 databases from them. Every change to the RTL, the model or the
testbench is a patch in ``eco/``, and ``make eco-src`` applies the patches
in name order to a copy of the RTL, testbench, model and unit tests in
``build/eco/src``. That copy is the RTL of release 1.3, and each ECO
netlist is held equal to it (section 11.5).

Each level has a sign-off configuration of its own for release 1.3,
``signoff/idu_tile_eco.toml`` and ``signoff/idu_top_eco.toml``. Each
includes the level's locked limits, as the base configuration does, and
adds a ``[frozen]`` table that names release 1.2's routed database as the
start and keeps its ports, pins, outline, clock tree and placement. The
ECO targets of section 11.3 stand in the same files.

11.1 Changes
------------

The changes are listed in the following table. The rest of this
specification and the interface give the behaviour of each release where
the two differ.

====== ===== ============================= ==================================== ==================================
Change Level Release 1.2                   Release 1.3                          Reason
====== ===== ============================= ==================================== ==================================
E1     tile  every allocated prefetch is   a prefetch whose type field          the architecture executes such a
             one LOAD micro-op of kind     instr[4:3] is 11 (PRFM with an       prefetch as a no-operation, so the
             PRFM                          unsigned offset, PRFUM, PRFM literal load unit is not given it
                                           and PRFM with a register offset) is
                                           one SYSTEM micro-op of opcode HINT
                                           that names no register and no access
                                           (Interface, section 2.10)
E2     top   FUSED_PAIRS and CRACKED count FUSED_PAIRS and CRACKED saturate at  a counter read at long intervals
             modulo 2\ :sup:`32`           0xFFFFFFFF until a clear or a core   shows an overflow instead of a
                                           reset (Interface, section 3.3.5)     small wrapped value
E3     top   ID reads 0x49445501           ID reads 0x49445502 (REV 0x02)       software tells the saturating
             (REV 0x01)                                                         counters from the wrapping ones
====== ===== ============================= ==================================== ==================================

Prefetches of types 00, 01 and 10 are decoded as in release 1.2, and an
encoding that release 1.2 decodes as unallocated stays UNDEF
(section 4.1.4). E1 changes only the fields that D1 forms,
which are the class, opcode, register fields, size and flags. The
immediate is what D2 forms from the encoding and the D1 fields (section
11.2). E1 changes no micro-op count, crack, pair candidate or tile port, so
the top's predecode, admission and fusion resolver see the same values as
in release 1.2. A PRFM has opc 10 and never matches the LDR of the ADRP
and LDR pattern (opc 01), whatever its type.

E2 and E3 lie in the APB block and the core-domain counters of the north
band. No change adds a flop, so the scan chains and their balance stay as
in release 1.2.

11.2 Patch points
-----------------

The ECO edits the gate-level netlists of the release 1.2 routed databases.
The gates below give each netlist the function of the patched RTL, and
they are inserted at the points listed. Register and net names are those
of the routed netlists.

======== ================================================================= ==============
Change   Point                                                             Gates
======== ================================================================= ==============
E1       detector of the four reserved prefetch forms, reading the tile    14
         input register outputs ``f0_instr[31:21]``, ``[14]``,
         ``[11:10]`` and ``[4:3]``
E1       ``d1_class[1]`` cleared and ``d1_class[2]`` set                   2
E1       ``d1_opcode[1]``, ``[2]``, ``[4]`` and ``[5]`` cleared            4
E1       ``d1_rd[2:0]``, ``d1_rn[4:0]`` and ``d1_rm[4:0]`` set             13
E1       ``d1_size[1:0]`` cleared                                          2
E2       carry out of bit 31 of each counter, from the outputs of its      16 (FUSED_PAIRS)
         count and increment registers, taken when the counter neither     and 17 (CRACKED)
         resets nor clears
E2       command decode of the clear, shared by both counters              3
E2       the carry ORed into each of the 32 count register inputs          32 a counter
E3       the ID read term sets ``apb_prdata[1]`` and clears                4
         ``apb_prdata[0]`` at the read data register inputs
======== ================================================================= ==============

One gate stands in front of each D1 register bit whose value differs
between the PRFM micro-op of release 1.2 and the HINT. The class goes from
LOAD (0x3) to SYSTEM (0x5). The opcode goes from kind 6 in mode 0, 1 or 2
(0x06, 0x16 or 0x26) to HINT (0x00). The rd field held the Rt field, whose
bits 4:3 are 11 in these encodings, so only its bits 2:0 are set. The rn
and rm fields are general registers, so their bit 5 is already 0 and only
bits 4:0 are set. The size goes from 3 to 0. Every other D1 bit already
holds the HINT's value for these encodings, because ra is unused, cond is
0, a prefetch has no writeback, pair or flag, and its index and count are 0
and 1.

The sum carries out of bit 31 exactly when every count bit above the
increment's width is 1 and the low bits carry (count[2:0] plus a 3-bit
increment for FUSED_PAIRS, count[3:0] plus a 4-bit increment for CRACKED).
The registers have only an inverted output, so the upper bits are tested
by a tree of OR gates for a 0, and the low carry by a chain of majority
gates over the inverted bits, which gives the inverted carry because
majority is self-dual. The carry is taken only when the counter neither
resets (the core reset synchronizer's output) nor clears (decoded from
command_valid, command_clear and command_select as in the RTL), and then
sets every bit of the count register input. A clear or a core reset thus
still loads the increment of its own cycle or 0. The plan took the carry
from the adder as count[31] and not sum[31], but synthesis leaves sum[31]
as one net in FUSED_PAIRS only, so the carry is formed from the register
outputs in both counters. The chain's first gates stand beside the
increment registers, whose outputs also end scan chains, so that they
take no long wire.

No gate is added on a D2 immediate path (the plan review, DR-29). Those
paths hold the worst flat path of release 1.2, from
``u_tile5/d1_pc[5]`` to ``u_tile5/d2_uop_a[96]`` (imm[48]) at +31.7 ps
(section 10.2). Forcing the HINT's immediate to 0, or to instr[20:5] as for
other SYSTEM micro-ops, would put an AND2 of about 29 ps at the slow corner
in front of imm[63:16] of the literal form and leave about +2 ps against
the +10 ps margin. The HINT therefore carries the immediate that D2 forms
for the encoding. Note that D2 scales the unsigned offset by the size that
D1 registers, so the HINT of the unsigned-offset form carries imm12 as it
stands, not imm12 times 8 (Interface, section 2.10). The gates on
``d1_size`` sit in front of the D1 register and add no delay from it. The
D1 paths that gain a gate are repaired in the ECO stage and held to the
margins of section 11.3.

The HINT's immediate is not a hint number, and no field of the micro-op
tells it from a HINT instruction. Interface, section 2.10 gives the cases
in which the two can look alike.

11.3 ECO targets
----------------

The targets below were set from the plan's patch points before the first
ECO run, and stand as goals in the sign-off configurations of section 11.
They were not changed afterwards, when the carry of E2 came to be formed
from the register outputs (section 11.2). The planned cells and the nets
that they bring to route again are counted in the following table. A gate
in front of a register input joins the net that fed the register and
drives a new net to it, so it brings two nets. A gate that reads an
existing net adds a load to it, so that net is routed again too.

=============================================== =========== ==========================================
Edit                                            Cells       Nets routed again
=============================================== =========== ==========================================
Tile, gates in front of 21 D1 register bits     21          42
Tile, detector                                  about 12    28 (16 instruction bits gain a load, 12
                                                            of its own)
Tile, buffers for the detector's fan-out of 21  about 3     3
Tile, planned                                   about 36    about 73
Top, gates in front of 64 count register bits   64          128
Top, carry and enable of the two counters,      4           10 (count[31], sum[31] and the enable
as planned                                                  of each counter, 2 of its own)
Top, buffers for two fan-outs of 32             about 8     8
Top, ID read term                               about 4     about 6
Top, planned                                    about 80    about 152
=============================================== =========== ==========================================

Setup and hold repair may add buffers on the changed paths. About two
repair cells are allowed for every three changed register inputs, which
are 21 in the tile and 66 in the top (64 count bits and 2 read data bits).
That gives about 14 cells in the tile and 46 in the top. A repair buffer
splits a net that is already counted and adds one more. The router may
also reroute the neighbours of the changed nets, so the net targets allow
about twice the count. The targets are derived in the following table.

=============== ================================== =========== ================================== ===========
Target          Tile derivation                    Tile        Top derivation                     Top
=============== ================================== =========== ================================== ===========
cells_added     36 planned + 14 repair             at most 50  80 planned + 46 repair = 126       at most 130
cells_removed   no edit leaves a cell unloaded     0           no edit leaves a cell unloaded     0
nets_rerouted   2 x (73 + 14) = 174                at most 200 2 x (152 + 46) = 396               at most 400
=============== ================================== =========== ================================== ===========

Every net in front of which a gate is put keeps its driver, which then
drives the gate, so no edit leaves a cell without a load. A cell that is
left without one is removed and listed, and counts against cells_removed.

The other targets of release 1.3 are given in the following table.

=============================== ======================================================================
Item                            Target
=============================== ======================================================================
Setup and hold                  at least +10 ps and +5 ps at the tile, at the top and flat, at both
                                corners and in both modes, as for release 1.2 (section 1.5)
Tile outline, pins, keep-outs   those of release 1.2 (783 sites by 235 rows, section 7.1)
Tile utilization                at most 63.9% (release 1.2 routed, run tile-5) plus the area of the
                                listed ECO cells
Tile LEF                        release 1.2's pins and obstructions, checked equal by ``make signoff``
Top pins, outline and bumps     those of release 1.2 (section 8.1)
=============================== ======================================================================

The 62% of the requirements is a target of the frozen outline and is judged
on release 1.2's placed layout, which holds 61.9% (run tile-5 and the plan
review, DR-28). The ECO starts from the routed database at 63.9%, hold and
repair buffers included, and adds its cells, so the ECO database is held to
the routed figure plus its own listed cells. The equal LEF keeps the top's
routing over and beside the tiles legal with the release 1.3 tile.

11.4 ECO stage
--------------

The ECO of each level runs the steps below on a copy of its release 1.2
routed database. The tile's ECO runs first, and the top's ECO reads the
release 1.3 tile views that it writes.

================ =====================================================================================
Step             Work
================ =====================================================================================
Start            the level's release 1.2 routed database, as make rebuilds it from the frozen sources
Fill             filler cells are removed, so that free sites can take new cells, and the global
                 route is kept, so that only changed nets are routed again. Fill is placed again at
                 the end, and the filler cells beside the new cells change
Edits            the gates of section 11.2 are added to the netlist. Cells that an edit leaves
                 without a load are removed and listed
Placement        new cells are legalized into free sites next to the logic that they serve. Every
                 release 1.2 cell is locked, so none moves, and the clock tree, pins and outline stay
Routing          incremental global and detailed routing of the nets that the edits changed
Repair           slew, capacitance and fan-out of the new nets, by sizing the new gates or by buffers
                 in free sites, which are listed with the ECO's cells. Release 1.2's cells are not
                 touched
Timing           setup and hold at both corners with extracted parasitics. The stage stops when
                 either falls below the margins of section 11.3, so that the patch point is moved
                 or the cause sized before anything is signed off
Fill             filler cells in every free site again
Views            GDS merged with the kit's cells, LEF, Liberty at three corners (one corner a
                 session), netlists and SPEF, written as for release 1.2 (Integration notes, section
                 1.2)
LEF check        the tile's release 1.3 LEF must hold release 1.2's pins and obstructions, and
                 ``make signoff`` fails otherwise
================ =====================================================================================

Release 1.2 has no spare cells, so every new gate is a new placed cell with
its own base layers, and the ECO is an all-layer ECO, not a metal-only one.
Integration notes, section 7.3 plans spare cells for the next full build.

``make signoff`` rebuilds release 1.2, signs it off, applies both ECOs,
signs them off with their own configurations, and runs the project's own
checks on the release 1.3 design.

11.5 Verification
-----------------

The checks of release 1.3 are listed in the following table.

=================================== ================================================================
Check                               Run and scope
=================================== ================================================================
Equivalence of each ECO netlist     the sign-off command's equiv check of each level's release 1.3
                                    configuration, against the resynthesized patched RTL
Registers left to random cycles     the project's top equivalence run on the release 1.3 top
                                    netlist, for ``u_flow.ready_if_kept`` and
                                    ``u_flow.ready_if_taken`` (the plan review, DR-30)
Testbench                           the patched bench in its twelve runs, on the RTL and the
                                    netlists, by the sign-off command's bench check (section 9.9)
Counter saturation                  the patched configuration unit bench, ``make eco-unit-config``
                                    (section 9.9)
Planted faults                      the sign-off command's faults check, with the five faults of
                                    section 9.9
Timing                              sign-off of both levels and the flat timing run of release 1.3,
                                    with the worst paths in the ECO run record (DR-29)
Floorplan                           the floorplan checks of ``make signoff`` on the release 1.2
                                    placed tile and on the release 1.3 databases (DR-28)
ECO targets                         the sign-off command's goals check (section 11.3)
=================================== ================================================================

In release 1.2, sign-off's equivalence check left ``u_flow.ready_if_kept``
and ``u_flow.ready_if_taken`` to 20,000 random cycles, and the project's
top equivalence run proved them on the synthesized top only (run top-6).
The top ECO netlist is the routed netlist with E2 and E3 patched in, so
that proof does not carry over and is made again on the ECO netlist, or
the two registers are listed as resting on random cycles.

The top bench does not bring a counter to saturation, which takes about
2\ :sup:`30` cycles, and lists saturation as not covered (section 9.7). It
is tested in the unit bench, where the count can be preset.

11.6 Results
------------

The ECO of each level was run on release 1.2's rebuilt databases, which
came out byte-identical to those of run release-4, and signed off by its
own configuration (runs eco-1 and release-5). The figures are given in the
following table.

================================ ================== ==================
Item                             Tile               Top
================================ ================== ==================
cells_added, target              35, at most 50     102, at most 130
cells_removed, resized, moved    0, 0, 0            0, 0, 0
nets_rerouted, target            73, at most 200    249, at most 400
Route violations at the end      0                  0
Setup / hold, release 1.2 (ps)   +15.7 / +8.6       +46.7 / +15.7
Setup / hold, release 1.3 (ps)   +17.4 / +8.6       +46.6 / +15.7
Power, release 1.2 / 1.3 (mW)    2.921 / 2.924      36.553 / 36.584
Cell area, release 1.2 / 1.3     1,625.8 / 1,629.2  6,245.8 / 6,255.5
(um2)
Utilization, start and ECO       63.92% and 64.05%  --
================================ ================== ==================

Flat timing of release 1.3 gives +31.4 ps of setup on the same path as in
release 1.2 (+31.7 ps) and +8.7 ps of hold, with a global skew of 22.7 ps
at the slow corner and 17.5 ps at the fast one. The tile's abstract equals
release 1.2's, the ECO tile passes the floorplan check on the frozen
outline, pins and grid, and every ECO cell is listed. Both ECO netlists are
equal to the resynthesized patched RTL by the sign-off command's equiv
check, and ``make eco-top-equiv`` proved the routed top ECO netlist whole
(DR-30). The tests of section 9.9 passed, and each planted fault failed its
test. The top's branch coverage is 376 of 377, the missed branch being
saturation, which section 9.7 lists.
