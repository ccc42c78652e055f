.. ============================================================================
.. flow_control.rst
.. Specification section 3, flow control and latency
.. ============================================================================

3 Flow control and latency
==========================

Input is paced at the fetch port, so that excess bundles wait in fetch and
not inside the pipeline. The top charges every row with a number of
micro-op positions, predicts from those charges the backlog that the next
bundle will find when it could first leave, and raises `fetch_ready` only
when that backlog plus the bundle's own charge can leave within the
latency bound. Once captured, a row moves one stage per cycle and is always
written into the queues, because the same bound keeps every queue below
full (section 3.6).

Latency is counted for every micro-op, from the edge e at which its bundle
is captured in the bundle input register to the edge at which the micro-op
is captured in the rename output register. It is at most 8 for every
micro-op of every row sequence whenever `rename_ready` is high in every
cycle that the latency counts, that is, in cycles e to the cycle before the
micro-op's own capture, so that the rename output register loads at every
edge from e + 1 to that capture. A stall confined to edge e (`rename_ready`
low in cycle e - 1 only) lies outside those cycles, so the bound covers
that row like any other. A row that finds the queues empty reaches the
rename output register at edge e + 4 (latency 4), and its last micro-op
leaves by edge e + 5 for a row of 16 micro-ops and by edge e + 6 for a row
of 24.

3.1 Row charge
--------------

A row of n micro-ops is charged

.. code-block:: text

   charge = max(8, n)        (0 for a row without a valid slot)

The floor of 8 counts a sparse row as a whole rename cycle, because the
window never takes from row O + 2, so a short row can end a cycle's take.
A three-micro-op crack needs no surcharge, because every micro-op of the
window is visible (section 2.6).

In F0 the count-only predecode forms each slot's micro-op count from the
fetch pins, using the same crack classes as the tile (Specification,
section 4.3) and the core copy of CRACK_MODE that the tiles capture with
the row. It also finds the pairs that surely fuse: a compare or test with a
zero destination (CMP or CMN immediate, shifted or extended register, TST
shifted register, and TST immediate whose bitmask immediate is not
reserved) followed by B.cond, and ADRP followed by ADD or LDR of the same
register, each under its FUSE_EN bit, with both slots valid, in slots n and
n + 1 for n = 0 to 6. Each pattern uses the encoding masks of the tile's
pair detector (Specification, section 4.2), register 31 and the reserved
encodings of the first instruction included, so a pair counted here is
always a pair candidate of the tile. No instruction is both the first and
the second of a pattern, so such candidates never overlap and the
resolver's greedy pairing fuses each one: each lowers the count by one. The
F0 count is therefore never below the count after fusion. The top's
slot-count register keeps the eight slot counts of the row in F0, and that
row's charge is formed from them in the next cycle. In D1 the row keeps
that charge. When the row enters the R register its charge is formed again
from the counts after fusion, so it can only fall. The largest charge is
24.

Once written, a row's charge stays in its descriptor (section 2.5). The
charged backlog Q is the sum of the remaining charges of the rows in the
queues. A take lowers it by the micro-ops taken, and a row that completes
releases the rest of its charge at once. Only row O can be partly taken,
and it keeps at least its remaining micro-ops as charge.

Every cycle in which rows are present and the rename output register loads
removes at least min(8, Q) charged positions. Either it takes eight
micro-ops, or it completes row O and row O + 1 is absent or completes too.
In the second case it releases all of row O and, when present, all of
row O + 1, which carries a charge of at least 8 because it is untouched.

3.2 Queue writes
----------------

The row in D3 writes one entry into the queue of each slot that has a
micro-op in it, at the end of D3, whatever the queues hold and whatever
rename does. No stage of the pipeline is ever stopped. Release 1.0 had a
decode hold that stopped F0 to D2 when a slot's queue was full, with an
occupancy mirror in the top and three stage clock gates in each tile.
Under the admission of section 3.3 no row sequence can fill a queue of 8
entries (section 3.6), so that logic could never act and has been removed.
An entry written into a full queue is an error that the drain model and
the testbench assert against.

