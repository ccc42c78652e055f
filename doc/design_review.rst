.. ============================================================================
.. design_review.rst
.. Review of the plan: failing cases and their fixes
.. ============================================================================

####################
Plan review
####################

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second reading of the plan and the requirements found five more cases
(R-1 to R-5). The review of revision 2 of the plan found DR-12 to DR-16,
and the review of revision 3 (the bundle input register in the tiles)
found DR-17 to DR-19. The review of revision 4 (the select network as
codes and one module per tile row), by a reader who had only the
requirements and the changed plan section, found DR-20 to DR-26. The
review of plan section 16 (release 1.3, a functional ECO on the release
1.2 layouts), by a reader who had the requirements, the plan and the
release 1.2 specification and run records, found DR-27 to DR-30 (section
4). The review of plan section 17 (release 1.4, a new base with spare
cells), from the requirements and the changed plan section, found DR-31 to
DR-34 (section 5). The review of plan section 18 (release 1.5, a
metal-only ECO on the release 1.4 layouts) found DR-35 to DR-39 (section
6). Each finding has its failing case, its severity, the fix now in the
specification, and the test or run that covers it. Section 7 says which
of those tests and runs have been carried out on the design as it stands
and what they showed.

1 Findings
==========

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With QUEUE_DEPTH 6 and rename always ready, eight-LDP bundles settle
       with the hold high every other cycle and F0 to D2 full, so a bundle
       takes 13 cycles from the bundle input register to the rename output
       register. Latency had been counted with empty queues only.
     - high
     - Admission at the fetch port, counted exactly from capture by a
       count-only crack predecode on the fetch pins (Specification, section
       3). No pipeline cycle is held in reserve. The hold that first
       stayed as a backstop was removed in revision 3 (DR-17).
     - Bench runs of the peak workload, eight-LDP bundles and plain
       bundles, with every micro-op's latency checked, and the figures
       latency_cycles and uops_per_kilocycle.
   * - DR-2
     - One writeback STP per bundle raised the hold on every third write,
       so rows entered at one per two cycles. A copy loop of four
       writeback pairs and four plain instructions drains 7, 3, 3 and 3
       micro-ops per cycle, because each slot shows two candidates.
     - high
     - A third queue write port, so the third micro-op is written beside
       the next row without a hold. The drain limit of writeback pairs
       stays, is stated in Specification, section 3, and is charged in the
       admission count so that later bundles keep the bound.
     - Bench runs of the copy loop and of one writeback pair per bundle,
       printing throughput and latency.
   * - DR-3
     - At QUEUE_DEPTH 4, slot 7 of the peak row holds only two rows, so
       rows enter two per three cycles (6.7 micro-ops per cycle).
     - medium
     - The depth is chosen within 4 to 8 nearest the cell estimate, never
       below the smallest depth that sustains the peak workload.
     - The peak workload run at the chosen depth, and the trial synthesis
       record in the run records.
   * - DR-4
     - A hold computed without the current cycle's take sees 4 + 2 + 2 = 8
       entries in slot 7 of the peak workload at depth 6 and holds, so the
       run settles at 7.5 micro-ops per cycle.
     - medium
     - The row list, p, the charged backlog and `fetch_ready` are
       endpoints of the single-cycle loop, with their next state prepared
       for each take and `take_load` as the last gate. The hold and the
       occupancy mirror were endpoints too until revision 3 removed them
       (DR-17).
     - The peak workload throughput figure, and placed timing of the
       `rename_ready` and take paths at the slow corner.
   * - DR-5
     - With rename stalled and four bundles frozen in F0 to D2 behind the
       hold, a core reset gives the gated registers no clock edge, so they
       keep stale rows and deliver them after release, and stay unknown at
       power-up.
     - high
     - Clock gates in front of registers that a reset must clear are
       forced open during that reset. `fetch_ready` has its own flop.
     - A bench run with a core reset while rename is stalled and the
       pipeline is full, and the four-state reset simulation.
   * - DR-6
     - After FUSE_EN = 0 and CRACK_MODE = 0 are programmed and `rst_n`
       pulses, `fetch_ready` rises before the configuration reload lands,
       so 8 to 26 bundles fuse and crack against the programmed values.
     - medium
     - A core configuration-loaded flop keeps `fetch_ready` low until the
       reload acknowledge. Specification, section 5 gives the time from
       `rst_n` high to `fetch_ready` high.
     - A bench run that programs both registers to 0, pulses `rst_n` at
       its minimum length and sends fusible and crackable bundles in the
       first cycle that `fetch_ready` is high.
   * - DR-7
     - A counter read whose request rises just after `rst_n` falls is
       never acknowledged, so `apb_pready` stays low for as long as the
       core is held in reset.
     - medium
     - The APB side checks its synchronized core-in-reset status in every
       wait cycle and ends the access with `apb_pslverr`. The holding
       register is outside core reset.
     - A bench run that starts counter reads in every `pclk` cycle around
       `rst_n` assertion and release, with a bound on the wait.
   * - DR-8
     - About 1,220 wires cross the spine below tile row 0 against 1,093 M5
       and M7 tracks in a 30 um spine before straps.
     - high
     - Spine of about 50 um (die about 166 by 388 um), with M7 over the
       tiles open to the top's long buses, confirmed at the first top
       global route.
     - The congestion map and overflow of the first top-level global
       route, in the run records.
   * - DR-9
     - 530 + 1.05 x 560 + 35 + 25 = 1,178 ps for `rename_ready` and
       470 + 630 + 35 + 25 + 25 = 1,185 ps for fetch, both over the
       1,176 ps period.
     - medium
     - Internal budgets of at most 560 ps for fetch and 500 ps for
       `rename_ready`, derated, pin to register (Specification, section 6).
     - The constraints and the placed and signed-off timing of these path
       groups at the slow corner.
   * - DR-10
     - A 90 um row pitch puts rows 1 to 3 off the M6 track grid by 16, 32
       and 48 nm, and 85 by 57 um is not a whole number of rows and sites.
     - medium
     - Tile size in whole sites and rows, row pitch a multiple of 0.192 um.
     - The project's floorplan check script (every instance's pins on the
       top's tracks, channel widths).
   * - DR-11
     - About 1,350 flops per tile grow from 0.292 to 0.365 um2 each when
       swapped to SDFHx1, so a tile sized at 62% from synthesis places at
       about 64% before tree and repair buffers.
     - medium
     - The outline is sized with every flop counted as its scan flop and a
       stated allowance for clock and repair buffers, and confirmed at
       placement.
     - The floorplan check script at placement and on the final layout.
   * - R-1
     - Under CRACK_MODE 0x3, `LDP X0, X1, [X0]` cracked into LDR X0, [X0]
       then LDR X1, [X0, #8] reads the second value from the loaded X0.
       Under 0x1 a writeback pair whose first access carries the writeback
       gives the second access a changed base.
     - high
     - When Rt of a cracked load pair equals the base, the Rt2 access is
       issued first. An uncracked writeback stays on the last access
       (Specification, section 4).
     - Directed bench cases under every crack mode, against the reference
       model.
   * - R-2
     - With `rename_ready` low and bundles holding only slot 0, the hold
       rises while the in-flight count stays far below the limit, so
       `fetch_ready` stays high and an accepted bundle is lost in the
       stopped F0 register.
     - high
     - Release 1.0 kept `fetch_ready` low in every cycle in which F0 was
       stopped. Since revision 3 no stage is ever stopped, so an accepted
       bundle always enters the pipeline (Specification, section 2.2).
     - A directed bench run of single-slot bundles under a long rename
       stall, checking that no accepted bundle is lost.
   * - R-3
     - No in-flight limit serves both bounds: at 57 or more, bundles of 16,
       16, 9 and 16 micro-ops give a latency of 9; at 56, bundles of nine
       micro-ops run at 81 micro-ops in 11 cycles.
     - high
     - Admission on the predicted backlog at the first edge at which the
       bundle could leave, rather than on the total in flight
       (Specification, section 3).
     - Directed bench runs of both sequences, checking latency and
       throughput.
   * - R-4
     - Bundles holding one LDP in slot 0 drain one row per cycle, because
       slot 0 shows only its two oldest entries, so A A S S S S A A (A =
       eight LDPs) gives the last A a latency of 9 within the micro-op
       limit.
     - high
     - Every row is charged at least eight micro-ops, one rename cycle,
       until its last micro-op is taken (Specification, section 3).
     - A directed bench run of that sequence with rename always ready.
   * - R-5
     - During scan capture both domains capture on `clk` through the test
       clock mux, so the path from an APB held-data flop to a core copy is
       synchronous, yet no mode hold-checks it.
     - medium
     - The `shift` constraints leave `scan_en` free, so the functional
       paths, crossings included, are setup- and hold-checked on the muxed
       clock at both corners.
     - Sign-off timing of the `shift` mode at the slow and fast corners.
   * - DR-12
     - Revision 2 of the plan: rename ready, queues empty, fetch offers W
       (eight writeback pairs, 24 micro-ops), X (eight plain, 8) and Y
       (like W) on consecutive edges. `fetch_ready` for Y's transfer was
       decided while the pins showed X, so Y finds 16 charged positions
       ahead and takes 9 cycles, and later rows of 24 take 10.
     - high
     - While the next bundle is unknown (a bundle transfers in the deciding
       cycle, or `fetch_valid` is low) it is charged 24. A refused bundle
       is held stable by fetch and its predecoded charge decides
       (Specification, section 3.3, and Interface, section 1).
     - The bench's W X Y stream and a stream mixing 24- and 8-micro-op
       rows, with every micro-op's latency checked; the same sequences in
       the drain check, where charging the pins' bundle instead is a
       planted rule that must fail.
   * - DR-13
     - A loop of post-index LDPs under CRACK_MODE 0, then an APB write of
       3: rows charged 8 at F0 are decoded as 24, and the next rows reach
       9 and 11 cycles. Setting bit 0 alone on an LDP loop gives 9.
     - high
     - FUSE_EN and CRACK_MODE are sampled once per row at capture and
       travel with the row, so predecode and decode use one sample. A
       refused bundle is never captured at the edge after the core copies
       change, so its charge is never formed under an older CRACK_MODE
       than its decode uses (Specification, section 3.3).
     - Bench runs that change CRACK_MODE (both bits, and bit 0 alone) in
       mid-traffic with the latency check on.
   * - DR-14
     - At QUEUE_DEPTH 4, rows R0 (one micro-op in slot 7), R1 (24), R2 and
       R3 (8 each), R4 (one in slot 0), R5 (24) with `rename_ready` low for
       edges 3 to 16: the hold rises again after the stall and R5 takes 9
       cycles.
     - medium
     - The depth is 8. Under the revision 3 admission no queue of 8
       entries is ever full when a row is written, so the hold that this
       case raised is gone (Specification, section 3.6, and DR-17).
     - This sequence in the bench and in the drain check, where it takes 7
       cycles at depth 8, with its last row offered during or after the
       stall (run drain-3). Depth 4 is no longer a candidate, and the
       drain check plants depth 7 instead, which must fail on an entry
       written into a full queue (DR-17).
   * - DR-15
     - 896 output bits each OR 48 terms: about 17,900 AND-OR cells and
       1,900 select buffers, against 18,000 cells for the whole top.
     - medium
     - Candidates carry formed micro-ops, so cracking stays in the tile.
       The top's planned size is taken from trial synthesis (Specification,
       section 1).
     - Trial synthesis counts of both levels in the run records (synth-2).
   * - DR-16
     - The one-hot selects grow from 32 to 96 per tile row and add up to
       288 wires below tile row 0, against a 60 um spine, and a wider die
       moves every tile instance against the bump array.
     - medium
     - The selects are registered in the top's window logic and the spine
       is set from a global route of the synthesized top, M7 over the
       tiles taken first. The per-instance IR analysis is redone on the
       new die.
     - The top's global route with its congestion picture and overflow,
       and the per-instance IR map on the final die.
   * - DR-17
     - Revision 3 of the plan: at each decision the bundle's own charge is
       at least 8, so the rows ahead hold at most 56 positions, row O at
       least 1 and every other row at least 8. At most seven rows are ahead
       and eight present, and a hold at depth 8 needs nine. The hold, the
       occupancy mirror and their clock enables become logic that no
       sequence reaches, and the nine-row list, the backlog of 72 and the
       depth argument are stale.
     - medium
     - The hold, the occupancy mirror, the tiles' `decode_hold` and
       `row_valid` ports and their three stage clock gates are removed,
       and the row list holds eight rows. Specification, sections 3.6 and
       3.7 give the depth argument and the row count. The drain model and
       the testbench assert that no entry is written into a full queue.
     - The drain check and search at depths 8 and 7 (run drain-3): no
       write into a full queue at depth 8, and at depth 7 eight rows of
       eight behind a stall write into a full queue, as planted. The
       testbench's full-queue assertion.
   * - DR-18
     - The fetch pins now drive the tile input registers, which leaves
       1,176 - 470 - 35 = 671 ps. The spine run takes about 360 ps and the tile's path to
       its register 214 ps (release 1.0), which leaves about 80 to 97 ps.
       A `row_valid` formed by an eight-input OR of the slot valid bits
       and an AND with `fetch_valid` and `fetch_ready` costs about 50 to
       60 ps, and the top tree's derate and early tile clocks 10 to 20 ps
       more, so the far tile row's valid path ends near zero slack.
     - medium
     - Each slot valid bit passes one AND of `fetch_valid` and
       `fetch_ready` in the top, and `row_valid` is dropped (Specification,
       section 2.2). The fetch pins stay on the north edge over the spine,
       and the budget counts the gate and the clock terms.
     - Slow-corner timing of the fetch pins to the tile input registers,
       far tile row included, on the placed top before routing, recorded
       in run top-5.
   * - DR-19
     - The tile's broadcast inputs had a top share of 700 ps from a top
       flop. Driven from the pins, the far tile row's share is about
       470 + 378 + 50, about 900 ps, which leaves about 240 ps in the tile
       against the 214 ps measured. The tile is one view placed eight
       times, so the tighter budget holds for every instance. The plan put
       the broadcast's hold fix on the top's nets while the specification
       gave the tile its own margin at a minimum arrival of 0.
     - medium
     - The tile's broadcast port group is split into the pin-driven data
       (instructions, valid bits, PC) and the flop-driven configuration
       bits and `rst_n`. The data group's budget comes from the far tile
       row's sum, the tile is constrained again and signed off again in
       its frozen outline. The top's nets own the broadcast's hold fix
       (Specification, section 6).
     - The tile's sign-off with the new port budgets (run tile-4), and the
       top's hold buffer count on the broadcast nets and the fetch inputs
       against release 1.0's 858 (run top-5).

   * - DR-20
     - Revision 4 places each tile row's network in two strips of the
       spine along its tiles' pins. The OR that merges the row's terms
       into the sum from the north would then sit in a strip too, and the
       896 sum wires per row boundary would run down 15 um columns that
       hold about 960 vertical tracks each, 47% to 93% of them before the
       strips' own wiring.
     - medium
     - The row's AND-OR terms are a module of their own
       (``idu_top_compaction_terms``). Only the terms are held in the
       strips, and the merging ORs are placed freely in the middle of the
       spine (Specification, sections 2.6 and 8.2).
     - The top's global route at each spine width, with its overflow
       (run top-groute-3).
   * - DR-21
     - The peak workload repeats one bundle, so the entries of a tile that
       a take reads can hold the same instruction. A wrong code, a stuck
       code bit or a swapped decode between cand0 and cand1 can then give
       the same ``rename_uop`` bits, and the base-update micro-op differs
       from its neighbours in only 17 bits.
     - medium
     - None in the testbench, which is locked for this release. The random
       and crack runs compare every bit of every valid rename slot with
       the model on rows that differ, and the mutant check covers the
       decoder. The gap is listed in Specification section 9.6. Release
       1.3's patched bench closes it with sequences in which cand1 leaves
       while cand0 holds another micro-op (Specification, section 9.9).
     - The sign-off bench, coverage and mutant checks of the revision 4
       RTL, and the release 1.3 bench with a planted swap of cand0 and
       cand1, which its stall run catches (run release-5).
   * - DR-22
     - The top's candidate budget of 791 ps is 1,176 - 350 - 35 and leaves
       out the setup time and the 5% derate, which bring it to about
       722 ps.
     - low
     - The budget is restated in Specification section 6. Row 0's worst
       bit was estimated at about 477 ps, which leaves about 245 ps.
     - Slow-corner sign-off of the top.
   * - DR-23
     - The candidate pins of a tile lie word by word, so the sources of one
       AND-OR cell lie up to about 44 um apart along the edge, and "within
       about 15 um of the pins" holds only for each word.
     - low
     - None. The tile's pin order is frozen with its abstract, and the
       strips span the tile's whole height.
     - The wire and buffer counts of run top-6.
   * - DR-24
     - The strip width of 15 um was not derived, and the strips' density
       was not bounded.
     - low
     - The width is set from the placed cell area of the terms modules
       (Specification, section 8.2).
     - The placed density of the strips in run top-6.
   * - DR-25
     - Some code values of a (rename slot, tile) pair can never occur (for
       example cand1 never reaches rename slot 0, and code 7 never
       occurs), so their AND terms serve no function and their mutants
       cannot be caught.
     - low
     - None. The network stays general, as in revision 3, so that the take
       logic alone decides the selects. Such mutants are listed as
       survivors with their reason.
     - The mutant check of the revision 4 RTL.
   * - DR-26
     - Random window states reached 335 of the 336 possible (rename slot,
       tile, code) combinations, so one decode term may go unexercised by
       the testbench.
     - low
     - None in the testbench, which is locked. The line and toggle coverage
       of the sign-off command is the measure. Release 1.3's patched bench
       closes it with a window state that reaches the missing combination,
       rename slot 3, tile 7, code 6 (Specification, section 9.9).
     - The sign-off coverage check of the revision 4 RTL, and the release
       1.3 bench with that decode term planted as a fault, which its stall
       run catches (run release-5).

