.. ============================================================================
.. drain-4.rst
.. Drain model of release 1.6: sure pairs in any two adjacent slots
.. ============================================================================

drain-4: drain model of release 1.6
===================================

Release 1.5's fetch predecode counted a compare and branch pair as surely
fusing only in slots 2k and 2k + 1. Offered the peak workload with its
pairs one slot later (L C B L L C B L), each row of ten micro-ops after
fusion was charged 12 on the pins, three rows entered in four cycles and
7.50 micro-ops left per cycle. Release 1.6 counts the pairs of slots n and
n + 1 for n = 0 to 6 (Specification, section 3.1), and the drain model
counts alike (patch ``eco/release_1_6/tests_unit_drain_d3_pair_count.patch``).
The old rule stays as the planted rule ``even-pairs``.

The check and the searches ran on the release 1.6 drain model at commit
4a4d167, with the commands that ``make r16-drain-check`` and ``make
r16-drain-search`` run (``python3 build/r16/src/tests/unit/drain/check_drain.py
--jobs 4``, logs in build/r16/drain and build/r16/drain-search).

.. code-block:: text

   pattern, repeated                            uops/cycle instr/cycle  worst   rows
   peak workload                                      8.00        6.40      6      5
   peak workload with its pairs one slot later        8.00        6.40      6      5
   peak workload at QUEUE_DEPTH 7: 8.00 micro-ops per cycle
   peak workload at QUEUE_DEPTH 8: 8.00 micro-ops per cycle
   planted rule no-sure-pairs: FAIL peak workload: 7.50 micro-ops per cycle, below 8.0
   planted rule even-pairs: FAIL peak workload with its pairs one slot later: 7.50 micro-ops per cycle, below 8.0

Every other pattern, named sequence and planted rule gave the figures of
release 1.5's model (run drain-3): the named sequences' worst latencies
are unchanged at depths 7 and 8, and every planted rule fails as before.
The searches at depth 8 and 7:

.. code-block:: text

   random integer     200000 sequences,  2066946 rows in scope, worst 8, 0 above 8
   random single      200000 sequences,  2076305 rows in scope, worst 8, 0 above 8
   worst latency in scope: 8 over 11904584 rows, 0 entries written into a full queue
   DRAIN PASS
   (depth 7) worst latency in scope: 8 over 11904584 rows, 10781 entries written into a full queue
   DRAIN FAIL

The integer and single mixes place compare and branch kinds in random
slots, so their rows in scope changed with the rule (2,067,042 and
2,076,337 in run drain-3); the other mixes hold no compare. The replay of
the top's trace through the model sends no fusing form, so it does not
reach the rule; it passed on release 1.6's RTL in 7 runs with no
mismatch. The model's compare kind stands for every compare and test
first instruction, so no search tells TST immediate or ADRP pairs from
CMP; the testbench measures those (Specification, section 9.11).