3.3 Admission
-------------

`fetch_ready` comes from a flop, and is low in core reset and until
`config_loaded` is high. Its value for cycle t + 1 is computed in cycle t
and allows a capture at edge e = t + 2. The bundle captured then can first
leave at edge e + 4. The rows ahead of it are drained at eight charged
positions per edge, each only from the edge at which it could first leave,
and the take at edge e is not counted at all, because it is decided by
`rename_ready` in cycle e - 1, before the bundle's latency starts. The
terms below are the values in cycle t.

========= ===================================================================
Term      Value
========= ===================================================================
Q         charged backlog of the queues
rel       fall of Q at the take of edge t + 1, the micro-ops taken plus the
          rest of each completing row's charge (0 when `take_load` is low)
A         charge of the R row (after fusion), written at edge t + 1
B         F0 charge of the row in D1
C         F0 charge of the row in F0, formed from the slot-count register
P         F0 charge of the bundle on the pins when it is captured at edge
          t + 1, else 0
========= ===================================================================

Every row advances at edge t + 1, so after that edge the queues hold
Q' = Q - rel + A, and the rows ahead in the pipeline are
(s1, s2, s3) = (B, C, P). The rows in the queues could first leave at edge
e, s1 at e + 1, s2 at e + 2 and s3 at e + 3.

.. code-block:: text

   y = Q' + s1                     queues and s1, from edge e+1
   y = max(y - 8, 0) + s2          from edge e+2
   y = max(y - 8, 0) + s3          from edge e+3
   backlog = max(y - 8, 0)         found at edge e+4

The bundle is admitted when backlog + q <= 40, where q is its own charge.
When a bundle is captured at edge t + 1, or `fetch_valid` is low in cycle
t, the bundle that will be on the pins is unknown and q is 24, the largest
charge, so `fetch_ready` then rises only when the predicted backlog is at
most 16. Otherwise the bundle on the pins was refused, fetch holds it
unchanged, and q is its F0 charge. Unrolled, the rule is exactly the four
bounds below, each compared on signed values. Each bound limits the
charges that can first leave at or after one edge to eight positions for
every edge from there to e + 8.

.. code-block:: text

   q                          <= 40      first leave at e+4
   s3 + q                     <= 48      from e+3
   s2 + s3 + q                <= 56      from e+2
   Q' + s1 + s2 + s3 + q      <= 64      from e+1, and every row present

Because the take at edge e is not counted, the bound on the rows that
first leave from e + 1 is also the bound on every row present, and s1 needs
no bound of its own.

`fetch_ready` is high in cycle t + 1 exactly when core reset is inactive,
`config_loaded` is high, the configuration copies are not loaded at
edge t + 1, even with the values they held, and the bounds hold. The third
condition keeps a refused bundle's charge, computed under the CRACK_MODE of
cycle t, equal to the charge of the row it becomes, which is captured with
the copies of cycle t + 1.

The pins meet the rule only through their charge. Q, A, B and the
configuration come from registers, C is the sum of the slot-count
register's eight counts, and rel is the registered release of the take
prepared a cycle ahead (section 2.7), so each limit is formed for both
values of `take_load`, less C, early in the cycle. The pins' charge is
max(8, v + c - f), or 0 when v is 0, with v valid slots, c micro-ops added
by cracks and f pairs that surely fuse, and each limit is lowered by the
early v before the late c - f meets it. Both results are stored, and a flop
of `take_load` selects between them behind the flops, so `rename_ready`
meets no logic on its way to this endpoint.

3.4 Derivation
--------------

