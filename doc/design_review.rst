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
(R-1 to R-5). Each finding below has its failing case, its severity, the
fix now in the specification, and the test or run that covers it. The
status column says whether that test or run has been carried out on the
design as it stands and what it showed.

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
       3). The hold stays as a backstop. No pipeline cycle is held in
       reserve.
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
     - The hold, the occupancy mirror, the oldest-row register and the
       in-flight count are endpoints of the single-cycle loop, with their
       next state prepared for each take and `take_load` as the last gate.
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
     - The next state of `decode_hold` enters the next state of
       `fetch_ready`, so `fetch_ready` is low in every cycle in which F0 is
       stopped (Specification, section 3).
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
     - The bound's scope is stated as rename ready from the cycle before
       the capture.
     - A directed case in the bench's latency run.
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

3 Status
========

The tests and runs named above were carried out on the frozen RTL. Every
bench run passes, including the cases of DR-5, DR-6, DR-7 and R-1 to R-4,
and the peak workload sustains 8,000 micro-ops per kilocycle. The first top
global route set the spine at 60 um (DR-8). The project's floorplan check
passes on both levels (DR-10, DR-11), and the sign-off runs of both levels
meet setup and hold in both modes at both corners (DR-4, DR-9, R-5). The
latency bound is met within the specification's scope, while A-2 and the
writeback pair rows stay open against the requirement, with their figures
in the pending list.
