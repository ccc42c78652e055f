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
of its own) and laid out in the frozen die of 178.038 by 308.880 um,
through GDS and the timing views. That flow removes dead logic after each
timing repair and buffers no unread input port (run top-4). Every stage
used 8 threads.

The first layout (flow of commit 391b151) signed off, but the project's
target check failed its scan balance: the tile's 2,598 flops form chains of
649 and 650, and equal top shares of 67 or 68 flops made whole chains of
716 to 718. The scan stitch now tops each tile chain up to a 32nd of all
the scan flops (commit 9653418), which gives whole chains of 717 and 718
with top shares of 67 to 69. The second layout, of commit 9653418, is the
one recorded below, and its figures replace those of the first.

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
u_tile0     0         +392.7              +292.5
u_tile1     0         +307.5              +223.1
u_tile2     1         +291.4              +215.7
u_tile3     1         +223.1              +186.3
u_tile4     2         +170.6              +170.9
u_tile5     2         +152.2              +168.6
u_tile6     3         +74.5               +178.9
u_tile7     3         +47.7               +179.7
top flops   north     -2.4                +48.5
==========  ========  ==================  ==================

The far tile row is the closest of the tiles at placement
(``u_tile7/instr[30]``, +47.7 ps). The worst of the fetch paths at
placement ended at the top's own ``fetch_ready`` flop
(``u_flow.ready_if_taken``), from the predecode, and setup repair after the
tree mended it. The fetch pins stay on the north edge over the spine. In
the first layout the far row had +21.9 ps at placement and +80.7 ps at the
end.

Hold on the fetch inputs
------------------------

The top's nets own the broadcast's hold fix (Specification, section 6.4).
The report walks each of the 313 fetch input nets through its buffers and
counts the hold buffers on it. The counts are given in the following table.

======================================  =============  =============
Hold buffers                            Release 1.0    Revision 3
======================================  =============  =============
On fetch nets reaching the tiles        --             110
On fetch nets reaching only the top     --             6
On the fetch inputs in all              858            116
In the whole top                        2,865          1,653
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
Placement           -141.3      -21,248.7   --
Clock tree          +16.9       0           +10.0
Route               +39.7       0           +11.2
ECO, func           +37.3       0           +10.1
Finish              +37.3       0           +14.2
==================  ==========  ==========  ===========

Global routing ended with an overflow of 431 tracks on 431 gcell edges and
no edge short of tracks, and detailed routing with 0 violations.

Sign-off
--------

The sign-off command ran on this layout with ``--record`` after the tile's
run, and ended with these lines::

    PASS  slack        45 of 45 items passed, 533 s
    PASS  clocks       13 of 13 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 1814 s
    PASS  mutants      2 of 2 items passed, 1854 s
    PASS  ir           2 of 2 items passed, 1919 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report gives the figures below. The first layout had signed off at
+48.2 ps setup and +13.3 ps hold.

==============================  ==================================================
Item                            Figure
==============================  ==================================================
Setup, func, SS                 +30.0 ps, ``rename_ready`` to ``u_window.row_start``
Hold, func, FF                  +14.0 ps, a scan shift path in ``u_resolver``
Port skew, func, SS             34.0 ps (at most 58.8 ps)
Drop at workload power          0.468% VDD, 0.508% VSS (limit 1.6%)
Power, workload, TT             36.99 mW, each tile at 2.965 mW
Top cells                       25,815, buffers and ties aside (at most 54,000)
Design area (goal)              54,992 um2 (at most 54,992.38 um2)
==============================  ==================================================

The DRC deck ran on 112 of the die's 558 windows, as in every sign-off
run. The other windows are checked by runs with ``--seed`` (run drc-1).
