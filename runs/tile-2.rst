.. ============================================================================
.. tile-2.rst
.. Whole sign-off run of the depth-8 tile
.. ============================================================================

tile-2: tile sign-off
=====================

The depth-8 tile (RTL of commit 729e48f, outline 38.070 by 57.240 um, 705
sites by 212 rows) was built through GDS and views, and the sign-off
command ran on commit 58b56e6 with every bench run of the top's testbench.
Two runs before it had failed: one on the bench's latency run, which then
failed on every latency over 8 whatever the specification's scope (bench-2
gives the change), and one on the record check, which lacked the new
latency figure until it was recorded. The last run gave::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idu_tile: 26 passed; not applicable: frozen, macros,
          antenna, rebuilt, levels, goals, faults, record

The figures of that run are listed below.

=============================== ==========================
Figure                          Value
=============================== ==========================
Synthesized cells               6,443
Placed cells (no fill or taps)  7,830
Utilization                     62.3%
Setup and hold slack            +17.3 ps, +8.7 ps
Clock latency and skew          161 ps, 11.5 ps
Power, peak workload            2.58 mW (instance u_tile2)
Static drop                     0.36% (limit 0.8%)
Router violations               0
=============================== ==========================
