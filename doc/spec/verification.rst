.. ============================================================================
.. verification.rst
.. Specification section 9, verification
.. ============================================================================

9 Verification
==============

The decoder is verified at the top level by a self-checking testbench,
`idu_tb`, and a reference model written from this specification. The bench
drives `idu_top` at its ports only. It offers fetch bundles, takes rename
slots, accesses the registers over APB and applies both resets, and it
compares every micro-op that leaves with the model, in program order. It is
run by the sign-off check on the RTL and on the netlists, once for each of
the twelve runs of section 9.5.

9.1 Testbench
-------------

The parts of the bench are listed below.

=================== ============================ ============================================================
Part                File                         Function
=================== ============================ ============================================================
Reference model     model/idu_model.sv           classifier, fusion, resolver and cracking of
                                                 Specification, section 4, micro-ops packed as in
                                                 Interface, section 2
Encoders            tb/idu_asm.sv                A64 encodings of the instructions that the runs use
Generators          tb/idu_stim.sv               random instructions of every class, pairs and the rows of
                                                 the workloads of section 3.7
Bench               tb/idu_tb.sv                 clocks, resets, fetch driver, rename monitor, APB driver,
                                                 scoreboard, latency and rate counts, watchdog, runs
=================== ============================ ============================================================

`clk` toggles at the period given by `+period_ns` (1.176 ns by default)
and `pclk` at 10 ns, from a phase that the run's seed sets. Inputs change
on falling edges and outputs are sampled on rising edges. Both resets are
held for 45 ns from time 0, and nothing is judged before they end, so a
run can start from any state. `scan_en` and `test_mode` are low in every
run. The fetch driver keeps `fetch_valid` and its data steady until the
bundle is taken. Rename is always ready, ready with a set probability in
each cycle, or held off.

9.2 Scoreboard
--------------

A bundle is recorded at the edge at which `fetch_valid` and `fetch_ready`
are both high. The model expands it into its micro-ops, and the slots taken
from rename are matched against the oldest open bundle micro-op by
micro-op. Every bit of a micro-op is compared, except for the fields listed
below.

==================== ===================================================================
Field                Micro-ops in which it is not compared
==================== ===================================================================
every field          a load pair with Rt equal to Rt2, or with writeback and Rt or Rt2
                     equal to Rn (Specification, section 4.3.3); the number of micro-ops
                     is still compared
==================== ===================================================================

The bench keeps every configuration that the rows may use, oldest first.
A write to FUSE_EN or CRACK_MODE adds one when its setup phase starts, and
after a core reset the list starts again from the register values. A
bundle is matched against the newest configuration that is due for it and
then against later ones, so a row never returns to an older configuration
and no row mixes two. A configuration is due for every bundle captured
more than 4 cycles after its write completes, or 48 cycles behind another
configuration transfer (Specification, section 5.2.4), and for every bundle
captured after a STATUS read of 0.

The counters are checked against the model's fused pairs and cracked
instructions, exactly when no bundle is open, and in traffic between the
count of the retired bundles and that count plus the most that the open
bundles can add.

9.3 Checks in every run
-----------------------

The checks below are made in every cycle of every run, each with the
section of this specification, or of the interface, that sets its rule. A
run passes when its last line is BENCH PASS. It ends with BENCH FAIL at the
fifth error, at its end with fewer, or at its watchdog. A clock edge in the
same time step as the fall of a reset pin is not judged, because the design
may take that edge either way.

================== ===================================================================================
Rule               Check
================== ===================================================================================
Sections 2 and 4   micro-ops equal to the model, in program order, none left over and none missing
                   when traffic drains
Section 2.8        `rename_slot_valid` contiguous from slot 0 when `rename_valid` is high
Handshake          slots steady while `rename_valid` is high and `rename_ready` is low
Section 3.7        latency at most 8 where the bound applies (section 9.4)
Section 3.3        `fetch_ready` after one or two rows on an empty pipeline, in the stall run
                   (section 9.4)