2 Review of the admission rule
==============================

The admission rule and the compaction's completion rule of Specification,
sections 2 and 3 replaced the plan's in-flight limit, so they were
reviewed in the same way: from the requirements and those sections alone,
with an independent cycle model, exhaustively over pairs of row shapes and
by random and hill-climbing search beyond. The findings are listed in the
table below. Rows are written slot 0 first, with L an LDP, A an ADD, W a
writeback pair under CRACK_MODE 0x3 and - an invalid slot, accepted at
consecutive edges with rename always ready.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - `-L-LLLLA`, `LLLAALL-`, `LAAALLLL`, `LLL-----`, `---ALLLL`,
       `LLLLLLLL`: the compaction stops at slot 2, whose queue holds the
       oldest row's last two micro-ops and two of a later row, although
       the next row has nothing there. The sixth row has latency 9.
     - high
     - A slot is taken as done for the second row from that row's own
       per-slot occupancy, not from the queue's total.
     - The drain check (before and after) and a directed case in the
       bench's latency run.
   * - A-2
     - `LLLALLL-`, `ALLALLL-`, `LLL-L-LA`, `LLL----A`, `--LLL--L`,
       `L-ALLA-L`, `LLLL---A`, `---ALLLL`, `LLLLLLLL`: an older row's
       remaining micro-ops hide a newer row's entries in the same slot,
       outside any pattern that the exclusion of section 3.7 named, so
       rows charged 9 and 16 reach latency 9 and 10.
     - high
     - None in this architecture: showing four entries per slot to the
       compaction would remove it, at the cost of a 32-source network.
       Section 3.7 states that the bound is not guaranteed for every
       sequence of rows, with the worst figure found, and the limitation
       stays listed against the latency requirement.
     - A directed case in the bench's latency run, which reports the true
       worst latency, and the drain check's search.
   * - A-3
     - With `rename_ready` low for one cycle just before a capture,
       `fetch_ready` was decided assuming a take that did not happen, and
       the captured row reaches latency 9.
     - medium
     - First by scope, stated as rename ready from the cycle before the
       capture. Since revision 3 the admission counts no take at the
       capture edge, and the scope has no such exception (B-1).
     - A directed case in the bench's latency run, and the drain check's
       capture-edge sequence (run drain-3).
   * - A-4
     - The list of rows charged above 16 left out rows with two or more
       three-micro-op cracks and at most eight micro-ops (`WW------`).
     - low
     - Wording of section 3.7.
     - The drain check.
   * - A-5
     - A lone row of eight LDPs has latency 6, not 5.
     - low
     - Wording of section 3.
     - The bench's latency run.
   * - A-6
     - A row's floor of eight is removed when the row completes, not held
       until its last micro-op is taken.
     - low
     - Wording of section 3.1.
     - The drain replay of the top against the model.
   * - A-7
     - Whether the row moving from D1 is charged before or after fusion
       was not stated.
     - low
     - Stated in section 3.3.
     - The drain replay of the top against the model.

