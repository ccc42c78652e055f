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
latency bound. A decode hold stops the pipeline when a queue lacks an
entry, which only happens under rename back-pressure.

Latency is counted for every micro-op, from the edge at which its bundle is
captured in the bundle input register to the edge at which the micro-op is
captured in the rename output register. It is at most 8 for every micro-op
of every row sequence whenever the rename output register loads
(`take_load` is high) at every edge from the bundle's capture edge to the
micro-op's own. A stall at the capture edge itself is not covered, because
`fetch_ready` for that edge was decided a cycle earlier on the assumption
of a take there. A row that finds the queues empty has latency 5, and its
last micro-op leaves by edge 7 for a row of 24 micro-ops.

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
section 4.3) and the row's CRACK_MODE. It also finds the pairs that surely
fuse: a compare or test with a zero destination (CMP or CMN immediate,
shifted or extended register, TST shifted register) followed by B.cond, and
ADRP followed by ADD or LDR of the same register, each under its FUSE_EN
bit, with both slots valid, in slots 2k and 2k + 1. Each pattern uses the
encoding masks of the tile's pair detector (Specification, section 4.2),
register 31 included, so a pair counted here is always a pair candidate of
the tile. Each such pair lowers
the count by one, since its first slot either fuses or is the second slot
of a pair that does. Logical-immediate TST is not counted, because its
encoding check needs the bitmask decoder. The F0 count is therefore never
below the count after fusion. F0 keeps the eight slot counts, and the
charge of the row in F0 is formed from them. In F1 and D1 the row keeps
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

3.2 Decode hold
---------------

The top mirrors each slot's queue occupancy in entries from the rows that
enter and the pops. `decode_hold` is a flop. It is high in a cycle when the
row that would be in D3 in that cycle has an instruction in a slot whose
occupancy, after the edge that loads the hold, is `QUEUE_DEPTH`. That row
is the R row while the hold stays, otherwise the D1 row with its counts
after fusion. While the hold is high, F0 to D2 and the R register keep
their rows and the row in D3 writes nothing. Section 3.6 shows that at the
depth of 8 the hold never rises between the capture and the write of a
bundle within the latency bound's scope, so it acts only under rename
back-pressure.

3.3 Admission
-------------

`fetch_ready` comes from a flop, and is low in core reset and until
`config_loaded` is high. Its value for cycle t + 1 is computed in cycle t
and allows a capture at edge t + 2. The bundle captured then can first
leave at edge t + 7. The rows ahead of it are drained at eight charged
positions per edge, each only from the edge at which it could first leave.
The terms below are the values in cycle t.

========= ===================================================================
Term      Value
========= ===================================================================
Q         charged backlog of the queues
rel       fall of Q at the take of edge t + 1, the micro-ops taken plus the
          rest of each completing row's charge (0 when `take_load` is low)
A         charge of the R row (after fusion)
B, C, D   F0 charges of the rows in D1, F1 and F0
P         F0 charge of the bundle on the pins when it is captured at edge
          t + 1, else 0
========= ===================================================================

Without a hold in cycle t, every row advances at edge t + 1, so
Q' = Q - rel + A and the rows ahead are (s1, s2, s3, s4) = (B, C, D, P).
With a hold, nothing advances and nothing is captured at edge t + 1, so
Q' = Q - rel and (s1, s2, s3, s4) = (A, B, C, D).

.. code-block:: text

   y = Q'                          queues after edge t+1, from edge t+2
   y = max(y - 8, 0) + s1          from edge t+3
   y = max(y - 8, 0) + s2          from edge t+4
   y = max(y - 8, 0) + s3          from edge t+5
   y = max(y - 8, 0) + s4          from edge t+6
   backlog = max(y - 8, 0)         found at edge t+7

The bundle is admitted when backlog + q <= 32, where q is its own charge.
When a bundle is captured at edge t + 1, or `fetch_valid` is low in cycle
t, the bundle that will be on the pins is unknown and q is 24, the largest
charge. Otherwise the bundle on the pins was refused, fetch holds it
unchanged, and q is its F0 charge. Unrolled, the rule is exactly the five
bounds below, each compared on signed values.

.. code-block:: text

   s4 + q                     <= 40
   s3 + s4 + q                <= 48
   s2 + s3 + s4 + q           <= 56
   s1 + s2 + s3 + s4 + q      <= 64
   Q' + s1 + s2 + s3 + s4 + q <= 72

