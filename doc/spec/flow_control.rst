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
their rows and the row in D3 writes nothing. Section 3.6 shows that at a
depth of 5 or more the hold never rises while `rename_ready` is high and
the admission holds.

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

The next bundle must be charged 24 while it is unknown. In the stream W X Y
of rows of 24, 8 and 24 micro-ops offered on consecutive edges from empty
queues, a decision for Y taken on X's charge (16 ahead plus 8) admits Y
with 16 charged positions ahead of it at its first leaving edge, and Y's
last micro-op then takes 9 cycles. With q = 24 the rule refuses Y for one
cycle, and every micro-op meets 8.

A stream of rows charged 8 is never held back: with one row captured per
cycle, every term is 8 and the largest bound reads 8 + 4 x 8 + 24 = 64 <= 72.
A row of 24 micro-ops is admitted when the backlog it will find is at most 8.

3.5 Throughput
--------------

Rows of eight plain instructions are charged 8, so every backlog term
stays at or below its bound with one row accepted per cycle, and eight
instructions enter per cycle. In the peak workload (CMP, B.cond, LDP, LDP,
CMP, B.cond, LDP, LDP) every row has ten micro-ops after fusion, and eight
leave per cycle at a `QUEUE_DEPTH` of 6 or more. At depth 4 or 5 slot 7
holds too few rows and the workload drops to 6.25 micro-ops per cycle.

Rows with writeback pair forms under CRACK_MODE 0x3 are limited by the
two candidates per slot, since each hidden third micro-op ends the prefix
at its slot. Their figures are in section 3.7.

3.6 Row tags and depth
----------------------

When a bundle is accepted, the in-flight charge ahead of it is at most 56.
Only the oldest row can be partly taken, because the prefix reaches row
O + 1 only in a cycle in which row O completes. Every other row is charged
at least 8, so at most 1 + 6 rows are in flight, and 8 with the new one.
Tags are taken at D3, so at most eight tags are in use at once and the
4-bit tag is never reused by a present row. The argument rests on the
admission alone and holds at any `QUEUE_DEPTH`. The accepted charge also
bounds the counter: accepting a bundle needs 56 or less in flight, and the
largest bundle adds 88, so the backlog never exceeds 144, which the 8-bit
counter holds.

3.7 Where the bound applies
---------------------------

The latency bound of 8 cycles applies to rows whose charge after fusion is
at most 16, while `rename_ready` is high in every cycle from the one that
ends with the row's capture edge to the one in which its last micro-op is
taken. A stall in the cycle that ends with the capture edge is not covered,
because `fetch_ready` for that edge was decided a cycle earlier on the
assumption of a take. Rows charged more than 16 (a row of more than 16
micro-ops, two or more three-micro-op cracks, or one in a row of nine or
more micro-ops) are outside the bound, and the rows behind them keep it.
The testbench checks the bound in the workloads of the table below. The
bound is met there, but not for every sequence of rows, as the end of this
section explains.

The figures below are those of the cycle model of this section and of
section 2 (the drain check, ``make drain-check``), at `QUEUE_DEPTH` 8 with
rename always ready, in the steady state of a repeated pattern. Random rows
of five mixes (integer with compare-branch pairs, LDP-heavy, sparse with
60% invalid slots, mixed with single-register writeback forms, and with
writeback pairs) give a worst latency of 8 for every row charged at most
16.

=================================== ============ ============== ===============
Pattern, repeated                   Micro-ops    Instructions   Worst latency
                                    per cycle    per cycle      (charge <= 16)
=================================== ============ ============== ===============
eight ALU                           8.00         8.00           5
peak (CMP B.cond LDP LDP, twice)    8.00         6.40           7
eight LDP                           8.00         4.00           8
seven ADD and an LDP                8.00         7.11           8
16, 16, 9, 16 micro-ops             8.00         4.49           8
A A S S S S A A                     6.00         3.00           8
slot 0 only, one LDP                2.00         1.00           5
one writeback pair, seven ALU       5.00         4.00           outside (7)
four writeback pairs, four ALU      3.20         1.60           outside (9)
eight writeback pairs               1.71         0.57           outside (13)
=================================== ============ ============== ===============

The bound is not guaranteed for every sequence of rows, and this is a
known limitation of the architecture against the latency requirement. The
admission assumes that eight charged positions leave per cycle, but the
compaction sees only the two oldest entries of each slot. When an older
row's remaining micro-ops fill a slot's two visible places, the entries of
a newer row in the same slot are hidden behind them, and the prefix stops
at that slot although later slots hold micro-ops. A cycle then takes fewer
than eight micro-ops while the charged backlog stays high, and the rows
behind can exceed 8 cycles. Whether this happens depends on how the
occupied slots of several consecutive rows line up, so it cannot be told
from a row or a pair of rows, and the charge does not cover it. Showing
more entries of each slot to the compaction would remove it, and is not
part of this architecture.

The sequences below, accepted back to back with rename always ready, are
examples (L is an LDP, A an ADD and a dot an invalid slot). Each is also a
named case of the drain check.

================================================ ======== ===============
Rows                                             Charges  Worst latency
================================================ ======== ===============
LDP in slots 0 to 4, then in slots 4 to 7,       10, 8    10
repeated alternately
LDP in slots 3 to 7, then in slots 0 to 3,       10, 8    11
repeated alternately
LLLALLL. ALLALLL. LLL.L.LA LLL....A ..LLL..L     8 to 16  10 (row 9,
L.ALLA.L LLLL...A ...ALLLL LLLLLLLL                       charge 16)
================================================ ======== ===============

The two alternating patterns drain at 6 micro-ops per cycle and raise the
hold in about one cycle in six. The drain model was searched for the worst
case as listed below. The worst latency found is 11, and no case was found
above it, but the search is not exhaustive beyond pairs.

* Every ordered pair of rows made of LDPs and invalid slots, repeated
  alternately (65,536 pairs): 368 pairs (0.56%) exceed 8 cycles, and none
  exceeds 11.
* 200,000 random sequences of 12 rows for each of three mixes of
  uniformly drawn slots (invalid, ADD and LDP, then with writeback pairs,
  then with compare-branch pairs): 2 of the 2.4 million rows charged at
  most 16 exceed 8 cycles, both at 9, all in the first mix.
* Hill climbing on sequences of 6 to 16 rows from random starts and from
  the sequences above: no row charged at most 16 above 11.
