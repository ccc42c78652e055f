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
compares every micro-op that leaves with the model, in program order. It
also holds every micro-op of every run to the latency bound of section 3
while rename is ready. It is run by the sign-off check on the RTL and on
the netlists, once for each of the twelve runs of section 9.5.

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
Generators          tb/idu_stim.sv               random instructions of every class, pairs, the peak
                                                 workload's rows and rows written as slot strings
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
each cycle, ready except in every n-th cycle, low over a window of edges
counted from a sequence's first capture, or held off.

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

A row takes FUSE_EN and CRACK_MODE from the core copies at its capture
(section 2). The bench cannot see the copies, so it follows the APB side.
It keeps every configuration that the rows may use, oldest first. A write
to FUSE_EN or CRACK_MODE adds one when its setup phase starts, and after a
core reset the list starts again from the register values. A bundle is
matched against the newest configuration that is due for it and then
against later ones, so a row never returns to an older configuration and
no row mixes two. A configuration is due for every bundle captured after
its due edge, and for every bundle captured after a STATUS read of 0.

The due edge follows from the transfer times of section 5.2.4. A write
lands within 3Tc of its completing edge when the channel is idle, and
within 5Tp + 3Tc when a transfer is in flight. The bench takes a transfer
as in flight for 6Tp from its start, and a write that completes in that
time as starting 5Tp after the later of its completing edge and that
start, so a chain of writes adds up. The due edge is one `clk` edge after
the start plus 3Tc. The reload after a core reset counts as a transfer
started when `fetch_ready` rises, the reload after an APB reset as one
started 4Tp after `presetn` rises, and a STATUS read of 0 as the start of
one, because STATUS falls when the acknowledge is seen and the handshake
still returns to zero after it. Without these, a write shortly after a
reset or a STATUS poll was taken as landing on an idle channel, and the
copies were seen to change up to one Tp later than the due edge.

The counters are checked against the model's fused pairs and cracked
instructions, exactly when no bundle is open, and in traffic between the
count of the retired bundles and that count plus the most that the open
bundles can add.

9.3 Checks in every run
-----------------------

The checks below are made in every cycle of every run, each with the
section of this specification, or of the interface, that sets its rule. A
run passes when its last line is BENCH PASS. It ends with BENCH FAIL at the
fifth error, at its end with fewer, or at its watchdog. Latency misses are
counted to the end of the run and then count as one error, so every
sequence still prints its worst latency. A clock edge in the same time step
as the fall of a reset pin is not judged, because the design may take that
edge either way.

================== ===================================================================================
Rule               Check
================== ===================================================================================
Sections 2 and 4   micro-ops equal to the model, in program order, none left over and none missing
                   when traffic drains
Section 2.8        `rename_slot_valid` contiguous from slot 0 when `rename_valid` is high
Handshake          slots steady while `rename_valid` is high and `rename_ready` is low
Section 3          latency at most 8 for every micro-op held to the bound (section 9.4)
Section 3.3        `fetch_ready` after one or two rows on an empty pipeline, in the stall run
                   (section 9.4)
Sections 2.6, 3    `fetch_ready` in every cycle, and the micro-ops loaded at every take, equal to the
                   admission and take model while it runs (section 9.4)
Section 3.2        no entry written into a full queue of 8, in the same model
Section 3.3        capture edges of rows W W W X X X with rename low from edge 7, in the stall run
Section 3.6        eight entries in a queue after eight rows of eight, and after each of the four
                   rows of one or two slots, behind a stall, in the stall run
Section 3.5        eight micro-ops per cycle in the steady copy loops, in the latency and crack runs
Section 5.3.2      no bundle taken at a `clk` edge with `rst_n` low, and `rename_valid` and
                   `rename_slot_valid` low at every `clk` edge from the fall of `rst_n`
