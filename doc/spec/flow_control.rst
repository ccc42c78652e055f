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
when that backlog allows the bundle to meet the latency bound. A decode
hold stops the pipeline when a queue lacks room, which only happens under
rename back-pressure or for the row mixes of section 3.7.

Latency is counted for every micro-op, from the edge at which its bundle is
captured in the bundle input register to the edge at which the micro-op is
captured in the rename output register. A row charged at most 16 that
finds the queues empty has latency 5, or 6 when it holds a three-micro-op
crack or more than eight micro-ops.

3.1 Row charge
--------------

A row of n micro-ops with k three-micro-op cracks is charged

.. code-block:: text

   charge = max(8, n) + 8 k        (0 for a row without a valid slot)

A row is charged at least one rename cycle because the compaction sees only
the two oldest entries of each slot. Rows with one micro-op in slot 0 then
leave one per cycle, whatever their micro-op count. A three-micro-op crack
stops the prefix until its third micro-op is at the head, which can cost
its row one more rename cycle, hence 8 k.

In F0 the count-only predecode forms each slot's micro-op count from the
fetch pins, using the same crack classes as the tile (Specification,
section 4.3) and the row's CRACK_MODE, and ignoring fusion. F0 keeps the
eight slot counts, and the charge of the row in F0 is formed from them. In
F1 and D1 the row keeps that charge. When the row enters the R register its
charge is formed again from the counts after fusion, so it can only fall.
The largest charge is 88 (24 micro-ops and eight three-micro-op cracks).

Once written, a row's charge stays in a 16-entry table indexed by its tag.
The charged backlog is the sum of the remaining charges of the rows in the
queues. A take lowers it by the micro-ops taken, and when a row completes
the rest of its charge is removed at once. A row therefore stays charged
with at least its remaining micro-ops, and the part of its charge above its
micro-op count is removed only when the row completes. For example, a row
of eight ADDs of which five were taken behind the last three micro-ops of
the row before it keeps a charge of 3.

3.2 Decode hold
---------------

The top mirrors each slot's queue occupancy from the R counts, the pending
third writes and the takes. `decode_hold` is a flop. It is high in a cycle
when the row that would be in D3 in that cycle does not fit, that is when
some slot s fails

.. code-block:: text

   occupancy[s] + pending_third[s] + count[s] <= QUEUE_DEPTH

where occupancy and pending third writes are the values after the edge that
loads the hold, this edge's take included, and count is the slot's count
after fusion of the row that will be in D3 (the R row while the hold
stays, otherwise the D1 row). While the hold is high, F0 to D2 and the R
register keep their rows and the row in D3 writes nothing. A third write
of the previous row is always made, and always has room, because the check
reserved it. At `QUEUE_DEPTH` 8 with rename always ready, the hold does not
rise in the repeated patterns of section 3.7 other than the alternating
rows listed there.

3.3 Admission
-------------

`fetch_ready` comes from flops, and is low in core reset and until
`config_loaded` is high. For cycle t + 1 it is computed in cycle t from the state after edge
t + 1, so the take of that edge is included. A bundle accepted at edge
t + 2 can first leave at edge t + 7. Until then the rows ahead of it are
drained at eight charged positions per edge, each row only from the edge at
which it could first leave:

.. code-block:: text

   y = Q                      charged backlog in the queues after edge t+1
   y = max(y - 8, 0) + A      A: row in D2 after edge t+1 (written at t+2)
   y = max(y - 8, 0) + B      B: row in D1 after edge t+1
   y = max(y - 8, 0) + C      C: row in F1 after edge t+1
   y = max(y - 8, 0) + D      D: row in F0 after edge t+1
   backlog = max(y - 8, 0)    found by the new bundle at edge t+7

Without a hold at edge t + 1, A to D are the charges of the rows now in
D1, F1 and F0 and of the bundle accepted at edge t + 1 (0 when none is).
During a hold they are the charges of the rows now in R, D1, F1 and F0.
Every one of these is the charge formed in F0 from the fetch pins, before
fusion, except the R row's during a hold, which is its charge after fusion
from the R register.
`fetch_ready` is high in cycle t + 1 exactly when all of the following
hold:

* core reset is inactive and `config_loaded` is high,
* `decode_hold` will be low in cycle t + 1,
* backlog <= 16, which is the same as the five bounds below.

.. code-block:: text

   Q + A + B + C + D <= 56
   A + B + C + D     <= 48
   B + C + D         <= 40
   C + D             <= 32
   D                 <= 24

Each bound is one stage of the recurrence unrolled, and every compare is
made on signed values.

Let L be the largest D that the five bounds allow, formed from registers
and this cycle's take. When L is below zero, `fetch_ready` is low even if
no bundle is accepted at edge t + 1. The bundle on the pins enters only
through a compare with L. Since L is at most 24, a bundle with three or
more three-micro-op cracks never fits, and the compare is made separately
for zero, one and two such cracks. With n valid slots, c micro-ops added by
cracks and k three-micro-op cracks, the bundle fits when

.. code-block:: text

   n = 0,                 and L >= 0, or
   n > 0,  L - 8 k >= 8,  and c <= L - 8 k - n

The valid count n needs no instruction bits, so the fetch path is the
predecode, the sum n + c and one compare with each limit from 0 to 24.

For the state after a take, L is the smaller of the window bound and the
first bound's room plus the charge that the take releases. The release
takes one of three forms: the total taken (0 to 8) when no row completes,
the rest of the oldest row's charge plus the share of row O + 1 (0 to 8)
when the oldest row completes, and both rows' charges when both complete.
The bundle is compared for every amount of each form from registers, and
the take selects one of these 19 results through an AND-OR, so the
candidates never reach an adder or a compare on their way to `fetch_ready`.
A larger release never turns a fit into a miss, which allows the
thermometer counts of the compaction to select directly.

3.4 Derivation
--------------

A bundle accepted at edge e can first leave at edge e + 5 and must have
left by edge e + 8, four rename edges in all. When at most 16 charged
positions are ahead of it at edge e + 5, they leave at edges e + 5 and
e + 6, and a bundle charged at most 16 leaves at edges e + 7 and e + 8.
The backlog threshold of 16 follows, with the next bundle assumed to be
charged at most 16 (16 micro-ops without a three-micro-op crack).

A limit on the total number of micro-ops in flight cannot do this, for
three reasons, each shown by a case.

1. Accepted bundle lost. With a limit of 56 in flight, `QUEUE_DEPTH` 8,
   `rename_ready` low and bundles of one micro-op in slot 0, eight rows fill
   slot 0's queue and four more stand in F0 to D2. The hold rises with 12
   in flight, 12 + 16 stays within 56, and the next accepted bundle would be
   lost because the bundle input register is stopped. `fetch_ready` is
   therefore low in every cycle in which the hold is high.
2. No single limit fits. With a limit of 57 or more, bundles of 16, 16, 9
   and 16 micro-ops accepted at edges 0 to 3 (41 + 16 = 57 in flight) need
   eight rename cycles, edges 5 to 12, so the last has latency 9. With a
   limit of 56, rows of nine micro-ops (seven ADD and an LDP) are held to
   81 micro-ops in 11 cycles. Counting the backlog at the leaving edge
   solves both, because the pipeline stages ahead are drained before the
   bundle is compared.
3. Sparse rows. A row of eight LDPs (16 micro-ops) and rows holding only an
   LDP in slot 0 (two micro-ops, one rename cycle each) accepted as A A S S
   S S A A at edges 0 to 7 give the last A a latency of 9 under a count of
   micro-ops. The floor of eight in the charge counts S as one rename
   cycle.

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