Lost bundles, queue overflow, tag reuse, deadlock and program order held
over about 320,000 random rows under random and bursty rename
back-pressure, and the figures of the workloads listed in section 3.7 were
reproduced.

3 Review of the revision 2 specification
=========================================

Specification, sections 2 and 3.1 to 3.4 as rewritten for instruction
entries and the two-row window were reviewed from the requirements, the
plan and those sections alone, with an independent cycle model of the
queues, the window, the row list, the charges, the admission, the hold and
configuration changes. The findings are listed in the table below. W is a
writeback pair under CRACK_MODE 0x3, X a CMP with an extended register and
B a B.cond.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B-1
     - Rows of eight W offered back to back are captured at edges 0, 2, 5
       and 8, and `rename_ready` is low only in the cycle that ends at edge
       8. The decision for edge 8 assumed a take there, so the fourth row
       takes 9 cycles although rename is ready from its capture edge on.
     - high
     - In release 1.0 none without cost: assuming no take at the capture
       edge met the bound but dropped the peak workload to 7.1 micro-ops
       per cycle, and the stall at the capture edge stayed outside the
       bound. Revision 3 merges the bundle register and the broadcast,
       which removes one row in flight, so the admission counts no take at
       the capture edge and the peak workload stays at 8 per cycle. Every
       micro-op with `rename_ready` high in every cycle that its latency
       counts is held to 8 (Specification, section 3).
     - The drain check's sequence "stall at the capture edge of a row of
       24" (9 cycles under the release 1.0 rule, 7 now, and 9 again with
       the take at the capture edge planted) and its depth-8 search (run
       drain-3). The bench counts every micro-op and adds a directed case
       with a stall confined to the capture edge.
   * - B-2
     - The plan's pattern list has no extended-register CMP, so a pair
       counted at F0 but not fused by the tile would leave the F0 charge
       below the charge after fusion (XBXBWWWW, XBXBXBWW, WWWWWWWW: the
       third row takes 9 cycles).
     - medium
     - The F0 patterns use the tile's own encoding masks (Specification,
       sections 3.1 and 4.2), register 31 included, so every pair counted
       at F0 is a candidate of the tile.
     - The drain check compares the F0 charge with the charge after fusion
       for every row, and the bench's fusion run.
   * - B-3
     - The release was worded as the rest of a completing row only, which
       read literally leaves the micro-ops taken from a row in the backlog
       and drops the peak workload to 7.1 per cycle. The pins' charge had
       no case for a bundle without a valid slot.
     - low
     - rel is defined as the whole fall of the backlog at the take, and the
       pins' charge is 0 without a valid slot (section 3.3).
     - The drain replay of the top against the model.
   * - B-4
     - Sections 3.5 to 3.7 still described the earlier design (two
       candidates per micro-op, scoped bound, 4-bit tags) and contradicted
       sections 2.4 and 2.5.
     - low
     - Sections 3.5 to 3.7 rewritten for revision 2, with the depth
       argument.
     - The drain check and its search.