Section 5.3.5      `fetch_ready` rises 25.9 to 49.4 ns after a core reset alone and 32.4 to 55.9 ns
                   after both resets (the table's times, one Tc on each side and the late resolution)
Interface, 3.1     `apb_pready` low at every `pclk` edge with `presetn` low, high only in the access
                   phase, and `apb_prdata` 0 outside its last cycle and in every write or error
Interface, 3.1     `apb_pslverr` at every unmapped or unaligned offset, never at a mapped one except
                   a counter in core reset
Interface, 3.3.4   STATUS never reads 0x3, PENDING with CORE_RESET
Interface, 4.3     wait states at most 0 for ID, FUSE_EN, CRACK_MODE, STATUS and unmapped offsets and
                   6 for the counters, plus 3, 2 or 1 when the setup phase ends on the first, second
                   or third edge after an APB reset
Section 5.4.1      with `test_mode` high, a register read answered at the next `clk` edge, in the
                   reset_apb run
Watchdog           no output for 400 cycles with bundles open and rename ready, and a cycle limit for
                   each run
================== ===================================================================================

9.4 Latency and rates
---------------------

The latency of a micro-op is the number of `clk` edges from the edge at
which its bundle is captured in the bundle input register to the edge at
which the micro-op is loaded into the rename output register. The bench
finds the load edge as the edge before the first rising edge at which it
sees the micro-op with `rename_valid`.

A micro-op is held to the bound of 8 when the rename output register
loaded (`take_load`, that is `rename_ready` high or `rename_valid` low) at
every edge that its latency counts, from the edge after its bundle's
capture to its own load edge, or to the eighth edge after the capture if
it is loaded later, as section 3 states. A refusal at the capture edge
itself does not release it. The held micro-ops have no other scope: every
row, charge, configuration and run counts, and no micro-op is counted
apart. A core reset counts as a refusal. Rename low while `rename_valid` is
low refuses nothing, so such an edge does not take a micro-op out of the
check.

Every miss is printed with the bundle, its charge and its recent history,
and fails the run. Every run prints the worst latency of its held
micro-ops as the figure `latency_cycles`, except the workload, which
prints it as `workload_latency_cycles`. The sign-off command takes
`bench_latency_cycles` from the first run in the list that prints it,
which is the latency run, and `bench_max_latency_cycles` as the worst over
the eleven runs that print it.

The directed sequences are offered back to back from empty queues under
CRACK_MODE 0x3, and each prints its worst latency over its held micro-ops.
Rows are written slot 0 first: L an LDP, A an ADD, W an LDP with
post-index writeback (three micro-ops), S a post-index LDR and a dash an
invalid slot. The table below gives the latencies measured by the
sign-off command's bench check with the testbench of commit 5570389 on the
RTL of commit 2747315 (build/bench-r3). Rename is always ready unless the
row says otherwise. The worst latency of rows with a take refused in the
cycles that their latency counts is given in parentheses.

======================================================= ======= =============================================
Sequence                                                Run     Worst latency
======================================================= ======= =============================================
A A S S S S A A (A eight LDPs, S one LDP in slot 0)     latency 6
16, 16, 9 and 16 micro-ops                              latency 7
LLLLL--- ----LLLL, 40 times                             latency 6
---LLLLL LLLL----, 40 times                             latency 6
LLLALLL- ALLALLL- LLL-L-LA LLL----A --LLL--L L-ALLA-L   latency 6
LLLL---A ---ALLLL LLLLLLLL
-L-LLLLA LLLAALL- LAAALLLL LLL----- ---ALLLL LLLLLLLL   latency 6
copy loop, eight writeback pairs (LDP and STP, post-    latency 8, at 8,000 micro-ops per 1,000 cycles
index, 24 micro-ops a row)
four writeback pairs and four ALU                       latency 7, at 8,000
one writeback pair and seven ALU                        latency 6, at 8,000
W X Y (WWWWWWWW AAAAAAAA WWWWWWWW)                      latency 8
W X X Y and X W X Y X                                   latency 8
80 rows of W and X at random                            latency 7
WWWWWWWW LLLLLLLL, 20 times                             latency 8
a writeback pair in each slot, then eight LDPs          latency 7
seven LDPs and a writeback pair amid eight-LDP rows     latency 7
LLLLLLLA ALLLLLLL LLLLLLLA LLLLLLLL LLLLLLLA, rename    latency 8; the last row is captured at edge 7, and
low at one edge from 2 to 8                                     takes 8 with rename low there
AAAAAAAA WWWWWWWW WWWWWWWW AAAAAAAA WWWWWWWW L-------   latency 7 or 8 in each case (9)
WWWWWWWW AAAAAAAA, rename low at the capture edge of
one row, for rows 2 to 8, and at edge 7
CRACK_MODE between 0 and 3 on WWWWWWWW rows             config  8
CRACK_MODE between 0 and 1 on LLLLLLLL rows             config  7
CRACK_MODE between 0 and 1, and 2 and 3, on WWWWWWWW    config  7 and 7
CRACK_MODE between 0 and 3 on WLWLWLWL rows             config  8
AAAA---- ---W----, 10 times, rename low at one edge     stall   4 (5)
from 6 to 13 (one case each)
R0 to R5 (-------A WWWWWWWW AAAAAAAA AAAAAAAA A-------  stall   4 for R0, 7 for R5 (17); the takes of R1
WWWWWWWW), rename low for edges 3 to 16                         to R4 meet the stall
the same, R5 offered for capture at edge 15 to 21       stall   7 when captured at edge 18, 6 from edge 19
twelve rows of AAAAAAAA, rename low for edges 3 to 21   stall   7 (20), eight entries in a queue
WWWWWWWW WWWWWWWW AAAAAAAA LLLLLLLL WWWWWWWW            stall   7 or 8 for each release edge; the rows
AAAAAAAA, rename low from edge 2, ready again at edge           whose latency counts a refused take reach 12
3 to 10 (one case each)
======================================================= ======= =============================================

The capture-edge sequence is the one whose fifth row took 9 cycles in
release 1.0 with rename low only at its capture edge (edge 7 there). With
rename low at the capture edge of its fifth row (edge 8) the row is held
and takes 8 cycles.

On an empty pipeline with rename ready, the admission of section 3.3 takes
the bundle after a transfer at charge 24, and the rows ahead drain eight
charged positions a cycle, each from the edge at which it can first leave.
After a row whose charge on the pins is X is captured, `fetch_ready` must
therefore be high in the next cycle exactly when X - 8 + 24 <= 40, which
holds for every row. After a second row charged Y is captured at the next
edge, it must be high exactly when X + Y - 16 + 24 <= 40, that is
X + Y <= 32. The stall run checks both in the cycle after each capture for
29 cases, with zero to eight writeback pairs, a post-index load in slot 4
or 7, and pairs of rows on either side of the limit.

The same probe checks the pairs that surely fuse (section 3.1). A pair is
placed at slots n and n + 1, for each n from 0 to 6, among three writeback
LDPs and three LDPs, so that the row has 17 micro-ops before fusion, and
the row is offered behind a row of eight LDPs (charge 16). A counted pair
brings the pins' charge to 16 and `fetch_ready` must stay high, any other
pair leaves 17 and it must fall. The pairs are CMP and CMN (immediate,
shifted and extended register) and TST (shifted register and immediate)
with B.cond, and ADRP with ADD and with LDR, which are counted, TST with a
reserved bitmask immediate (N set with sf clear, an element of all ones,
or no element size), which does not fuse, and the thirteen near misses of
the fusion run, which do not fuse. The 322 probes run with FUSE_EN 0xF and
again with FUSE_EN 0, under which no pair is counted.

One sequence checks the admission of a refused bundle on its own charge
during a stall. Rows W W W X X X are offered from empty queues with rename
low from edge 7 to edge 60, while the output register holds micro-ops of
the first row. By section 3.3 the rows must be captured at edges 1, 2, 6
and 8. When the decision for edge 8 is taken, the queues hold 32 charged
positions after edge 7 and the third W 24 more in F0, so X fits on its own
charge (32 + 24 + 8 = 64) but not at 24, and it is captured while rename is
low.

The bench also runs a model of the admission and the take at the level of
rows, written from sections 2.6 and 3.1 to 3.3. For every
captured row it keeps the charge on the pins (the count before fusion less
the pairs that surely fuse), the charge after fusion, the slot counts after
fusion and the position of each entry's last micro-op. At each edge it
takes at most eight micro-ops from rows O and O + 1 when the output
register loads, pops the entries that the take completes, releases the
charges, writes the R row, counts each slot's entries and fails any entry
written into a full queue of `QUEUE_DEPTH` 8, and applies the bounds with
q as section 3.3 gives it. `fetch_ready` must equal the model's value in
every cycle, and the number of micro-ops loaded at each take must equal
the model's take. The model starts from empty queues under a configuration
that is due and not in flight, stops at any configuration write and at any
reset, and starts again once every bundle has left. The share of cycles in
which it ran is given with the results of section 9.5.

A rate is counted over a window of whole cycles in the steady state, which
opens once the queues have filled (30 to 150 cycles after the first
bundle) and lasts 1,000 cycles in the peak workload and the no-crack run
and 100 to 150 cycles elsewhere. Micro-ops are counted as they are taken by
rename and instructions as valid slots of the bundles captured in the
window. A figure per 1,000 cycles is the count times 1,000 divided by the
window's cycles.

9.5 Runs
--------

The runs are listed below with what each covers. The plusargs are those of
the bench entry of the design description. Every run also makes the checks
of section 9.3, the latency check included.

=========================== =================================================================================
Run                         Covers
=========================== =================================================================================
`+test=workload`            the peak workload of Specification, section 3.5 (CMP, B.cond, LDP, LDP, twice,
                            registers and immediates at random) for 1,300 rows, rename always ready; it
                            gives the activity for power; fails under 8 micro-ops per cycle; counters
`+test=latency`             rename always ready: steady peak, eight-LDP, seven-ADD-and-an-LDP and plain rows,
                            the three copy loops (each failing under 8 micro-ops per cycle), 16, 16, 9 and 16
                            micro-ops, A A S S S S A A, the sequences of section 9.4 with rows of 24 and 8,
                            rows with a writeback pair in each slot followed by eight-LDP rows, rows of seven
                            LDPs and a writeback pair amid eight-LDP rows, single-slot rows, rows of four
                            fused pairs, random rows of every class with gaps, the five-row sequence with
                            one low edge swept over edges 2 to 8, and the capture-edge sequence with rename
                            low at the capture edge of each row in turn; counters
`+test=nocrack`             eight plain instructions per row for 1,100 rows, then eight-LDP rows under
                            CRACK_MODE 0; fails under eight instructions per cycle in either
`+test=decode +seed=11`     rows of one class each (integer, branch, system, single load and store, writeback
                            forms, pair forms, FP, SIMD, UNDEF and raw words, and a mix of system and exception
                            encodings, literal loads and prefetches of every form, logical immediates with
                            random fields, and allocated encodings with one or two bits flipped), rows of
                            logical immediates only, and random rows with random slot
                            valid bits, under five configurations, rename ready 40% to 100%; counters checked
                            and cleared after each; every rename slot; then every element size and run
                            length of the logical immediates, 32-bit and 64-bit, each in every slot
`+test=fusion +seed=12`     each pattern at every slot pair under ten FUSE_EN values, two pairs in one row, a
                            pair starting in slot 7, near misses (Rd not 31, BICS, unallocated first or
                            second, SUB to ZR, registers that differ, 32-bit ADD, ADDS, LDR of another
                            register or of W, ADRP to register 31, ADR, post-index LDR) and invalid partner
                            slots; counters; then the pair_rows test of section 9.11
`+test=crack +seed=13`      CRACK_MODE 3, 2, 1 and 0 over the cases of Specification, section 4.5 (LDP X0, X1,
                            [X0] included) at rotating slots, LDNP, STNP, SIMD pairs of every size, LDPSW and
                            writeback singles of every size, and random rows of pair and writeback forms;
                            then the copy loops of eight and of four writeback pairs and one writeback pair
                            per row under CRACK_MODE 3, each failing under 8 micro-ops per cycle
`+test=stall +seed=14`      `fetch_ready` after one and two rows on an empty pipeline (section 9.4, 29
                            cases), the 322 pair probes, the capture edges of W W W X X X, one refused take
                            swept over rows AAAA---- ---W----, the R0 to R5 sequence, twelve rows of eight
                            behind a stall and the release sweep of section 9.4, rename ready
                            50%, 15%, 90% and 70% with random and peak rows, two stalls of 200 cycles with
                            rows arriving, rows of one LDP in slot 0 while rename holds (nothing lost,
                            `fetch_ready` low for the last 60 cycles of the stall), rows of one or two slots
                            that fill their queues to eight entries under a stall followed by eight-LDP
                            rows, one stall cycle in every 10 to 13 with heavy rows, ready toggling
`+test=config +seed=15`     reset values and the whole map, writes with bits above the fields, writes to ID
                            and STATUS, ten unmapped or unaligned offsets, back-to-back counter reads,
                            configuration writes and counter reads during traffic, CRACK_MODE written six
                            times under steady LDP and post-index LDP loops (section 9.4), clear by write
`+test=reset_core +seed=16` core reset idle with STATUS during and after it, a bundle and accesses in the
                            first cycle after it; with rename stalled and the pipeline full; after FUSE_EN 0
                            and CRACK_MODE 0, with fusible and crackable rows offered at release; in traffic
                            at 40, 55 and 100 ns; asserted 0.1 ns to 53 ns after the setup of a configuration
                            write and of a counter read, in steps of 4Tc plus a random fraction of 1 ns,
                            which puts two or more points in every cycle of both transfers; then the
                            status_reset and rename_reset tests of section 9.11
`+test=reset_apb +seed=17`  APB reset idle with `fetch_ready` watched through it, a transfer held during it,
                            register values and counters after it; in traffic at 40, 60 and 80 ns; in each
                            cycle of a configuration write and of a counter read, as for the core reset;
                            then six register reads with `test_mode` high, entered and left under APB reset
`+test=reset_both +seed=18` both resets at 40, 50 and 60 ns from a random start state (random rows, ready and
                            configuration); after the setup of a configuration write and of a counter read, as
                            for the core reset;
                            counter reads started in each `pclk` cycle from three before to seven after
                            `rst_n` falls and from four before to six after it rises
`+test=random +seed=19`     first the register cases of Interface, sections 3 and 4 from the reset values
                            (the map, writes without effect, counter reads and clears in traffic, FUSE_EN
                            and CRACK_MODE writes with rows in flight, accesses around each reset, test
                            mode), then random rows of every class with gaps, random ready, configuration
                            writes and a core reset in traffic, counters after each step
=========================== =================================================================================

Every reset above lasts the minimum length of Specification, section 5.3.4
(40 ns) unless another length is given. After each reset the bench offers
rows that fuse and crack, and checks that they use the register values
(after an APB reset, 0xF and 0x3). The counters are read after every reset,
except in the sweeps over the cycles of a transfer and around the release,
where every other step reads one of them in turn and the steps between read
FUSED_PAIRS across the reset itself.

The results of the twelve runs are listed below, from the sign-off
command's bench check of the release 1.6 top (configuration idu_top_r16,
run release-8, every run BENCH PASS). Held micro-ops are
those of section 9.4, and the last column gives the most entries that the
admission model counted in one queue. The admission model checks few
cycles in the reset runs, because it stops at every reset and
configuration write.

