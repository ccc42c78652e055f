.. ============================================================================
.. top-6.rst
.. Top layout and sign-off of release 1.2
.. ============================================================================

top-6: top layout and sign-off of release 1.2
=============================================

The revision 4 top (select codes and one network module per tile row,
Specification, section 2.6) was synthesized against the slow view of the
tile of run tile-5 and built to GDS and its timing views with the flow of
commit 1cb2ff4, 8 threads a stage: a die of 157.680 by 301.860 um with a
spine of 72.036 um (run top-groute-3), each row's AND-OR terms held in two
15 um strips along its tile pins, the candidate and fetch buses on M4 to M7,
and the clock tree built to a skew limit of 15 ps. The sign-off command then
ran on both levels, the second time with ``--record`` (commit 0fbb85b).

Flow figures
------------

The flow's own figures at the slow corner (setup) and fast corner (hold)
are given in the following table, with release 1.1's (run top-5) beside
them.

=============================  ===================  ===================
Item                           top-5 (release 1.1)  top-6 (release 1.2)
=============================  ===================  ===================
Die (um)                       178.038 x 308.880    157.680 x 301.860
Synthesized cells, flops       25,849, 2,173        31,980, 1,981
Placement WNS / TNS (ps)       -141.3 / -21,248.7   -53.6 / -701.7
After the tree, setup / hold   +16.9 / +10.0        +18.3 / +10.1
Finish stage, setup / hold     --                   +41.8 / +15.9
Repair buffers (named          22,215               19,728
rebuffer, max_length,
load_slew, fanout)
Hold buffers                   1,653                705
Clock buffers                  151                  145
Logic cells (not buffers or    24,291               28,260
flops)
=============================  ===================  ===================

Sign-off
--------

The first top run passed every check but levels, because the tile's run
that judged the same GDS had not passed its record check, and record. Both
levels were then run again with ``--record``. The verdict lines were::

    SIGNOFF PASS idu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS idu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures are given in the following table.

=============================  ===================  ===================
Item                           release 1.1          release 1.2
=============================  ===================  ===================
Setup / hold slack (ps)        +30.0 / +14.0        +46.7 / +15.7
Flat setup / hold (ps)         +51.2 / +6.5         +31.7 / +8.7
Cell area (um2)                6,250.6              6,245.8
Wire (mm)                      998.7                930.7
Power, peak workload (mW)      36.993               36.553
Tile power (mW)                2.965                2.921
Top's own power (mW)           13.275               13.183
Global skew, SS / FF (ps)      85.2 / 56.5          22.9 / 17.6
Top registers' spread, SS      49.8                 14.2
(ps)
DRC windows of the default     112 of 558           100 of 496
draw
=============================  ===================  ===================

The global skew now meets the limit of Specification, section 8.6, and the
hold buffers fell from 1,653 to 705 with the balanced tree. The top's cell
area and its own power hardly moved: the repair buffers fell by about
2,500, but the row modules and the chained sums added about 4,000 logic
cells, because synthesis builds each row's twelve-term AND-OR and its
merging OR apart, where the flat network of release 1.1 shared its OR
trees across rows. The top's own power of 13.183 mW misses the aim of
11.3 mW. The repair trials of run top-groute-3 (price of area, repair after
placement, upper layers for the spine buses) and revision 4 were the
attempts at the aims of repair buffers, cell area and power, and each
stays in signoff/pending with its figure.

The sign-off equivalence of the RTL still notes that 2 of 7,965 compare
points (``u_flow.ready_if_kept`` and ``u_flow.ready_if_taken``) rest on
20,000 random cycles. ``make top-equiv`` proved the synthesized top of this
release equal to the RTL in full, these two registers included.