`fetch_ready` is high in cycle t + 1 exactly when core reset is inactive,
`config_loaded` is high, `decode_hold` will be low in cycle t + 1, the
configuration copies do not change at edge t + 1, and the bounds hold. The
last but one condition keeps a refused bundle's charge, computed under the
CRACK_MODE of cycle t, equal to the charge of the row it becomes.

The pins meet the rule only through their charge. Every term but the
pins' charge comes from registers, and rel is the registered release of
the take prepared a cycle ahead (section 2.7), so the limits are formed for
both values of `take_load` early in the cycle. The pins' charge is
max(8, v + c - f), or 0 when v is 0, with v valid slots, c micro-ops added by cracks and f
pairs that surely fuse, and each limit is lowered by the early v before the
late c - f meets it. `take_load` then selects between the two results in
front of the flop.

3.4 Derivation
--------------

A bundle accepted at edge e can first leave at edge e + 5 and must have
left by edge e + 8, four rename edges in all. Each of these edges removes
at least eight charged positions or all that are present (section 3.1),
and the positions of rows ahead leave first. When the backlog ahead of it
at edge e + 5 plus its own charge is at most 32, the bundle's last
micro-op has therefore left by edge e + 8. The recurrence of section 3.3 is
an upper bound on that backlog, because each row ahead is counted with its
whole charge from the first edge at which it can leave and the drain is
counted at its least. A stall of `rename_ready` only delays the takes, and
the admission of later bundles reads the backlog that is really left.

The next bundle must be charged 24 while it is unknown, because the
decision for it is taken a cycle before it reaches the pins. Deciding on
the charge of the bundle then on the pins admits a large row behind rows
that the decision never saw: the drain check plants that rule, and it gives
9 cycles on the rows W W X Y (W eight writeback pairs, X eight plain
instructions, Y like W) and on rows of 16, 16, 9 and 16 micro-ops.

A stream of rows charged 8 is never held back: with one row captured per
cycle, every term is 8 and the largest bound reads 8 + 4 x 8 + 24 = 64 <= 72.
A row of 24 micro-ops is admitted when the backlog it will find is at most 8.

3.5 Throughput
--------------

A take removes eight charged positions whenever that many are present
(section 3.1), and a row of n micro-ops, n of 8 or more, is charged exactly
n. Rows of eight or more micro-ops therefore leave at eight micro-ops per
cycle, one row of eight plain instructions enters per cycle, and a row of
24 micro-ops (eight writeback pair forms under CRACK_MODE 0x3) enters every
third cycle. In the peak workload (CMP, B.cond, LDP, LDP, twice) each row
has ten micro-ops after fusion. Both compare and branch pairs lie in slots
2k and 2k + 1 and surely fuse, so the pins' charge is also 10 and eight
micro-ops leave per cycle. Without the pairs that surely fuse the pins'
charge would be 12, and only three peak rows would enter in four cycles
(7.50 micro-ops per cycle). A row of fewer than eight micro-ops is charged a
whole rename cycle, so at most one such row enters per cycle.

The requirement's rates are compared below with the drain model at the
least and the planned `QUEUE_DEPTH`, from ``make drain-search`` at commit
c04668d.

======================================== ======= ============ ============
Rate                                     Target  Depth 5      Depth 8
======================================== ======= ============ ============
Micro-ops out per cycle, peak workload   8       8.00         8.00
Instructions in per cycle, eight ADD     8       8.00         8.00
Micro-ops out per cycle, eight           8       8.00         8.00
writeback pairs
======================================== ======= ============ ============

The drain figures of repeated patterns at `QUEUE_DEPTH` 8, with rename
always ready, are listed below (``make drain-check`` at commit a91a0e2).
The worst latency is over every micro-op in the steady state. L is an LDP,
A an ADD, S an LDR with writeback and a dot an invalid slot.

=================================== ============ ============== ===============
Pattern, repeated                   Micro-ops    Instructions   Worst latency
                                    per cycle    per cycle      (cycles)
=================================== ============ ============== ===============
eight ADD                           8.00         8.00           5
peak workload                       8.00         6.40           7
eight LDP                           8.00         4.00           7
seven ADD and an LDP                8.00         7.11           7
16, 16, 9, 16 micro-ops             8.00         4.49           7
A A S S S S A A (A eight LDP,       6.55         3.27           7
S one LDP in slot 0)
one LDP in slot 0                   2.00         1.00           5
eight LDR with writeback            8.00         4.00           7
one writeback pair, seven ADD       8.00         6.40           7
four writeback pairs, four ADD      8.00         4.00           7
eight writeback pairs               8.00         2.67           8
LDP in slots 0 to 4, then 4 to 7    8.00         4.00           7
LDP in slots 3 to 7, then 0 to 3    8.00         4.00           7
=================================== ============ ============== ===============