=========================== ======== =========== ======== ================ ===========
Run                         Cycles   Held        Worst    Cycles checked   Most
                                     micro-ops   latency  by the model     entries
=========================== ======== =========== ======== ================ ===========
`+test=workload`            1,856    13,000      6        1,735 (93%)      2
`+test=latency`             5,546    33,778      8        5,425 (98%)      3
`+test=nocrack`             1,907    12,000      4        1,621 (85%)      1
`+test=decode +seed=11`     5,539    11,117      6        4,753 (86%)      8
`+test=fusion +seed=12`     11,307   58,013      6        9,525 (84%)      2
`+test=crack +seed=13`      3,019    10,119      8        2,236 (74%)      2
`+test=stall +seed=14`      11,950   17,227      8        11,496 (96%)     8
`+test=config +seed=15`     6,782    18,669      8        2,740 (40%)      2
`+test=reset_core +seed=16` 10,595   3,768       6        2,193 (21%)      7
`+test=reset_apb +seed=17`  6,456    1,870       6        896 (14%)        2
`+test=reset_both +seed=18` 8,032    526         6        1,205 (15%)      3
`+test=random +seed=19`     12,031   25,680      6        6,022 (50%)      8
=========================== ======== =========== ======== ================ ===========

The figures that the runs print are listed below.