The review found sound the five bounds against the recurrence (2 million
random value sets), the drain of at least min(8, Q) per take (about
150,000 model takes with stalls and configuration changes), the F0 count
against the greedy fusion over 5.76 million rows, the throughput of the
peak workload, plain, eight-LDP and eight-W rows at 8 per cycle, the
configuration-change condition, the hold at depth 8 and the row list bound
of nine rows.

4 Review of the release 1.3 ECO
===============================

Plan section 16 makes release 1.3 as a functional ECO on the routed
layouts of release 1.2 (Specification, section 11). It was reviewed from
the requirements, the plan and the release 1.2 specification and run
records, with the three changes worked through the design. The encodings
of E1 held. Every prefetch form carries its type in instr[4:3], a prefetch
of type 11 is a no-operation in the architecture, and a PRFM (opc 10)
cannot match the LDR of the ADRP and LDR pattern (opc 01). No change adds
a flop, so the chain balance holds, and E2 needs only the adder's carry
out. The findings are listed in the table below. The implementation
formed that carry from the register outputs instead (Specification,
section 11.2).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - A counter changes only by a clear, a reset or its events.
       FUSED_PAIRS gains at most 4 a cycle and CRACKED about 4 sustained,
       so 0xFFFFFFFF takes about 2\ :sup:`30` cycles, about a month of
       simulation at the bench's rate. A preset by a backdoor works on the
       RTL but not on the netlists that sign-off also runs the bench on,
       where the counter is SDFH flops with only QN.
     - medium
     - Saturation is tested in the configuration unit bench, where the
       count can be preset. The top bench keeps the ID read and the order
       of clears and reads, and lists saturation as not covered
       (Specification, sections 9.7 and 9.9).
     - The unit bench's saturation test (``make eco-unit-config``) and its
       two planted faults, a saturation decision one count early and one
       late, both caught (runs eco-1 and release-5).
   * - DR-28
     - The tile is at 61.9% placed and 63.9% routed, hold buffers included
       (run tile-5). The ECO starts from the routed database and adds
       cells, so a floorplan check of the ECO database reads over 63% and
       fails the 62% within one point.
     - medium
     - The 62% is a target of the frozen outline and is judged on release
       1.2's placed layout. The ECO database is held to the frozen
       outline, pins and keep-outs and to 63.9% plus the area of its listed
       cells, which is one of the ECO's targets (Specification, section
       11.3).
     - The floorplan checks in ``make signoff`` on both databases, and the
       ECO targets in the release 1.3 sign-off configurations: the ECO
       tile at 64.05%, the start's 63.92% plus 0.13 points of listed ECO
       cells (runs eco-1 and release-5).
   * - DR-29
     - The worst flat path of release 1.2 runs from ``u_tile5/d1_pc[5]``
       to ``u_tile5/d2_uop_a[96]`` (imm[48]) at +31.7 ps. Forcing the
       HINT's immediate to 0 or to instr[20:5] puts an AND2 of about 29 ps
       at the slow corner in front of imm[63:16] of a PRFM literal, which
       leaves about +2 ps against the +10 ps margin.
     - medium
     - Only the fields formed in D1 change. The HINT keeps the immediate
       that D2 forms for the encoding, and the interface states it
       (Specification, section 11.2, and Interface, section 2.10).
     - Flat timing of release 1.3 and the tile's sign-off, with the worst
       paths in the ECO run record: the flat path at +31.4 ps, the tile at
       +17.4 ps (run eco-1).
   * - DR-30
     - Sign-off's equivalence check left ``u_flow.ready_if_kept`` and
       ``u_flow.ready_if_taken`` to 20,000 random cycles in release 1.2,
       and the full proof ran on the synthesized top only (run top-6). The
       ECO netlist is the routed netlist with E2 and E3 patched in, so that
       proof does not carry over.
     - low
     - The two registers are proved on the release 1.3 top netlist itself,
       or listed as resting on random cycles (Specification, section
       11.5).
     - The project's top equivalence run on the release 1.3 netlist
       (``make eco-top-equiv``), which proved it whole (run eco-1).