A bundle captured at edge e can first leave at edge e + 4 and must have
left by edge e + 8, five rename edges in all. Within the scope of the
bound, the rename output register loads at every edge from e + 1 to e + 8.
Each such edge removes at least eight charged positions or all that are
present (section 3.1), and the positions of rows ahead leave first. When
the backlog ahead of the bundle at edge e + 4 plus its own charge is at
most 40, the bundle's last micro-op has therefore left by edge e + 8. The
recurrence of section 3.3 is an upper bound on that backlog, because each
row ahead is counted with its whole charge from the first edge at which it
can leave, the drain is counted at its least, and edge e is counted with
no drain. A stall of `rename_ready` only delays the takes, and the
admission of later bundles reads the backlog that is really left.

Release 1.0 counted a take at edge e, with a last bound of 72, and a stall
confined to that edge then took a row to 9 cycles. The drain check plants
that rule, and it gives 9 cycles on the named sequence "stall at the
capture edge of a row of 24" (section 3.8), which takes 7 cycles under the
rule above. Merging the bundle register and the broadcast into one stage
(section 2.1) removed one row in flight, at least 8 charged positions, so
the tighter bounds cost no throughput (section 3.5).

The next bundle must be charged 24 while it is unknown, because the
decision for it is taken a cycle before it reaches the pins. Deciding on
the charge of the bundle then on the pins admits a large row behind rows
that the decision never saw: the drain check plants that rule, and it
gives 9 cycles on 24 rows that mix rows of 24 and 8 micro-ops.

A stream of rows charged 8 is never held back. With one row captured per
cycle, each row leaves at its first leave edge, so Q' holds only the row
written at edge t + 1, every term is 8, q is 24, and the bounds read
24 <= 40, 32 <= 48, 40 <= 56 and 56 <= 64. A row of 24 micro-ops is
admitted when the backlog it will find at edge e + 4 is at most 16.

On an empty pipeline, a bundle may always follow a single row. After two
rows charged X and Y, captured at consecutive edges, `fetch_ready` is high
in the next cycle exactly when X + Y <= 32, from the bound from e + 2.

3.5 Throughput
--------------

A take removes eight charged positions whenever that many are present
(section 3.1), and a row of n micro-ops, n of 8 or more, is charged exactly
n. Rows of eight or more micro-ops therefore leave at eight micro-ops per
cycle, one row of eight plain instructions enters per cycle, and a row of
24 micro-ops (eight writeback pair forms under CRACK_MODE 0x3) enters every
third cycle. In the peak workload (CMP, B.cond, LDP, LDP, twice) each row
has ten micro-ops after fusion, and four rows enter in five cycles. Both
compare and branch pairs surely fuse wherever they lie in the row, so the
pins' charge is also 10 and eight micro-ops leave per cycle, with the
pairs in slots 0 and 1 and 4 and 5, one slot later, or with TST immediate
for CMP. Without the pairs that surely fuse the pins' charge would be 12,
and only three peak rows would enter in four cycles (7.50 micro-ops per
cycle), as with pairs counted only in slots 2k and 2k + 1 when they lie
one slot later. A row of fewer than eight micro-ops is charged a whole
rename cycle, so at most one such row enters per cycle.

The requirement's rates are compared below with the drain model at the
built `QUEUE_DEPTH` and one entry less, from ``make r16-drain-search`` on
the release 1.6 drain model (run drain-4).

======================================== ======= ============ ============
Rate                                     Target  Depth 7      Depth 8
======================================== ======= ============ ============
Micro-ops out per cycle, peak workload   8       8.00         8.00
Instructions in per cycle, eight ADD     8       8.00         8.00
Micro-ops out per cycle, eight           8       8.00         8.00
writeback pairs
======================================== ======= ============ ============

The drain figures of repeated patterns at `QUEUE_DEPTH` 8, with rename
always ready, are listed below (``make r16-drain-check``, run drain-4).
The worst latency is over every micro-op of the run, which starts from
empty queues. L is an LDP, A an ADD, S an LDR with writeback and a dot an
invalid slot.

=================================== ============ ============== ===============
Pattern, repeated                   Micro-ops    Instructions   Worst latency
                                    per cycle    per cycle      (cycles)
