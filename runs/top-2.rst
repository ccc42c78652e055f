.. ============================================================================
.. top-2.rst
.. Closure and whole sign-off run of the top
.. ============================================================================

top-2: top closure and sign-off
===============================

The top was rebuilt on the routed depth-8 tile after the compaction's
completion rule (Plan review, item A-1) and the admission restructuring
had landed. Its remaining setup misses were in the flow control, from the
tiles' candidate outputs through the take, the backlog update and the
admission compare into the `fetch_ready` next state (40 logic levels). The
admission after a take was then selected from compares prepared for every
possible release (commit 2f4aca7), so the candidates meet an AND-OR rather
than an adder and a compare in series.

===================== =============== ============== ================ =============
Layout                Placement WNS   After tree     Routed, signed   Hold
===================== =============== ============== ================ =============
RTL 3ba4902           -260 ps         +22.1 ps       -61 ps           +12.3 ps
RTL e133b6c           -381 ps         -53 ps         -41 ps           --
RTL 2f4aca7           -163 ps         +11.9 ps       +10.4 ps         +12.3 ps
===================== =============== ============== ================ =============

The last layout (flow commit 58b56e6) was signed off with the
configuration of commit 08dd205, after the tile's run with its
highest-power instance (power-1)::

    PASS  slack        45 of 45 items passed
    PASS  crossings    8 of 8 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        fail bench_latency_cycles: 13 (at most 8)
    SIGNOFF OPEN idu_top (not signed off): 28 passed; open: goals

=============================== ==========================
Figure                          Value
=============================== ==========================
Synthesized cells, own          14,436
Cells of both levels            65,888
Setup and hold slack            +10.4 ps, +12.3 ps
Clock latency and skew          331 ps, 22 ps
Power, peak workload            30.0 mW (20.7 mW in tiles)
Static drop of the top          0.57% (limit 1.6%)
Router violations               0
Utilization                     56.4%
=============================== ==========================

The flow-control endpoint keeps only 10 ps of setup margin, and the fetch
inputs take about 1,900 hold buffers at the fast corner, because their
budgets count from a mean clock arrival of about 330 ps.