5 Review of release 1.4
=======================

Plan section 17 makes release 1.4 a new full build of both levels with
spare cells (Specification, section 12). It was reviewed from the
requirements and the changed plan section, and a late change was worked
through the planned spare set at both levels. The fold of the release 1.3 patches into
the sources, the reverse patch that gives release 1.2's, and the group
contents held. The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - A spare gate in front of a register adds a detour from the
       register's driver to the group and back, up to 2 x 21 um in the
       tile and 2 x 40 um at the top. At 0.8 to 1.4 ps/um with an xp5 or
       x1 driver that costs 34 to 57 ps in the tile and about 65 ps at the
       top, against 7.4 ps of headroom above +10 ps on the tile's worst
       path and 36.6 ps at the top. A bound set from geometry alone would
       claim endpoints that no metal-only change can reach.
     - high
     - The distance bound is derived from the worst setup slack of each
       class of endpoints that a late change is expected to touch (D1
       registers in the tile, and the counters, APB read data, flow control
       and rename output register at the top), with the spare gate and
       twice the bound's wire at the slow corner. NAND2xp5 and NOR2xp33
       drive no detour. The spare-cell check reports each class's worst
       slack and distance to its nearest group, and the specification
       states which classes can take a metal-only change (Specification,
       sections 12.4 and 12.5).
     - The spare-cell check on both routed DEFs (``make tile-check-spares``
       and ``make top-check-spares``), and the timing of the metal-only
       trial (run trial-1).
   * - DR-32
     - The plan kept every spare cell untouchable from the floorplan on. A
       dont_touch flop stops the clock tree builder, so both levels would
       stop at clock tree synthesis (6 flops a tile, 36 at the top). Left
       free, a flop with tied inputs and no load is removed as unloaded,
       and the group check fails.
     - high
     - Each flop site is reserved at the floorplan by a hard placement
       blockage the size of an SDFHx1. After the clock tree is built the
       flops are put into their sites, fixed, tied and made untouchable,
       and each blockage is made soft as the record of its site
       (Specification, section 12.3).
     - The clock tree stages of both levels, and the spare-cell check's
       count of groups and flops on both routed DEFs.
   * - DR-33
     - E2 needed 98 gates (64 non-inverting gates in front of the counter
       bits and 34 carry gates) and two fan-outs of 32 at the counters.
       With four north-band groups over three sites, the counters get two
       groups of at most 36 gates each, 72 in all, and the mix gives at
       most 20 non-inverting ORs a group, against 64.
     - medium
     - Six groups in the north band, four of them within 40 um of the
       counters, so that 48 AO22, 32 each of NAND2, NOR2 and INV, and 16
       BUFx2 stand there. The top's spare cells are about 1.1% of its cell
       area (Specification, sections 12.2, 12.6 and 12.7).
     - The spare-cell check's count of groups and their positions on the
       routed top, and the arithmetic of a change of E2's size
       (Specification, section 12.7).
   * - DR-34
     - A trial that connects one AO22 and runs only the frozen check with
       ``base_layers`` compares cells and fill, not wires or timing.
       Rerouting moves neighbouring nets, while the tile holds 3.6 ps of
       hold and 7.4 ps of setup above its margins, and a change of E1's
       size needs about 35 gates from all six groups and a net of about 21
       loads driven by an x1 spare.
     - medium
     - The trial is a change of E1's size on a scratch copy of the routed
       tile, routed with every base layer kept, and signed off by
       ``idu_tile_trial`` for the frozen check with ``base_layers``, setup
       and hold at both corners in both modes against the margins,
       routing, antennas, DRC and LVS (Specification, section 12.8).
     - The trial's run record (run trial-1).