=================================== ============ ============== ===============
eight ADD                           8.00         8.00           4
peak workload                       8.00         6.40           6
peak workload, pairs one slot later 8.00         6.40           6
eight LDP                           8.00         4.00           7
seven ADD and an LDP                8.00         7.11           6
16, 16, 9, 16 micro-ops             8.00         4.49           7
A A S S S S A A (A eight LDP,       6.55         3.27           6
S one LDP in slot 0)
one LDP in slot 0                   2.00         1.00           4
eight LDR with writeback            8.00         4.00           7
one writeback pair, seven ADD       8.00         6.40           6
four writeback pairs, four ADD      8.00         4.00           7
eight writeback pairs               8.00         2.67           8
LDP in slots 0 to 4, then 4 to 7    8.00         4.00           6
LDP in slots 3 to 7, then 0 to 3    8.00         4.00           6
=================================== ============ ============== ===============

3.6 Queue depth
---------------

Take a bundle X with a valid slot, captured at edge e. The last bound of
section 3.3 covers X and every row present after edge e - 1, and the take
at edge e only removes positions. q is at least 8, because it is either 24
or the F0 charge of X, so the rows ahead of X carry at most 56 charged
positions. Row O holds at least 1 of them, and every other row ahead holds
at least 8: an untouched row in the queues keeps its whole charge, the R
row's charge after fusion is at least 8, and the rows in D1 and F0 are
counted at their F0 charge, which is at least 8. With k rows ahead,
1 + 8(k - 1) <= 56, so at most seven rows are ahead of X and at most eight
rows are present when it is captured. A bundle without a valid slot adds no row, and
between captures rows only leave, so no more than eight rows are ever
present, in the queues and the pipeline together. The argument holds
whatever rename does, because the bound is on charges and not on time.

A row writes at most one entry into each slot's queue. When X enters D3,
every entry in the queues belongs to a row ahead of X, so each slot holds
at most seven entries, and at most eight after X is written. A queue of 8
entries is therefore never full when a row is written, and needs no hold.
The bound is reached: the named sequence "eight rows of eight behind a
stall" (twelve rows of eight ADD with `rename_ready` low in cycles 2 to 20)
admits eight rows behind the row that waits in the rename output register,
and every slot then holds eight entries. At `QUEUE_DEPTH` 7 the eighth of
them is written into a full queue. `QUEUE_DEPTH` must therefore be 8, the
largest depth allowed.

3.7 Row list and backlog
------------------------

The rows in the queues are at most the eight rows present of section 3.6,
so the top's row list (section 2.5) has eight places. Entries carry no row
tag, because each row's place in the list identifies it and each slot's
entries are in row order. The charged backlog of the queues is at most
64, the last bound of section 3.3, and fits 7 bits.

The drain check reaches these maxima and no run exceeds them. At depth 8
(``make r16-drain-check``, run drain-4) it saw eight rows present, at one
point all eight in the queues, a backlog of 64 and eight entries in a
slot.

3.8 Drain check
---------------

The cycle model of this section and of section 2 runs row by row, with
the queues counted in entries, the two-row window, the charges and the
admission bounds as specified. It checks, in every cycle, that each
micro-op taken comes from one of its slot's two oldest entries, that a
take with rows present releases at least min(8, Q), that the backlog
follows Q - rel + A, that no charge after fusion exceeds the pins' charge,
and that no entry is written into a full queue. A row is in scope when
`rename_ready` is high in every cycle that its latency counts, as section 3
states, with no other exception. ``make drain-check`` runs the patterns of
section 3.5, the peak workload at depths 7 and 8, the named sequences at
depths 6 to 8, a sample of the searches below and the planted rules. It
judges the named sequences at depth 8 only. ``make drain-search`` runs
the searches in full at depth 8, where they must pass, and at depth 7,
where an entry must be written into a full queue.

The named sequences, run once from empty queues, are listed below with
their worst latency in scope at depths 7 and 8 (``make r16-drain-check``,
run drain-4). The sequence "stall at the capture edge of a row of 24"
(rows AAAAAAAA WWWWWWWW WWWWWWWW AAAAAAAA WWWWWWWW L....... WWWWWWWW
AAAAAAAA with `rename_ready` low in cycle 6 only) took 9 cycles in
release 1.0.