3.6 Queue depth
---------------

A hold in cycle u needs `QUEUE_DEPTH` entries in one slot after edge u,
each of a different row, so at least `QUEUE_DEPTH` rows are in the queues.
Only row O can be partly taken, and every other row keeps its whole charge
of at least 8, so k rows in the queues carry a backlog of at least
8k - 7.

Take a bundle X decided in cycle t and captured at edge e = t + 2, with
`rename_ready` high from cycle t + 1. The hold is low in cycle t + 1,
because `fetch_ready` required it. The rows s2, s3 and s4 of section 3.3
and X itself are in D3 in cycles t + 2 to t + 5. As long as no hold has
delayed them, the backlog after each of these edges is at most the value
of the recurrence, and the bounds of section 3.3 limit it as the table
below shows for a row that is present (charge at least 8).

=========== ============ ================ ============ ============
D3 cycle    Row          Largest backlog  q = 24       q = 8
=========== ============ ================ ============ ============
t + 2       s2           56 - q           32 (4 rows)  48 (6 rows)
t + 3       s3           48 - q           24 (3 rows)  40 (5 rows)
t + 4       s4           40 - q           16 (2 rows)  32 (4 rows)
t + 5       X            40 - q           16 (2 rows)  32 (4 rows)
=========== ============ ================ ============ ============

While bundles stream, or after fetch was idle, q is 24 and at most four
rows are in the queues whenever a row ahead of X, or X, is in D3. At a
depth of 5 or more the hold then cannot rise before X is written at edge
e + 4, and section 3.4 gives the bound. A bundle refused once is decided on
its own charge c, and a charge of 8 leaves room for six rows in the queues
when s2 is in D3 (five for c = 16). At a depth of 7 or more the hold
therefore never rises between the capture and the write of a bundle in
scope, and the bound follows from section 3.4 for every sequence. At
depths 5 and 6 the hold can rise behind a refused bundle of charge 8 or 16
and delay it by a cycle. The drain search saw 36 such held cycles at
depth 5 and 5 at depth 6, none of which took a micro-op past 8
cycles, so at these depths that case rests on the search.

At depth 4 the table allows four rows while bundles stream, so the hold
can rise behind any bundle. The search at depth 4 saw 6,741 held
cycles in scope and no micro-op above 8 cycles, so at depth 4 the bound
rests on the search alone. At depth 3 the named sequence "sparse rows
behind a short stall" (rows LWWAAWAL LLLAALAA WLAWWWWW, three rows of one
ADD in slot 7 and LWAWAAWW, with `rename_ready` low in cycles 8 and 9)
raises the hold twice behind its last row, which then takes 9 cycles.

The stall sequence over a full slot 7 and slot 0 (a row of one micro-op in
slot 7, 24, 8 and 8 micro-ops, one micro-op in slot 0 and 24, with
`rename_ready` low for edges 3 to 16) no longer fails at depth 4. Under
this admission its last row is accepted at edge 7, during the stall, and is
outside the scope of the bound. Offered after the stall, it is accepted at
edge 17 and takes 8 cycles at every depth from 4 to 8.

`QUEUE_DEPTH` must therefore be at least 5. At the planned depth of 8 the
bound rests on the argument alone.

3.7 Row list and counters
-------------------------

When a bundle is captured, the rows in the queues and in F0 to D2 carry at
most 72 - q charged positions, and q is at least 8 for a bundle with a
valid slot. With row O at 1 or more and every other row at 8 or more, at
most eight rows are ahead of the new one, so at most nine rows are present
at once, in the queues and the pipeline together. Between captures rows
only leave, and fusion only lowers a charge. The row list of the queues
therefore needs nine places. The same bound keeps the charged backlog at
or below 72, and the hold keeps every slot at or below `QUEUE_DEPTH`
entries.

The drain check reaches these maxima and no run exceeds them. At depth 8
(``make drain-check`` at commit a91a0e2) it saw nine rows present, at one
point all nine in the queues, a backlog of 72 and eight entries in a slot.

3.8 Drain check
---------------