6 Review of release 1.5
=======================

Plan section 18 makes release 1.5 as a metal-only ECO on the routed
release 1.4 layouts, E4 in the tile and E5 at the top (Specification,
section 13). It was reviewed from the requirements and the plan, with the
release 1.4 specification, the record of the metal-only trial, the
interface, the integration notes and the sign-off command's notes on the
frozen check and ECOs. Both changes were worked through the stage, the
frozen check and the budgets. The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 28 25

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - A spare output has no net in release 1.4. Once it drives a new net
       it needs a via on its M1 pin, a new M1 shape, and every new M2
       segment is a new M2 shape. The tile's grid uses M1, M2, M5 and M6
       and its signals M2 to M6, so a frozen ``layers`` list that holds
       M1 or a grid layer fails at both levels on every run.
     - high
     - The tile keeps ``base_layers`` and lists no layers. The top's
       ``layers`` holds M8, V8 and M9, which carry no signal. A
       layer-by-layer GDS comparison lists the masks that changed
       (Specification, sections 13.5 and 13.6).
     - The frozen check of ``idu_tile_metal`` and ``idu_top_metal`` (run
       release-7), and the GDS comparison, ``make metal-gds-compare-tile``
       and ``make metal-gds-compare-top`` (run gds-1).
   * - DR-36
     - Make derives release 1.2 by taking every patch of ``eco/`` out of
       the sources. A release 1.5 patch there that changes 0x49445502 to
       0x49445503 cannot be taken out of sources that hold 0x49445502, so
       the derivation stops, and with it ``make eco-src-check`` in CI and
       ``make signoff-1.3``.
     - high
     - The release 1.5 patches stand in ``eco/metal/``, and
       ``make metal-src`` applies them to a copy of the release 1.4
       sources in a folder of its own. ``make release-1.4-check`` holds
       the release 1.4 DEFs and netlists to a committed checksum list
       (Specification, section 13).
     - ``make eco-src-check`` in CI and ``make signoff-1.3`` beside the
       release 1.5 patches, and ``make release-1.4-check`` in
       ``make signoff`` (run release-7).
   * - DR-37
     - D2 forms the immediate. For a literal prefetch at 0x1904, whose
       immediate reads as SEV, a marker in any immediate bit puts a spare
       AO22 (about 49 ps before any detour) behind the PC-relative adder,
       where release 1.3's AND2 in front of imm[63:16] already left about
       +2 ps against the +10 ps margin.
     - high
     - The marker is a value of a register field formed in D1, rm =
       0b111111, which sets ``d1_rm[5]`` alone, and the immediate is never
       changed. The interface names the field and value for the execution
       units (Specification, section 13.1, and Interface, section 2.10).
     - The bench's rm checks against the model and the field tables, the
       faults that plant a missing or misplaced marker (run release-7),
       and the stage's extracted slack on ``d1_rm[5]`` (run metal-1).
   * - DR-38
     - Release 1.4's global skew is 29.0 ps against 30 ps at SS and 24.2
       ps against 25 ps at FF. The router moves neighbouring nets (run
       trial-1 rerouted a net it was not given), and the frozen check's
       clock tree item compares cells and places, not wires. A metal-only
       change can resize nothing, and the smallest balancing step seen
       was 10.7 ps, so a clock wire moved by the route could fail skew
       with no remedy.
     - high
     - Only the changed nets are routed, with every other net, the clock
       nets included, held as special wiring. The stage fails unless
       every clock net's wiring equals release 1.4's, and the clock tree
       script runs on the stage's own extraction before sign-off
       (Specification, section 13.4).
     - The stages' splice of the clock wiring, ``make metal-tile`` and
       ``make metal-top`` (run metal-1), and the clock tree script on
       both release 1.5 levels (run release-7).
   * - DR-39
     - In run trial-1 ``d1_rm[3]`` had 168.8 ps of slack, a bound of about
       25 um, and its group stood 25 um away. Its old driver (a NAND2x1
       at 13.7 fF) drove the first half of the detour and slowed the AO22
       to 109.5 ps against the 48.7 ps assumed, which left +4.2 ps.
       ``d1_rd[0]`` took a gate 61 um away, because nearer AO22 cells were
       used up, and kept +8.3 ps at best after the slew split.
     - medium
     - A register gate is taken only from a group that has the gate free
       within the bound of its register's own slack, (S - 12 - 50.1 ps -
       t\ :sub:`drive`) / 4.30 ps/um up to 40 um, with the old driver's
       added delay counted. An allocation is kept only when the stage's
       own extraction, after any split, gives every patched register at
       least +12 ps (Specification, section 13.3).
     - The stages' allocation tables and the extracted slack of every
       patched register (run metal-1), the spare-cell checks
       ``make metal-tile-check-spares`` and ``make metal-top-check-spares``,
       and the sign-off slack check (run release-7).

