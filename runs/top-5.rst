.. ============================================================================
.. top-5.rst
.. Top layout and sign-off of revision 3
.. ============================================================================

top-5: top layout and sign-off of revision 3
============================================

The top of revision 3 has no bundle register. The fetch pins on the north
edge drive the broadcast down the spine into each tile's input register,
with one AND of ``fetch_valid`` and ``fetch_ready`` on each slot valid bit.
The top was synthesized against the routed tile of run tile-4 (25,849 cells
of its own) and laid out in the frozen die of 178.038 by 308.880 um with
the flow of commit 391b151, through GDS and the timing views. That flow
removes dead logic after each timing repair and buffers no unread input
port (run top-4). Every stage used 8 threads.

Fetch pins to the tile input registers
--------------------------------------

The fetch paths were judged on the placed top before routing, and again on
the final layout, by ``make top-fetch-paths`` (slow corner, one line per
tile; the slack at a tile pin is the slack at its input register, since the
tile's timing view holds that register's setup). Placement used placement
parasitics, the final layout the extracted ones. Times are in ps.

==========  ========  ==================  ==================
Endpoint    Tile row  Placed slack        Final slack
==========  ========  ==================  ==================
u_tile0     0         +400.5              +291.4
u_tile1     0         +318.8              +156.7
u_tile2     1         +302.5              +202.4
u_tile3     1         +215.6              +181.9
u_tile4     2         +218.8              +150.1
u_tile5     2         +153.7              +107.7
u_tile6     3         +74.7               +86.8
u_tile7     3         +21.9               +80.7
top flops   north     -64.0               +53.8
==========  ========  ==================  ==================

The far tile row is the closest of the tiles (``u_tile7/instr[21]`` at
placement, ``u_tile7/instr_valid`` at the end). The worst of the fetch
paths at placement ended at the top's own ``fetch_ready`` flop
(``u_flow.ready_if_taken``), from the predecode, and setup repair after the
tree mended it. The fetch pins stay on the north edge over the spine.

Hold on the fetch inputs
------------------------

The top's nets own the broadcast's hold fix (Specification, section 6.4).
The report walks each of the 313 fetch input nets through its buffers and
counts the hold buffers on it. The counts are given in the following table.

======================================  =============  =============
Hold buffers                            Release 1.0    Revision 3
======================================  =============  =============
On fetch nets reaching the tiles        --             99
On fetch nets reaching only the top     --             5
On the fetch inputs in all              858            104
In the whole top                        2,865          1,114
======================================  =============  =============

Release 1.0 needed about six buffers on each fetch input in front of the
bundle register in the north band. The spine run now delays every bit
before it reaches a tile, so only the nearest rows need padding.

Flow figures
------------

The flow's own timing at the slow corner is given in the following table.

==================  ==========  ==========  ===========
Stage               WNS (ps)    TNS (ps)    Hold (ps)
==================  ==========  ==========  ===========
Placement           -129.6      -28,759.1   --
Clock tree          +27.8       0           +10.0
Route               +4.7        0           +10.7
ECO, func           +37.4       0           +11.1
Finish              +37.4       0           +13.8
==================  ==========  ==========  ===========

Global routing ended with an overflow of 472 tracks on 466 gcell edges and
no edge short of tracks, and detailed routing with 0 violations.

Sign-off
--------

The sign-off command ran on this layout with ``--record`` after the tile's
run, and ended with these lines::

    PASS  slack        45 of 45 items passed, 604 s
    PASS  clocks       13 of 13 items passed, 1335 s
    PASS  mutants      2 of 2 items passed, 1910 s
    PASS  drc          3 of 3 items passed, 1962 s
    PASS  ir           2 of 2 items passed, 1979 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report gives the figures below.

==============================  ==================================================
Item                            Figure
==============================  ==================================================
Setup, func, SS                 +48.2 ps, ``u_flow.backlog[0]`` to ``u_flow.ready_if_taken``
Hold, func, FF                  +13.3 ps, a scan shift path in ``u_window``
Port skew, func, SS             26.2 ps (at most 58.8 ps)
Drop at workload power          0.468% VDD, 0.508% VSS (limit 1.6%)
Power, workload, TT             36.79 mW, each tile at 2.965 mW
Design area (goal)              54,992 um2 (at most 54,992.38 um2)
==============================  ==================================================

The DRC deck ran on 112 of the die's 558 windows, as in every sign-off
run. The other windows are checked by runs with ``--seed`` (run drc-1).