========================================================== ======= =======
Named sequence                                             Depth 7 Depth 8
========================================================== ======= =======
A A S S S S A A                                            6       6
16, 16, 9, 16 micro-ops                                    7       7
LDP in slots 0 to 4, then 4 to 7, twelve times each        6       6
LDP in slots 3 to 7, then 0 to 3, twelve times each        6       6
LLLALLL. ALLALLL. LLL.L.LA LLL....A ..LLL..L L.ALLA.L      6       6
LLLL...A ...ALLLL LLLLLLLL
W X Y (24, 8 and 24 micro-ops from empty queues)           8       8
W W X Y                                                    8       8
24 rows of 24 and 8 micro-ops, mixed                       8       8
stall over a full slot 7 and slot 0                        7       7
the same, last row offered after the stall                 7       7
sparse rows behind a short stall                           6       6
stall at the capture edge of a row of 24                   7       7
eight rows of eight behind a stall                         7 (F)   7
========================================================== ======= =======

F marks a run that wrote an entry into a full queue. With `rename_ready`
released in each cycle of a 24-micro-op row (104 runs, 458 rows in scope)
the worst latency was 8 at depth 8, and 8 at depth 7 in the search below.

Each planted rule below changes one specified property, and the drain
check fails unless every one of them fails (``make r16-drain-check``, run
drain-4).

=============================================== ===================================================
Planted rule                                    First failure seen
=============================================== ===================================================
next bundle charged as the bundle that          24 and 8 micro-ops mixed: 3 rows above 8 cycles,
transfers                                       worst 9
`QUEUE_DEPTH` 7                                 eight rows of eight behind a stall: row 9 written
                                                into the full queue of slot 0 at edge 14
charge without the floor of 8                   A A S S S S A A: a take releases 4 of a backlog of 6
window that reaches row O + 2                   sparse rows behind a short stall: a micro-op taken
                                                from slot 7 behind two entries
take at the capture edge counted (last bound    stall at the capture edge of a row of 24: latency 9
72)
pins' charge without the pairs that surely      peak workload: 7.50 micro-ops per cycle
fuse
sure pairs counted only in slots 2k and 2k + 1  peak workload with its pairs one slot later: 7.50
                                                micro-ops per cycle
completing row keeps its unused charge          A A S S S S A A: 20 of 960 rows left untaken
=============================================== ===================================================

The searches below were run with ``make r16-drain-search`` (run drain-4).
Half of the random sequences have a rename stall of 1 to 16 cycles and
fetch idle cycles between bundles. Hill climbing maximizes the worst
latency in scope, then the entries written into a full queue, then the
rows present, over rows, stalls and fetch timing.

=============================================== ===== ============= ======= =======
Search                                          Depth Rows in scope Worst   Above 8
=============================================== ===== ============= ======= =======
Every ordered pair of rows of LDPs and invalid  8     1,566,720     7       0
slots, alternated twelve times (65,536 pairs)
200,000 random sequences of 12 rows, integer    8     2,066,946     8       0
with compare and branch pairs in any slots
the same, LDP-heavy                             8     2,066,591     8       0
the same, sparse (60% invalid slots)            8     2,047,413     7       0
the same, with LDR with writeback               8     2,076,305     8       0
the same, with writeback pairs                  8     2,066,228     8       0
Hill climbing, 213 starts of 400 steps          8     \-            8       0
All of the above, with the patterns and named   8     11,904,584    8       0
sequences
=============================================== ===== ============= ======= =======

The search at depth 8 wrote no entry into a full queue. The same search at
depth 7 found the same latencies and 10,781 entries written into a full
queue, and ended DRAIN FAIL as it must. The searches are not exhaustive
beyond pairs of rows. The queue depth and the latency bound rest on the
arguments of sections 3.4 and 3.6, which the searches only confirm.