The cycle model of this section and of section 2 runs row by row, with
the queues counted in entries, the two-row window, the charges, the
admission bounds and the hold as specified. It also checks, in every
cycle, that each micro-op taken comes from one of its slot's two oldest
entries, that a take with rows present releases at least min(8, Q), that
the backlog follows Q - rel + A, that no charge after fusion exceeds the
pins' charge, and that `fetch_ready` is low during a hold. ``make
drain-check`` runs the patterns of section 3.5, the named sequences at
depths 3 to 8, a sample of the searches below and the planted rules.
``make drain-search`` runs the searches in full.

Section 3 leaves a stall at the capture edge itself outside the bound,
because up to eight more charged positions can then be ahead of the bundle
than the bounds allow. Judged by the requirement alone, with
`rename_ready` high in every cycle that the latency counts, the search at
depth 8 found 7,883 rows whose last micro-op took 9 cycles after a stall
confined to the capture edge. Every row inside the scope of section 3 met
8 cycles.

The named sequences, run once from empty queues at depths 3 to 8, are
listed below with their worst latency in scope at depths 4 and 8
(``make drain-check`` at commit a91a0e2).

========================================================== ======= =======
Named sequence                                             Depth 4 Depth 8
========================================================== ======= =======
A A S S S S A A                                            7       7
16, 16, 9, 16 micro-ops                                    7       7
LDP in slots 0 to 4, then 4 to 7, twelve times each        7       7
LDP in slots 3 to 7, then 0 to 3, twelve times each        7       7
LLLALLL. ALLALLL. LLL.L.LA LLL....A ..LLL..L L.ALLA.L      7       7
LLLL...A ...ALLLL LLLLLLLL
W X Y (24, 8 and 24 micro-ops from empty queues)           8       8
W W X Y                                                    8       8
24 rows of 24 and 8 micro-ops, mixed                       8       8
stall over a full slot 7 and slot 0                        5       5
the same, last row offered after the stall                 8       8
sparse rows behind a short stall                           7       7
rename released in each cycle of a 24-micro-op row         8       8
========================================================== ======= =======

Each planted rule below changes one specified property, and the drain
check fails unless every one of them fails.

=============================================== ===================================================
Planted rule                                    First failure seen
=============================================== ===================================================
next bundle charged as the bundle that          W W X Y and 16, 16, 9, 16 micro-ops repeated:
transfers                                       latency 9
`QUEUE_DEPTH` 3                                 sparse rows behind a short stall: latency 9
charge without the floor of 8                   a take releases 2 of a backlog of 21
window that reaches row O + 2                   a micro-op taken from behind two entries
last bound 80 instead of 72                     eight writeback pairs: latency 9
pins' charge without the pairs that surely      peak workload: 7.50 micro-ops per cycle
fuse
completing row keeps its unused charge          A A S S S S A A: rows left untaken
=============================================== ===================================================

The searches below were run with ``make drain-search`` at commit c04668d,
and at depth 4 at commit 6939a9e, which only adds a count of the rows in
the queues. These runs counted a row in scope when `rename_ready`, rather
than `take_load`, was high at every edge from its capture edge on, which
covers a subset of the rows of section 3. Half of the random sequences have a rename stall of 1 to 16
cycles and fetch idle cycles between bundles. Hill climbing maximizes the
worst latency in scope, then the held cycles in scope, then the rows
present, over rows, stalls and fetch timing.

=============================================== ===== ============= ======= =======
Search                                          Depth Rows in scope Worst   Above 8
=============================================== ===== ============= ======= =======
Every ordered pair of rows of LDPs and invalid  8     1,566,720     7       0
slots, alternated twelve times (65,536 pairs)
200,000 random sequences of 12 rows, integer    8     2,002,424     8       0
with compare and branch pairs
the same, LDP-heavy                             8     2,009,825     8       0
the same, sparse (60% invalid slots)            8     1,982,466     8       0
the same, with LDR with writeback               8     2,012,416     8       0
the same, with writeback pairs                  8     2,010,268     8       0
Hill climbing, 211 starts of 400 steps          8     \-            8       0
All of the above, with the patterns and named   8     11,597,526    8       0
sequences
the same                                        6     11,606,442    8       0
the same                                        5     11,630,025    8       0
the same                                        4     11,665,937    8       0
=============================================== ===== ============= ======= =======

The searches are not exhaustive beyond pairs of rows, and the cases of
section 3.6 that rest on them are covered only as far as they reach.
