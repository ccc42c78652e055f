.. ============================================================================
.. drain-3.rst
.. Drain model of revision 3 and its replay
.. ============================================================================

drain-3: drain model of revision 3
==================================

The drain model was moved to revision 3 of the plan before the RTL. The
tile input registers are the bundle input register, so a row captured at
edge e is written into the queues at edge e + 3 and can first be taken at
edge e + 4. Admission counts no take at edge e and bounds the charges
that can first leave from edges e + 4, e + 3, e + 2 and e + 1 at 40, 48,
56 and 64, with 64 also on every row present and an unknown next bundle
at 24. The decode hold is gone: a row is written at D3 whatever the queues
hold, and an entry written into a full queue breaks an invariant of the
model. A row is in scope when `rename_ready` is high in every cycle that
its latency counts, with no exception at the capture edge. The check and
the searches ran at commit 61cd30e (``make drain-check`` and ``make
drain-search``, logs in build/control/drain-3).

Release 1.0 decided `fetch_ready` for edge e on the assumption of a take at
edge e. With `rename_ready` low only in the cycle that ends at the capture
edge, 7,883 rows of its depth-8 search took 9 cycles (run drain-2), and the
named sequence "stall at the capture edge of a row of 24" is one such
case. Counting no take at edge e in that pipeline dropped the peak workload
to 7.1 micro-ops per cycle (review finding B-1), because one more row was
in flight and not yet takeable. Merging the bundle register and the
broadcast removes that row, and the model now takes the sequence to 7
cycles with the peak workload at 8.00 per cycle. The search lines at depth
8 are given below.

.. code-block:: text

   stall at the capture edge of a row of 24                      7    7    7
   eight rows of eight behind a stall                           7*   7*    7
   peak workload at QUEUE_DEPTH 8: 8.00 micro-ops per cycle
   most rows present at once: 8 (8 in the queues), largest backlog: 64, most entries in a slot: 8
   worst latency in scope: 8 over 11903735 rows, 0 entries written into a full queue
   DRAIN PASS

The three columns are depths 6, 7 and 8, and the star marks a write into a
full queue. The search at
depth 7 runs the same sequences and must fail on that write, which it did.

.. code-block:: text

   FAIL eight rows of eight behind a stall at QUEUE_DEPTH 7: invariant broken, eight rows of eight behind a stall: edge 14: row 9 written into the full queue of slot 0
   FAIL 8 entries in a slot at QUEUE_DEPTH 7
   worst latency in scope: 8 over 11903735 rows, 10705 entries written into a full queue
   DRAIN FAIL

The top RTL of commit 2747315 was replayed through the model in seven runs
(``make drain-replay`` with the replay testbench of commit 7185230, which
traces `fetch_ready`, `rename_ready` and the take without `decode_hold` and
counts each tile's queue from its writes and pops). Each run matched the
model in each of its 7,964 cycles, with at most 7 entries in a queue and no
write into a full queue. The replay with `rename_ready` high in 15% of
cycles, judged at depth 6, failed on one write into a full queue of slot 7
at cycle 7498, as it should, and judged at depth 7 it passed. Its lines at
depth 8 are given below (logs in build/bench-r3/drain).

.. code-block:: text

   791 bundles, 7964 cycles compared from trace cycle 76, 0 mismatches
   queues judged at depth 8: at most 7 entries, 0 writes into a full queue
   REPLAY PASS

The figures before and after are listed below. The searches count rows in
scope under each release's own scope, so their row counts differ. The
capture-edge sequence was not among the named sequences of drain-2, and
its figure before is the one recorded with the sequence for the release
1.0 rule. Release 1.0 stopped the pipeline with its hold instead of
writing into a full queue, so drain-2 counted no such writes.

=================================================== ============ ============
Figure                                              drain-2      drain-3
=================================================== ============ ============
Peak workload, micro-ops per cycle, depth 8         8.00         8.00
Eight writeback pairs, micro-ops per cycle          8.00         8.00
Eight ADD, worst latency (empty-queue latency)      5            4
Worst latency in scope, depth 8 search              8            8
Rows in scope, depth 8 search                       11,597,526   11,903,735
Stall at the capture edge of a row of 24            9            7
Rows present at once, most                          9            8
Largest charged backlog                             72           64
Most entries in a slot, depth 8                     8            8
Entries written into a full queue, depth 8          \-           0
Entries written into a full queue, depth 7          \-           10,705
Replays matching in every cycle                     7 of 7       7 of 7
Most entries in a queue, replays                    \-           7
=================================================== ============ ============

Each planted rule failed. Their first failing lines are given below, one
log per rule (``make drain-check``). Depth 7 and the counted take at the
capture edge replace the depth 3 and the last bound of 80 planted in
drain-2.

.. code-block:: text

   transfer-pins  FAIL 24 and 8 micro-ops mixed at QUEUE_DEPTH 8: 3 rows above 8 cycles in scope, worst 9 (24 and 8 micro-ops mixed)
   depth-7        FAIL eight rows of eight behind a stall at QUEUE_DEPTH 7: invariant broken, eight rows of eight behind a stall: edge 14: row 9 written into the full queue of slot 0
   no-floor       FAIL A A S S S S A A: invariant broken, A A S S S S A A: cycle 8: take released 4 of a backlog of 6
   third-row      FAIL sparse rows behind a short stall at QUEUE_DEPTH 8: invariant broken, sparse rows behind a short stall: cycle 12: row 5 taken from slot 7 behind 2 entries
   capture-drain  FAIL stall at the capture edge of a row of 24 at QUEUE_DEPTH 8: 1 rows above 8 cycles in scope, worst 9 (stall at the capture edge of a row of 24)
   no-sure-pairs  FAIL peak workload: 7.50 micro-ops per cycle, below 8.0
   no-release     FAIL A A S S S S A A: 20 of 960 rows left

The searches are not exhaustive beyond pairs of rows, and the depth and
the bound rest on the arguments of Specification, sections 3.4 and 3.6.
The testbench's own check that no entry is written into a full queue, and
its directed case with a stall confined to the capture edge, were not part
of this run. They ran in the sign-off command's bench check of the
testbench of commit 5570389 (Specification, section 9.5).
