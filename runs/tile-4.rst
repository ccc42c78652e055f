.. ============================================================================
.. tile-4.rst
.. Tile layout and sign-off of revision 3
.. ============================================================================

tile-4: tile layout and sign-off of revision 3
==============================================

Revision 3 makes the tile's input register the bundle input register. The
tile lost its ``row_valid`` and ``decode_hold`` ports and the clock gates of
its input, D1 and D2 registers, and its broadcast inputs are now driven from
the fetch pins across the top's spine. The tile was synthesized and built in
the frozen outline of 43.470 by 65.340 um with the flow of commit 391b151,
through GDS and the timing views (one session per corner), and the sign-off
command then ran on it. Every layout stage used 8 threads.

Port budgets
------------

The broadcast port group was split (Specification, section 6.4). The
pin-driven data (``instr``, ``instr_valid``, ``next_instr``, ``next_valid``,
``bundle_pc``) has a maximum input delay of 910 ps, the sum of the fetch
input delay (470 ps), the spine run to the far tile row measured on the
release 1.0 layout (372 ps), the slot valid gate (50 ps) and the clock terms
(10 ps). Its minimum input delay is 30 ps, so the tile's own hold repair
adds nothing on these ports and the top's nets own their hold fix. The
configuration bits and ``rst_n`` come from flops and keep 700 ps. The
constraints of both levels now limit the clock transition to 80 ps.

Flow figures
------------

The flow's own timing at the slow corner is given in the following table,
with the release 1.0 tile (run tile-3) for comparison.

=============================  ===============  ===============
Item                           tile-3           tile-4
                               (release 1.0)    (revision 3)
=============================  ===============  ===============
Synthesized cells              7,380            7,102
Placement WNS (ps)             -77.7            -81.9
After the tree, WNS (ps)       +7.0             +15.8
Routed, WNS (ps)               +11.4            +11.6
Routed, hold WNS (ps)          +8.9             +7.0
Hold buffers                   956              485
Scan chains (flops)            649 to 650       649 to 650
=============================  ===============  ===============

The clock tree took 78 buffers for 2,598 sinks. Hold repair added 241
buffers after the tree and 244 at global route, against 956 in all in
tile-3, because the data ports no longer start at a minimum arrival of 0.

Sign-off
--------

The first run passed every check but record, whose figures were still
release 1.0's. The second run wrote its figures to runs/signoff.csv and
ended with these lines::

    PASS  slack        30 of 30 items passed, 81 s
    PASS  clocks       10 of 10 items passed, 181 s
    PASS  drc          3 of 3 items passed, 532 s
    PASS  power        3 of 3 items passed, 717 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its report gives the figures below.

==============================  ==============================================
Item                            Figure
==============================  ==============================================
Setup, func, SS                 +14.6 ps, ``take_load`` to ``u_queue.head[0]``
Hold, func, SS                  +18.9 ps, ``bundle_pc[34]`` to its input flop
Hold, worst of every corner     +6.5 ps
Drop at workload power          0.232% VDD, 0.234% VSS (limit 0.8%)
Power, workload, TT             2.965 mW
Design area (goal)              2,840.3 um2 (at most 2,840.33 um2)
==============================  ==============================================