==================================== ================= =====================================================
Figure                               Run               Value
==================================== ================= =====================================================
uops_per_kilocycle                   workload          micro-ops out per 1,000 cycles in the window (8,000)
workload_start_ns, workload_end_ns   workload          the window, for the power activity
workload_latency_cycles              workload          the worst latency of the held micro-ops (6)
latency_cycles                       every other run   the worst latency of the run's held micro-ops; 8 in
                                                       the latency run, 8 at most over the others
instructions_per_kilocycle           nocrack           instructions in per 1,000 cycles, plain rows (8,000)
copy_uops_per_kilocycle              crack             micro-ops out per 1,000 cycles, eight writeback pairs
                                                       a row (8,000)
copy_latency_cycles                  crack             the worst latency in the copy loops (8)
==================================== ================= =====================================================

Each run also prints the worst latency of each of its scenarios and
sequences. The latency and stall runs print the capture edge, charge and
latency of every row of their short sequences, and mark the rows that are
not held.

9.6 Coverage and mutants
------------------------

The sign-off command's coverage and mutant checks ran on the revision 3
RTL in the sign-off of the top (run top-5, testbench of commit b8f8696),
with every run passing. The results are given in the following table,
with release 1.0's for comparison.

=============================== ================ ================ ======================
Check                           Revision 3       Release 1.0      Bar
=============================== ================ ================ ======================
Lines                           569 of 569       607 of 607       90%
Branches                        373 of 373       392 of 392       90%
Mutants over all modules        29 of 30 caught  28 of 30 caught  26 of 30
Mutants in control logic        16 of 20 caught  17 of 20 caught  14 of 20
=============================== ================ ================ ======================

