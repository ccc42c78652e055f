.. ============================================================================
.. drain-2.rst
.. Drain model of the instruction-entry design and its replay
.. ============================================================================

drain-2: drain model, searches and replay
=========================================

The drain model was rewritten for the instruction-entry queues, the
two-row window and the charge admission of Specification section 3. The
check ran at commit a91a0e2 (``make drain-check``), the full searches at
commit c04668d (depth 4 at 6939a9e, ``make drain-search``), and the replay
of the top RTL of commit 5cfd6d1 at commit a91a0e2 (``make drain-replay``).

The first model counted the pins' charge without the pairs that surely
fuse, and the peak workload then drained at 7.50 micro-ops per cycle,
because its rows of 10 micro-ops were charged 12 until D2 and only three
entered in four cycles. The specification counts those pairs, and with
them the peak workload drains at 8.00 at every depth from 5. The rule
without them is now one of the planted rules.

.. code-block:: text

   peak workload                            8.00        6.40      7      0
   eight writeback pairs                    8.00        2.67      8      0
   most rows present at once: 9 (9 in the queues), largest backlog: 72, most entries in a slot: 8
   worst latency in scope: 8 over 1123500 rows, 0 held cycles in scope, 802 rows above 8 with rename low only in the cycle ending at the capture edge
   DRAIN PASS

The replay first failed in every run with rename stalls (898 to 1,818
mismatches, the first one in `fetch_ready`). The testbench replaced a
refused bundle half a cycle before the edge that took it, so the top had
admitted the bundle on the charge of the one it had refused. The bundle is
now replaced only after the edge that takes it, and all seven replays
match the model in `fetch_ready`, the take and `decode_hold` in each of
their 7,964 cycles. `decode_hold` did not rise in any replay at depth 8, so
the hold path of the top is not compared by it.

The figures before and after are listed below.

=========================================== ============ ============
Figure                                      Before       After
=========================================== ============ ============
Peak workload, micro-ops per cycle          7.50         8.00
Eight writeback pairs, micro-ops per cycle  8.00         8.00
Worst latency in scope, every search        8            8
Rows present at once (derived at most 9)    9            9
Replays matching in every cycle             2 of 5       7 of 7
=========================================== ============ ============

The searches at depths 8, 6, 5 and 4 found no micro-op above 8 cycles in
scope. Held cycles in scope were 0 at depth 8, 5 at depth 6, 36 at depth 5
and 6,741 at depth 4. At depth 3 the sequence of sparse rows behind a short
stall takes 9 cycles. The stall case over a full slot 7 and slot 0 no
longer fails at depth 4, because its last row is accepted during the stall
and is outside the scope of the bound, so it cannot show a depth-4
failure. With `rename_ready` low only in the cycle that ends at the
capture edge, 7,883 rows took 9 cycles in the depth-8 search, which
section 3 leaves outside the bound.

Each planted rule failed: the next bundle charged as the one that
transfers (16, 16, 9, 16 micro-ops and W W X Y at 9), depth 3 (9), no
floor of 8 (a take releasing 2 of 21), a window reaching row O + 2 (a
micro-op taken from behind two entries), a last bound of 80 (eight
writeback pairs at 9), no pairs that surely fuse (peak workload 7.50) and
a completing row keeping its charge (sparse rows left untaken). W X Y from
empty queues does not separate the first of these from the specified rule,
because the row of 24 already in F0 refuses X under both.