Section 5.3.2      no bundle taken at a `clk` edge with `rst_n` low, and `rename_valid` low from the
                   second `clk` edge of a core reset
Section 5.3.5      `fetch_ready` rises 25.9 to 49.4 ns after a core reset alone and 32.4 to 55.9 ns
                   after both resets (the table's times, one Tc on each side and the late resolution)
Interface, 3.1     `apb_pready` low at every `pclk` edge with `presetn` low, high only in the access
                   phase, and `apb_prdata` 0 outside its last cycle and in every write or error
Interface, 3.1     `apb_pslverr` at every unmapped or unaligned offset, never at a mapped one except
                   a counter in core reset
Interface, 4.3     wait states at most 0 for ID, FUSE_EN, CRACK_MODE, STATUS and unmapped offsets and
                   6 for the counters, plus 3, 2 or 1 when the setup phase ends on the first, second
                   or third edge after an APB reset
Watchdog           no output for 400 cycles with bundles open and rename ready, and a cycle limit for
                   each run
================== ===================================================================================

9.4 Latency and rates
---------------------

The latency of a micro-op is the number of `clk` edges from the edge at
which its bundle is captured to the edge at which the micro-op is first
loaded into the rename output register, that is the edge before the first
rising edge at which the bench sees it with `rename_valid`.

Two scopes are judged. The bound of Specification, section 3.7 is checked
in every run for a bundle whose row is charged at most 16 after fusion
(Specification, section 3.1) and for which `rename_ready` was high at every
edge from its capture edge to the edge that takes its last micro-op. Rows
charged more, and the sequences that the specification lists as exceptions
(the nine-row sequence and the alternating rows below), are outside it. A
miss in this scope fails the run at once.

The requirement bounds the latency at 8 cycles while rename is ready, with
no exclusion. The latency run holds every micro-op to it whose bundle saw
`rename_ready` high at every edge after its capture edge, up to the edge
that takes its last micro-op, whatever the row's charge. It counts the misses
and prints them at its end, and its `latency_cycles` figure is the worst
latency in this scope. The run itself fails only on a miss within the
specification's bound. The requirement's scope is judged by the
specification's limit on `latency_cycles` (at most 8), so that a miss there
is reported as a failed goal with its figure while the other sign-off checks
that need every run to pass (coverage, mutants and gate-level simulation)
still run.

The directed sequences of the latency run are listed below with the
latencies seen on the current RTL. Rows are written slot 0 first (L an LDP,
A an ADD, W an LDP with writeback, S a post-index LDR, a dash an invalid
slot) and are offered back to back on an empty pipeline under CRACK_MODE
0x3 with rename ready.

====================================== ========== ============== =================================
Rows                                   Charges    Latency        Scope
====================================== ========== ============== =================================
-L-LLLLA LLLAALL- LAAALLLL LLL-----    8 to 16    8, last row    specification's bound
---ALLLL LLLLLLLL
LLLALLL- ALLALLL- LLL-L-LA LLL----A    8 to 16    9 on row 8,    requirement only (Specification,
--LLL--L L-ALLA-L LLLL---A ---ALLLL               10 on row 9    section 3.7 exception)
LLLLLLLL
LLLLL--- ----LLLL, 40 times            10, 8      10             requirement only
---LLLLL LLLL----, 40 times            10, 8      11             requirement only
LLLLLLLA ALLLLLLL LLLLLLLA LLLLLLLL    15, 16     8, last row    specification's bound
LLLLLLLA, `rename_ready` low at one
edge from edge 2 to 6
the same, low at the fifth row's       15, 16     9, last row    requirement only
capture edge
the same, low at edge 8                15, 16     9, last row    neither (stall after capture)
copy loops of four and of eight        48, 88     13             requirement only
writeback pairs
====================================== ========== ============== =================================

The latency run therefore reports a worst latency of 13 against the
requirement, and the goal on `latency_cycles` fails with that figure and is
listed as a miss. Within the specification's bound its worst latency is 8,
and the run passes.

On an empty pipeline with rename ready, the admission of Specification,
section 3.3 leaves only the bounds D <= 24 and C + D <= 32. After a row
charged X is captured, `fetch_ready` must be high in the next cycle exactly
when X <= 24, and after a second row charged Y is captured at the next edge,
exactly when Y <= 24 and X + Y <= 32. The charges are those of the rows
before fusion. The stall run checks both in the cycle after each capture,
for rows with zero to three writeback pairs and with a post-index load in
slot 4.

A rate is counted over a window of whole cycles in the steady state, which
opens once the queues have filled (40 to 150 cycles after the first bundle)
and lasts 1,000 cycles in the peak workload and the no-crack run. Micro-ops
are counted as they are taken by rename and instructions as valid slots of
the bundles captured in the window. A figure per 1,000 cycles is the count
times 1,000 divided by the window's cycles.

9.5 Runs
--------

The runs are listed below with what each covers. The plusargs are those of
the bench entry of the design description. Every run also makes the checks
of section 9.3.

=========================== =================================================================================
Run                         Covers
=========================== =================================================================================
`+test=workload`            the peak workload of Specification, section 3.7 (CMP, B.cond, LDP, LDP, twice,
                            registers and immediates at random) for 1,300 rows, rename always ready; it
                            gives the activity for power; fails under 8 micro-ops per cycle; counters
`+test=latency`             rename always ready: peak rows, eight-LDP rows, seven ADD and an LDP, plain rows,
                            16, 16, 9 and 16 micro-ops back to back, A A S S S S A A (A eight LDPs, S one LDP
                            in slot 0), rows with a writeback pair in each slot followed by eight-LDP rows,
                            rows of seven LDPs and a writeback pair in each slot amid eight-LDP rows,
                            single-slot rows, rows of four fused pairs, random rows without writeback pairs
                            and with gaps, the directed sequences of section 9.4, the five-row sequence with
                            one stall edge swept over seven edges, and copy loops; every micro-op held to the
                            requirement (section 9.4); counters
`+test=nocrack`             eight plain instructions per row for 1,100 rows, then eight-LDP rows under
                            CRACK_MODE 0; fails under eight instructions per cycle in either
`+test=decode +seed=11`     rows of one class each (integer, branch, system, single load and store, writeback
                            forms, pair forms, FP, SIMD, UNDEF and raw words, and a mix of system and exception
                            encodings, literal loads and prefetches of every form, logical immediates with
                            random fields, and allocated encodings with one or two bits flipped), rows of
                            logical immediates only, and random rows with random slot
                            valid bits, under five configurations, rename ready 40% to 100%; counters checked
                            and cleared after each; every rename slot
`+test=fusion +seed=12`     each pattern at every slot pair under ten FUSE_EN values, two pairs in one row, a
                            pair starting in slot 7, near misses (Rd not 31, BICS, unallocated first or
                            second, SUB to ZR, registers that differ, 32-bit ADD, ADDS, LDR of another
                            register or of W, ADRP to register 31, ADR, post-index LDR) and invalid partner
                            slots; counters
`+test=crack +seed=13`      CRACK_MODE 3, 2, 1 and 0 over the cases of Specification, section 4.5 (LDP X0, X1,
                            [X0] included) at rotating slots, LDNP, STNP, SIMD pairs of every size, LDPSW and
                            writeback singles of every size, and random rows of pair and writeback forms;
                            then copy loops of four and of eight writeback pairs and one writeback pair per
                            row under CRACK_MODE 3
`+test=stall +seed=14`      `fetch_ready` after one and two rows on an empty pipeline (section 9.4, 18
                            cases), rename ready 50%, 15%, 90% and 70% with random and peak rows, two stalls
                            of 200 cycles with rows arriving, rows of one LDP in slot 0 while rename holds
                            (nothing lost, `fetch_ready` low for the last 60 cycles of the stall), a decode
                            hold with a row of slot 4 still in F0 followed by eight-LDP rows that keep the
                            bound, one stall cycle in every 10 to 13 with heavy rows, ready toggling
`+test=config +seed=15`     reset values and the whole map, writes with bits above the fields, writes to ID
                            and STATUS, ten unmapped or unaligned offsets, back-to-back counter reads,
                            configuration writes and counter reads during traffic, clear by write
`+test=reset_core +seed=16` core reset idle with STATUS during and after it, a bundle and accesses in the
                            first cycle after it; with rename stalled and the pipeline full; after FUSE_EN 0
                            and CRACK_MODE 0, with fusible and crackable rows offered at release; in traffic
                            at 40, 55 and 100 ns; asserted 0.1 ns to 53 ns after the setup of a configuration
                            write and of a counter read, in steps of 4Tc plus a random fraction of 1 ns,
                            which puts two or more points in every cycle of both transfers
`+test=reset_apb +seed=17`  APB reset idle with `fetch_ready` watched through it, a transfer held during it,
                            register values and counters after it; in traffic at 40, 60 and 80 ns; in each
                            cycle of a configuration write and of a counter read, as for the core reset
`+test=reset_both +seed=18` both resets at 40, 50 and 60 ns from a random start state (random rows, ready and
                            configuration); after the setup of a configuration write and of a counter read, as
                            for the core reset;
                            counter reads started in each `pclk` cycle from three before to seven after
                            `rst_n` falls and from four before to six after it rises
`+test=random +seed=19`     random rows of every class with gaps, random ready, configuration writes and a
                            core reset in traffic, counters after each step
=========================== =================================================================================

Every reset above lasts the minimum length of Specification, section 5.3.4
(40 ns) unless another length is given. After each reset the bench offers
rows that fuse and crack, and checks that they use the register values
(after an APB reset, 0xF and 0x3). The counters are read after every reset,
except in the sweeps over the cycles of a transfer and around the release,
where every other step reads one of them in turn and the steps between read
FUSED_PAIRS across the reset itself. The three reset runs take 5,900,
6,000 and 8,000 core cycles.

The figures that the runs print are listed below.

==================================== ================= =====================================================
Figure                               Run               Value
==================================== ================= =====================================================
uops_per_kilocycle                   workload          micro-ops out per 1,000 cycles in the window
workload_start_ns, workload_end_ns   workload          the window, for the power activity
latency_cycles                       latency           the worst latency of every micro-op with rename
                                                       ready, over all its scenarios (section 9.4)
instructions_per_kilocycle           nocrack           instructions in per 1,000 cycles, plain rows
copy_uops_per_kilocycle              crack             micro-ops out per 1,000 cycles, four writeback pairs
                                                       and four plain instructions a row
copy_latency_cycles                  crack             the worst latency in the copy loops (outside the
                                                       bound)
==================================== ================= =====================================================

Each run also prints the worst latency of each of its scenarios and the
rates of the eight-LDP, seven-ADD and writeback-pair rows. The latency run
prints the capture edge, charge and latency of every row of its directed
sequences, and the worst latency within the specification's bound. The latency
run's figure reaches the sign-off report, where the goal on
`latency_cycles` judges it.

9.6 Not covered
---------------

The items below are not verified by this bench.

* Scan shift and capture, which have their own simulation.
* Unknown values, which the four-state reset simulation covers. The bench
  runs two-state.
* Metastability. Every synchronizer first stage resolves to the new value,
  so the late-resolution bounds are allowed for but never reached.
* Clock ratios other than 1.176 ns and 10 ns.
* The greedy choice of the fusion resolver between overlapping pairs. No
  instruction is both the first and the second of a pattern, so no row
  at the ports has overlapping candidates.
* Counter wrap past 0xFFFFFFFF, which needs 2\ :sup:`32` events.
* `fetch_ready` in general. The bench has no cycle model of the admission
  or the compaction, so it checks `fetch_ready` exactly only on an empty
  pipeline, and otherwise through the latency of the rows that follow.

9.7 Open points
---------------

No point is open. The register fields of FP CCMP, the rm rule of FP
COMPARE and the COPY exceptions of the scalar COPY group are settled in
Specification, section 4.1.5 and Interface, section 2.5, and the model and
the classifier follow them.