Two tests were added for mutants of the revision 3 draw: pairs whose words
stay on the pins with the first, the second or both slots invalid (tile 0's
registered next-slot valid bit stuck at 1), and rows of 10 or 15 micro-ops
ahead of writeback pairs on X0 to X15, which put a base update into rename
slot 6 (bit 30 of that update stuck at 1). Each fails its run with its
mutant on.

Four tests were added for mutants that earlier draws left alive: the pair
probes (TST with N set counted as a sure pair), the capture edges of
W W W X X X (a refused bundle never fitting on its own charge), the reads
in test mode (the APB clock select stuck at `pclk`) and the refused take
over rows AAAA---- ---W---- (the third micro-op of a writeback pair in
row O + 1 missing from the selects prepared for no take). Each fails its
run with its mutant on. The admission model fails the stall run for 25 of
the 150 mutants of the same draw. The five mutants that survive in run
top-5 are listed below. No port can show any of them.

======================================================= ===============================================
Mutant                                                  Reason no port shows it
======================================================= ===============================================
u_tile7.u_pair: addsub_shift stuck at 1, the ANDS test  tile 7 has no partner slot, so its next_valid
of test_first stuck at 0, the first term of             is tied low and its pair candidate is 0
compare_first stuck at 0 (three mutants)                whatever its first-slot decode gives
u_tile0.u_immediate.u_bitmask.replicated: run_end[1]    for a bit position that is a multiple of 4, or
stuck at 0 in one bit's compare                         63, no allocated logical immediate gives a
                                                        different mask, and unallocated ones decode as
                                                        UNDEF, whose immediate is the instruction word
u_tile1.u_queue.head_copy: reset inverted               the copy reloads from the reset head at the
                                                        first edge after reset, so it differs only
                                                        while the queue is empty, the selects are
                                                        reset and nothing is read
======================================================= ===============================================

The bitmask sweep of the decode run puts every element size and run length
of the logical immediates, 32-bit and 64-bit, in every slot, so every bit
position at which the mutant can differ is reached in tile 0.

The tile's own sign-off of release 1.1 (run release-3, the same testbench)
caught 28 of its 30 mutants over all modules, with one more proved
equivalent, and 20 of 20 in control logic. Its two survivors are listed
below. Neither is a weakness of the bench. In a simulation without delays
no sequence at the ports can tell either mutant from the RTL.

======================================================= ===============================================
Mutant                                                  Reason no port shows it
======================================================= ===============================================
u_queue.g_entry[7].u_clock_gate: clock inverted at      entry 7 then loads at the falling edge of the
pin CLK of u_icg                                        write cycle instead of the rising edge that
                                                        ends it. Its write data and enable come from
                                                        flops of clk (D2 and the resolver), so it loads
                                                        the same values, and it is never live while it
                                                        is written (a full queue is never written,
                                                        section 3.2), so nothing reads it in that half
                                                        cycle
u_queue.head_copy: address of the reset write of        group 0's head copy is not reset, while group
group 0 with bit 2 inverted                             4's is reset twice. The copy reloads from the
                                                        reset head at the first edge after reset, so it
                                                        differs only while the queue is empty and
                                                        nothing is read
======================================================= ===============================================

The first survivor is a real change of the clock structure. It leaves the
paths into entry 7 half a cycle to settle, and in scan shift it would make
entry 7's flops shift half a cycle early. The RTL has no scan chain, so
only timing and the scan shift simulation of the netlist could show it,
and neither runs on mutants.

The revision 4 RTL (select codes and one network module per tile row) ran
the same checks with the testbench unchanged (run top-6). Lines and
branches were all covered (578 of 578 and 373 of 373), and 29 of 30 and 16
of 20 mutants were caught. The five survivors are the five listed above, so
no mutant of the new select logic survived that draw.

The review of revision 4 named two weaknesses of the testbench for the
select network, which is locked for this release (DR-21 and DR-26). In the
peak workload consecutive queue entries of a tile can hold the same
instruction, so a wrong code between cand0 and cand1 can give the same
micro-op bits there. Only the decode, random and crack runs, whose rows
differ, can show such a fault. Random window states also reached 335 of
the 336 possible (rename slot, tile, code) combinations, so one decode
term may go unexercised. The patched bench of release 1.3 closes both
gaps: it takes all 336 combinations, and a planted swap and a planted
decode term fail its stall run (section 9.9).

9.7 Not covered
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
* Counter wrap past 0xFFFFFFFF in release 1.2, and saturation at
  0xFFFFFFFF in release 1.3. A counter gains at most 4 events a cycle
  (FUSED_PAIRS) or about 4 sustained (CRACKED), so either takes about
  2\ :sup:`30` cycles, far beyond a bench run, and the netlists that the
  bench also runs on have no path to preset a count. The configuration
  unit bench tests saturation instead (section 9.9).
