.. ============================================================================
.. r16-bench-1.rst
.. Release 1.6 tests on the release 1.5 and release 1.6 RTL
.. ============================================================================

r16-bench-1: the three faults of release 1.5 and their tests
============================================================

Three faults of release 1.5 were found in simulation of its sources, all
at the top. Each was mended at its cause by a patch of ``eco/release_1_6/``
(Specification, section 14), and each got a test in the bench that fails
on release 1.5 and passes on release 1.6. The bench was built in Verilator
as the sign-off command builds it (``tb/bench.mk``'s options, period
1.176 ns) from two trees: release 1.5's sources with only the bench
patches, and release 1.6's. The runs were made with the bench of commit
fe5187f.

D1: STATUS reads 0x3 in a core reset
------------------------------------

A FUSE_EN write completes at pclk edge P0 + Tp and raises the
configuration request there; `rst_n` falls 2, 4 or 6 ns after P0. The APB
side sees the reset about 28 ns later, and the request is cleared only at
the pclk edge after that, because PENDING was formed as
``config_request | (config_dirty & core_running_sync)``. A STATUS read
whose setup phase ends on that one edge saw the request with CORE_RESET.
Release 1.6 forms it as ``core_running_sync & (config_request |
config_dirty)``.

.. code-block:: text

   release 1.5, +test=status_reset:  STATUS read 00000003: PENDING high while CORE_RESET reads 1
   release 1.6, +test=status_reset:  run status_reset: 36 STATUS reads after FUSE_EN writes with rst_n
                                     falling 2, 4 and 6 ns after the setup edge checked, 33 of them with
                                     CORE_RESET 1; BENCH PASS

On release 1.5 the 0x3 read is the one whose setup phase ends on the third
pclk edge after the write's setup edge; the test starts its reads at two
points one pclk apart to reach it. The configuration unit test passes on
both releases: it never reads STATUS in that cycle.

D2: rename_valid high at the first clk edge of a core reset
-----------------------------------------------------------

`fetch_ready` was gated by `core_reset_n`, but `rename_valid` and
`rename_slot_valid` came straight from flops that clear at the first clk
edge after `rst_n` falls, so rename took the slots at that edge. The
bench's own check started at the second edge. Release 1.6 gates both
outputs with `core_reset_n`, with `take_load` still formed from the flop,
and the bench checks them from the fall of `rst_n`.

.. code-block:: text

   release 1.5, +test=rename_reset:  rename_valid 1, rename_slot_valid 11111111 at clk edge 1 of the core
                                     reset (five of five tries before the run stops at its fifth error)
   release 1.5, +test=reset_core:    the same message, 5 errors
   release 1.6, +test=rename_reset:  run rename_reset: 8 core resets 200 to 800 ps after a loading edge,
                                     rename_valid and rename_slot_valid checked low from the fall of rst_n
                                     to the next edge; BENCH PASS

D3: rows of ten micro-ops at 7.50 a cycle
-----------------------------------------

The fetch predecode counted a sure pair only in slots 2k and 2k + 1 and
never a TST (immediate) pair, so a row whose pairs lie one slot later, or
whose compare is TST (immediate), was charged 12 on the pins for 10
micro-ops, and three such rows entered in four cycles. Release 1.6 counts
the pairs of slots n and n + 1 for n = 0 to 6, TST (immediate) included
when its bitmask immediate is not reserved, and so does the bench's
admission model.

.. code-block:: text

   release 1.5, +test=pair_rows:  rows LDP, CMP, B.EQ, LDP, twice: 7.50 micro-ops per cycle
                                  (TST immediate row 7.50, ADRP row 8.00), and
                                  fetch_ready 0, the admission rule gives 1
   release 1.6, +test=pair_rows:  run pair_rows: 3 kinds of row over 2000 cycles each checked,
                                  8000, 8000 and 8000 micro-ops per 1000 cycles; BENCH PASS

The stall run's pair probes place every pair kind at all seven slot pairs
(322 probes) and fail on release 1.5.

All twelve runs on release 1.6
------------------------------

Every run passed on release 1.6, the new tests inside reset_core (10,595
cycles) and fusion (11,307 cycles), each run under 2 s. On release 1.5
with the new bench, fusion, stall, reset_core and reset_both fail, by the
new checks. The sign-off command's design and bench checks then passed on
release 1.6 (12 runs). Each planted fault of ``eco/release_1_6/faults/``
was built into a copy of the release 1.6 bench: PENDING unqualified fails
only reset_core, in its status_reset part; the two ungated valids fail
reset_core and reset_both; pairs in even slots and TST (immediate)
uncounted fail fusion, in its pair_rows part, and stall; TST (immediate)
counted with a reserved immediate fails only stall.