Minor findings were taken into the plan as well. The top's DRC draws
continue until every window outside the tiles that a change touches is
checked (Specification, section 13.6, run drc-5). The checksum list
covers the DEFs and netlists of release 1.4 and leaves out the GDS files,
which carry their date. The release 1.4 sign-off runs after release
1.5's and never beside it. E5's read term is taken after the APB reset
gating (Specification, section 13.2). The fault that planted ID
0x49445503 as wrong plants another value.

7 Status
========

The tests and runs named in sections 1 to 3 were carried out on the
release 1.0 RTL, frozen after the change to instruction entries and the
two-row window. Every bench run passed with every micro-op held to 8
cycles under the release 1.0 scope, including the sequences of DR-12 to
DR-14, A-1 to A-3 and B-1, and the peak workload, the copy loop of
writeback pairs and the no-crack run each sustained 8,000 per kilocycle.
The trial synthesis counts are in run synth-2 (DR-15). The top's global
route set the spine at 90.018 um, with its congestion map in run
top-groute-2 (DR-16), and the per-instance drop map was made on the final
die.

For revision 3, the drain check and its search ran at depths 8 and 7 (run
drain-3). At depth 8 no micro-op in scope took more than 8 cycles, the
capture-edge sequence of B-1 took 7, the peak workload ran at 8.00
micro-ops per cycle and no entry was written into a full queue. At depth 7
the search wrote entries into a full queue, as DR-17 requires. The top RTL
of revision 3 matched the drain model in `fetch_ready` and the take in
seven replays. The sign-off command's bench check of the testbench of
commit 5570389 on the revision 3 RTL passed all twelve runs, with every
micro-op held to the bound from the edge after its capture, a worst
latency of 8, the capture-edge sequence at 8 or less with rename low at
each row's capture edge, and no entry written into a full queue
(Specification, section 9.5). The mutant check of revision 3 passed in
the sign-off runs of both levels. On the placed top the far tile row's
fetch paths kept +21.9 ps at the slow corner, and +80.7 ps on the final
layout, and the fetch inputs took 104 hold buffers against release 1.0's
858 (run top-5). The tile signed off with the split budgets at +14.6 ps
setup and +6.5 ps hold (run tile-4). The capture-edge stall of B-1 has
left the pending list, since the bench and the drain search both show it
closed.