* `fetch_ready` and the take while a configuration transfer may be in
  flight, within 6Tp of one, and after a reset until the design is empty
  again. The admission model stops there, and the bench checks those
  cycles only through the latency and the micro-ops of the rows.
* The edge at which the core copies change. The bench matches a row
  captured before a write is due against either configuration, so a copy
  that changes up to that due edge late or early is not seen.

9.8 Open points
---------------

No point is open. The register fields of FP CCMP, the rm rule of FP
COMPARE and the COPY exceptions of the scalar COPY group are settled in
Specification, section 4.1.5 and Interface, section 2.5, and the model and
the classifier follow them.

9.9 Release 1.3 tests
---------------------

The bench and the model of release 1.3 are those of release 1.2 with the
patches of ``eco/`` applied (section 11). The patched bench adds the cases
below within the twelve runs of section 9.5, with the checks of section
9.3 in every run. The sign-off command runs it on the release 1.3 RTL and,
in its gatesim check, on the resynthesized and the ECO netlists.

================================================== ===================== =====================================
Case                                               Run                   Expected
================================================== ===================== =====================================
every prefetch form (PRFM with an unsigned         decode                types 00 to 10: LOAD micro-ops of
offset, PRFUM, PRFM literal, PRFM with a register                        kind PRFM; type 11: the HINT
offset with each of its four options) of every                           micro-op of Interface, section 2.10;
type in every slot, under CRACK_MODE 3, 0, 1, 2                          unallocated neighbours with type 11:
and a random setting                                                     UNDEF
a prefetch right after an ADRP to the same         fusion                no fusion
register, of type 11 and of types 00 to 10
a prefetch of type 11 between a compare and its    fusion                no fusion
B.cond, and in front of a B.cond
prefetches of type 11 between cracked forms        crack                 the cracked sequences unchanged
under each crack mode
ID read, writes to the read-only registers,        config                0x49445502
reads after an APB reset and in test mode
clears written with all ones, rows of four fused   config                exact counts, saturating in the
pairs and of eight cracks with reads between, one                        bench's own totals; rows of type 11
counter cleared while the other counts, rows of                          prefetches count as neither
type 11 prefetches
56 three-row sequences in which a tile's cand1     stall                 every bit of ``rename_uop`` equal
leaves into rename slots 1 to 7 while cand0 holds                        to the model (DR-21, DR-26)
another micro-op
every register-branch opcode with every Rn, in     decode                the micro-ops of section 4.1.3
every slot
================================================== ===================== =====================================

Over the sweep of the stall run every one of the 336 (rename slot, tile,
code) combinations of the select network is taken, where the release 1.2
bench took 275 (a coverage probe in a scratch copy, not in the project).
The combination that random window states reach least is rename slot 3,
tile 7, code 6 (cand1 micro-op 2), found by analysis and by sampling
2 x 10\ :sup:`8` random window states, and the sweep takes it with the rows
``A-------``, ``-------A``, ``-------W`` while rename is low. The
register-branch sweep was added after the tile's first mutant draw left
two survivors in that decode (Rn bit 1 stuck at 1 in the test for Rn = 31
of ERET and DRPS, and the ERET opcode compare stuck at 1).

The top bench cannot bring a counter to saturation (section 9.7), and the
config run prints a note that saturation is not reached. Its one uncovered
branch is the saturating choice of ``idu_config_counter``, so the top's
branch coverage is 376 of 377 (lines 579 of 579), and the tile's 237 of
237 (lines 239 of 239). The patched configuration unit bench (``make
eco-unit-config``) presets the count between clock edges and checks both
counters in 1,162 checks a run, at every clock pair and random start of
``unit-config``:

* every increment that the registered input holds (0 to 7 for FUSED_PAIRS,
  0 to 15 for CRACKED) from each start within 16 of 0xFFFFFFFF, 544 sums
  below, on and above all ones
* runs that reach all ones and hold it, and 200 cycles of random
  increments at all ones
* 38 clears at saturation, on the edge after a carry, and on the edge
  before a count saturates, each followed by the clear cycle's increment
* 30 reads whose snapshot meets a count that just carried, landed on or
  held all ones, or stands one below
* a core reset at all ones, with the increments stopped and running

The faults below are planted by the sign-off command's faults check, each
in a copy of the project, and each fails the test named, which passes
without it (runs eco-1 and release-5). Faults (c) and (d) pass every run of
the release 1.2 bench, so only the new sweep catches them.

