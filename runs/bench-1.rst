.. ============================================================================
.. bench-1.rst
.. First sign-off bench run of the whole design
.. ============================================================================

bench-1: sign-off bench on the RTL
==================================

The sign-off command ran the lock, design and bench checks of the top on
commit 8090dad (twelve runs, 2 minutes 47 seconds in all, build included).
The figures of the goals were::

    figures: bench_uops_per_kilocycle=8000 bench_latency_cycles=8
             bench_instructions_per_kilocycle=8000

Two runs failed, both on the latency bound::

    fail run/test=crack,seed=13: latency 9 over 8: bundle 38 micro-op 15 (slot 7)
    fail run/test=stall,seed=14: latency 9 over 8: bundle 365 micro-op 8 (slot 4)

The bench traced both to the admission compares of the flow control, which
mixed signed limits with unsigned values and let `fetch_ready` rise with
more than 56 charged positions in flight. The core, APB and combined reset
runs, which had failed because `fetch_ready` and `apb_pready` could end a
transfer at the first edge of a reset, passed after commit d84bd04 gated
both ports with the synchronizers' outputs. The design check failed once
more because the top's description did not name the tile as a macro, which
commit 8090dad mended.