For release 1.3, the tests and runs that cover DR-27 to DR-30 were run on
the ECO layouts (runs eco-1 and release-5) and showed what their rows
give. The patched bench took all 336 (rename slot, tile, code)
combinations of the select network, and the planted DR-21 swap and DR-26
term both failed its stall run, while each passes the release 1.2 bench,
so DR-21 and DR-26 are closed (Specification, section 9.9).

For release 1.4, the tests and runs that cover DR-31 to DR-34 were run on
the release 1.4 layouts (run release-6) and on the trial (run trial-1).
Both clock tree stages ran with the spare flops put in after the tree, and
the spare-cell check passed on both routed layouts with 6 and 18 groups
and 6 and 36 flops in their reserved sites (DR-32). By its figures the D1
fields that a change of E1's size writes, the counters and the APB read
data can take a metal-only change, while the D1 registers as a whole, the
flow control and the rename output register cannot (Specification,
section 12.5, DR-31). The counter groups stand at most 9.13 um from the
counter registers, and their gates hold a change of E2's size counted in
spare gates, although a carry built as in release 1.3 also needs north4
and north5 (Specification, section 12.7, DR-33). The trial of E1's size
used 37 spare gates from all six groups and passed the frozen check with
base_layers, setup and hold at both corners and modes against the
margins, routing, DRC, LVS and equivalence, and failed the electrical
check on the detector net's transition of 408.2 ps (DR-34).

For release 1.5, the stages of both levels ran on the release 1.4
layouts (run metal-1). The tile took 16 spare gates and the top one, no
instance was added, removed, moved or resized, and every net that was not
changed, 86 and 169 clock nets among them, stayed byte for byte as in
release 1.4 (DR-38). ``d1_rm[5]`` stands 2.32 um from its gate against a
bound of 40 um and kept +205.6 ps of setup on the stage's extraction, and
``apb_prdata[0]`` 12.85 um against 40 um with +880.8 ps (DR-39). The
release run (run release-7) gave SIGNOFF PASS to both levels with the
release bars, with the frozen check of both configurations passing
(DR-35), ``make release-1.4-check`` passing on the rebuilt release 1.4
(DR-36), every marker fault caught by the bench (DR-37) and a global skew
of 28.6 ps at SS and 24.0 ps at FF (DR-38). ``make eco-src-check`` passed
beside the release 1.5 patches in CI (run ci-5). ``make signoff-1.3`` was
not run again for release 1.5, so the release 1.3 derivation is held by
that check alone. The GDS comparison found M2 to M6 and V1 to V5 changed in
the tile and M2 to M7 and V1 to V6 at the top (run gds-1), and the DRC
draws checked 4 of the
5 windows outside the tiles that the comparison marks as changed, all
clean, with window 0,29 still to be drawn (run
drc-5).