===================================== ======= ==========================================================
Fault                                 Level   Test that fails, and its first failing line
===================================== ======= ==========================================================
(a) prefetch type test for 01, not 11 tile,   patched bench, 10 of 12 runs ("micro-op stream differs
                                      top     from the model at bundle 2617" in the latency run)
(b) ID 0x49445503                     top     patched bench, config run ("APB 000 read 49445503,
                                              expected 49445502")
(c) tile 6's cand1 micro-op 2 taken   top     patched bench, stall run ("micro-op stream differs from
from cand0 (DR-21)                            the model at bundle 810")
(d) code 6 of tile 7 selects nothing  top     patched bench, stall run (bundle 831, micro-op 2 of slot
in rename slot 3 (DR-26)                      7 all zeros)
(e) saturation one count early        top     unit bench ("saturation: FAIL, 144 errors")
(f) wrap at a sum of 0x100000000      top     unit bench ("saturation: FAIL, 2152 errors")
===================================== ======= ==========================================================

The mutant checks of release 1.3 caught 29 of 30 and 16 of 20 at the top,
and 28 of 30 and 20 of 20 in the tile, where one more mutant was proved to
change no output (run release-5). The top's five survivors are those of
release 1.2. In an earlier run on main the proof also settled the top's
head-copy reset mutant (17 of 20), which in run release-5 stayed
undecided and counts as a survivor. Two top mutants fell in changed code (the
saturating choice of the counter, bit 10 stuck at 1, and ``select_id``
inverted) and both were caught. No mutant was drawn in the prefetch
detector, whose logic fault (a) and the decode cases test. The survivors
are those of release 1.2 with their reasons in section 9.6.

The bench reads ``tb/idu_tb_registers.svh`` by its path from the
project's root, so it takes the frozen copy of that file, and a patch of it
in ``eco/`` would not take effect. No patch of release 1.3 touches it.

9.10 Release 1.5 tests
----------------------

The bench and the model of release 1.5 are those of release 1.4 with the
patches of ``eco/metal/`` applied (section 13). The patched bench adds the
cases below within the twelve runs of section 9.5, with the checks of
section 9.3 in every run, and reads ID 0x49445503 wherever the release 1.3
cases of section 9.9 read 0x49445502. The sign-off command runs it on the
release 1.5 RTL and, in its gatesim check, on the resynthesized and the
metal-only netlists.

================================================== ===================== =====================================
Case                                               Run                   Expected
================================================== ===================== =====================================
prefetches of type 11 in each of seven forms       decode                the HINT micro-op of Interface,
(unsigned offset, PRFUM, literal, register offset                        section 2.10, with rm = 0b111111
with UXTW, LSL, SXTW and SXTX, S toggled), 32
rows each, so that every slot sees every Rt[2:0],
every Rn from 0 to 31 (SP included) and every Rm
prefetches of types 00, 01 and 10 in every form    decode                LOAD micro-ops of kind PRFM, as in
and slot, and HINT instructions                                          release 1.4; HINT with rm = 0b011111
literal prefetches of type 11 whose address lies   decode                rm = 0b111111, the only field that
from 0x1900 to 0x197C                                                    tells them from a HINT instruction
ID read                                            config                0x49445503
================================================== ===================== =====================================

Beside the model, the bench forms the fields of every prefetch and HINT
micro-op of all twelve runs again from the interface's field tables: rm =
0b111111 for a prefetch of type 11, rm = 0b011111 for a HINT instruction,
and every field of release 1.4's PRFM micro-op for types 00 to 10. A
completeness check fails the decode run if a form and slot pair misses a
value of Rt[2:0], Rn or Rm. The decode run prints the count of micro-ops
checked, 2,198 of type 11, 1,371 of types 00 to 10 and 185 HINT
instructions (run metal-1). The tile's unit test (``make
metal-unit-tile``) takes the patched model, and its prefetch words carry
random register fields, not a sweep.

The faults below are planted by the sign-off command's faults check on
the release 1.5 sources, each in a copy of the project, and each fails the
test named, which passes without it (run metal-1). Faults (c) to (h) are
those of sections 9.9 and 11 carried to release 1.5, with (d) planting
0x49445507 where release 1.4's fault planted 0x49445503.

======================================= ======= ==========================================================
Fault                                   Level   Test that fails
======================================= ======= ==========================================================
(a) no marker on the literal form       tile,   patched bench, 8 of 12 runs, the first the latency run
                                        top
(b) the marker on prefetches of type 10 tile,   patched bench, 9 of 12 runs, the first the latency run
                                        top
(c) the marker on HINT instructions     tile,   patched bench, 7 of 12 runs, the first the latency run
                                        top
(d) ID 0x49445507                       top     patched bench, config run ("read 49445507")
(e) the release 1.4 ID, 0x49445502      top     patched bench, config run ("read 49445502, expected
                                                49445503")
(f) prefetch type test for 01, not 11   tile,   patched bench, 10 of 12 runs
                                        top
(g) tile 6's cand1 micro-op 2 taken     top     patched bench, stall run (bundle 810)
from cand0 (DR-21)
(h) code 6 of tile 7 selects nothing in top     patched bench, stall run (bundle 831)
rename slot 3 (DR-26)
(i) saturation one count early          top     ``make metal-unit-config`` ("saturation: FAIL")
(j) wrap at a sum of 0x100000000        top     ``make metal-unit-config`` ("saturation: FAIL")
======================================= ======= ==========================================================

The bench's own interface check was also seen to fail on scratch copies in
which the marker was planted in both the RTL and the model, on HINT
instructions and on type 10, where the model comparison alone passes.

The mutant checks of release 1.5 caught 28 of 30 and 20 of 20 in the
tile, and 29 of 30 and 17 of 20 at the top, where one more mutant of each
draw was proved to change no output (run metal-1). The survivors are
those of section 9.6 with their reasons: in the tile the clock-gate input
of queue entry 7 inverted and an address bit of the head copy's reset
write, at the top the three mutants of tile 7's pair detector, which has
no partner slot, and bit 1 of the bitmask decoder's ``run_end`` stuck at
0, which no allocated immediate reaches. No mutant was drawn in the lines
of E4 or E5, so faults (a) to (e) test them. The top's one uncovered
branch is still the saturating choice of ``idu_config_counter`` (branches
378 of 379, lines 579 of 579), and the tile covers 239 of 239 lines and
branches.

As in release 1.3, the bench reads ``tb/idu_tb_registers.svh`` by its path
from the project's root. Its reads name ``ID_VALUE``, which the patched
``tb/idu_tb.sv`` sets, so no patch of that file is needed.

9.11 Release 1.6 tests
----------------------

The bench and the model of release 1.6 are those of release 1.5 with the
patches of ``eco/release_1_6/`` applied (section 14). The bench holds
twelve runs at most, so each new test runs inside an existing run after
that run's own cases, and alone by its own ``+test`` name. The checks of
section 9.3 run in every run, with STATUS never reading 0x3 and both valid
outputs low at every `clk` edge from the fall of `rst_n`, and the
admission model and the pair probes of section 9.4 count the sure pairs
of section 3.1.

=========================== ==================================================== ===========================
Test, run                   Cases                                                Expected
=========================== ==================================================== ===========================
status_reset, inside        six FUSE_EN writes in traffic; `rst_n` falls 2, 4    0x2 until the reset is
reset_core                  or 6 ns after each write's setup edge and stays low  seen, then 0x1, and 0x1
                            150 ns; six STATUS reads back to back, starting at   from 2Tc + 2Tp after the
                            two points one `pclk` apart (36 reads, 33 with       fall; never 0x3
                            CORE_RESET 1)
rename_reset, inside        rows of eight ADD X1, X1, #1 every cycle, rename     `rename_valid` and
reset_core                  always ready; eight core resets, one in each 75 ps   `rename_slot_valid` low
                            band from 200 to 800 ps after an edge that loaded    1 ps after the fall and
                            the rename register                                  20 ps before the next edge
pair_rows, inside fusion    FUSE_EN 0xF, CRACK_MODE 0x3, every slot valid, one   8,000 micro-ops per 1,000
                            row offered every cycle for 2,000 cycles: the peak   cycles for each row; each
                            workload with its pairs one slot later, with TST     row 12 micro-ops before
                            immediate for CMP, and LDPs with ADRP and ADD in     fusion and 10 after
                            slots 3 and 4 and ADRP and LDR in slots 5 and 6
=========================== ==================================================== ===========================

Each test fails on release 1.5's RTL and passes on release 1.6's (run
r16-bench-1). The faults below are planted by the sign-off command's
faults check on the release 1.6 sources, each in a copy of the project,
and each fails the run named, which passes without it (run release-8).
Faults (a) to (j) of section 9.10 are carried to the release 1.6 sources
and are caught by the same runs, (i) and (j) by ``make r16-unit-config``.

======================================= ======= ==========================================================
Fault                                   Level   Run that fails
======================================= ======= ==========================================================
(k) PENDING not qualified by the core   top     reset_core, in its status_reset part ("STATUS read
status, as in release 1.5                       00000003: PENDING high while CORE_RESET reads 1")
(l) `rename_valid` without the core     top     reset_core ("rename_valid 1, rename_slot_valid 00000000 at
reset gate                                      clk edge 1 of the core reset")
(m) `rename_slot_valid` without the     top     reset_core ("rename_valid 0, rename_slot_valid 11111111
core reset gate                                 at clk edge 1 of the core reset")
(n) sure pairs only in slots 2k and     top     fusion, in its pair_rows part (`fetch_ready` against the
2k + 1, as in release 1.5                       admission model)
(o) TST immediate pairs not counted     top     fusion, in its pair_rows part (`fetch_ready` against the
                                                admission model)
(p) TST immediate counted with a        top     stall (`fetch_ready` high after a reserved-immediate
reserved bitmask immediate                      probe)
======================================= ======= ==========================================================

The mutant checks of release 1.6 caught 28 of 30 and 20 of 20 in the
tile, and 29 of 30 and 17 of 20 at the top, with one more mutant of each
level proved to change no output (run release-8). The survivors are those
of section 9.10 with their reasons. The top's proved mutant writes tile
1's head copies with the core reset inverted: the copies keep their old
value through a reset instead of 0b00000001, and the first write after
it, which comes before any entry can be read, replaces it. The proof of
that mutant ends within its time only on a quiet machine: in the run that
recorded the release 1.6 figures, beside three DRC runs, it did not end,
and the mutant stood as a fifth survivor (16 of 20).
The top's one uncovered branch is still the saturating choice of
``idu_config_counter`` (branches 378 of 379, lines 579 of 579), and the
tile covers 239 of 239 lines and branches.

The tests have limits of their own. The status_reset test reads STATUS at
`pclk` edges 2 to 13 after the write's setup edge, with the bench's own
APB driver and at the rated clocks only; the every-run STATUS check
judges only the reads that the runs make, and the window it guards is one
`pclk` cycle. The rename_reset test infers a transfer from the pin values
20 ps before the edge, with no rename unit modelled. The pair_rows test
has three row kinds; CMN, the extended and shifted register forms and TST
(shifted register) in odd slots are reached by the pair probes, not by a
rate. The admission model takes its pair rules from the reference model's
decode, so a fault shared by the model and the RTL would not show, and
the drain model's compare kind stands for every compare, test and ADRP
first instruction (run drain-4). The configuration unit test does not
reach the cycle in which PENDING met CORE_RESET. A test that runs after
another in the same run is not reached when the first stops at its fifth
error.
