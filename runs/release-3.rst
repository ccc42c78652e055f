.. ============================================================================
.. release-3.rst
.. Sign-off and release runs of revision 3 from a clean checkout
.. ============================================================================

release-3: make signoff and the release runs of revision 3
==========================================================

A fresh clone of commit 9914af2 with an empty build folder ran
``make signoff``, which rebuilt both levels to GDS, ran the sign-off command
on each and then the project's own scripts. The tile and top DEF files came
out byte-identical to those of runs tile-4 and top-5, and the top's GDS
differs from theirs only in the dates of its header records. ``signoff run
--release`` then ran on the tile and on the top, each into a folder of its
own. The verdict lines of ``make signoff`` were::

    SIGNOFF PASS idu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS idu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and those of the release runs::

    SIGNOFF PASS idu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS idu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals of the top (micro-ops and instructions per kilocycle at 8000, a
latency of 8 cycles and the die area of 54,992 um2) and the tile's die area
of 2,840.3 um2 were met. The own scripts gave the following results.

===================== ======= =====================================================
Script                Result  Figure
===================== ======= =====================================================
scan shift simulation PASS    4 of 4 tile chains, 32 of 32 top chains shifted clean
flat timing           PASS    setup +51.2 ps, hold +6.5 ps (func), extracted wires at both levels
clock tree            PASS    worst slew 70.7 ps (clk, slow) against 80 ps; global
                              skew 85.2 ps (slow), 56.5 ps (fast)
target check          PASS    SLVT 8.9% tile, 11.7% top, 10.1% design; full scan;
                              whole chains balanced
floorplan checks      PASS    both levels, 0 failed, tile at 60.3%
per-instance drop map PASS    worst 0.928% (u_tile4, VSS) at 1.25 times peak, limit 3%
===================== ======= =====================================================

Both levels meet setup and hold in both modes at both corners (tile +14.6
and +6.5 ps, top +30.0 and +14.0 ps), their static drops are 0.23% and
0.51% at workload power, their power 2.965 and 36.99 mW, and DRC and LVS
pass. The release figures come from commit 9914af2. Later commits change
only documents, records and the DRC window script.

The global clock skew over every register of both levels is 85.2 ps at the
slow corner, against 29.9 ps in release 1.0: the tile instances' clock
arrivals spread from 339 to 391 ps (means) while the top's own registers
average 386 ps. The top's tree balances the tiles by their timing views.
Flat timing of both levels passes with this skew, and the sign-off port
skew is 34.0 ps against its bar of 58.8 ps, but the cause of the wider
spread was not worked on.

The items of signoff/pending are own keys and left the sign-off verdicts
untouched: the size (82,665 cells), the placed tile's utilization (58.5%)
and the DRC windows not yet checked (run drc-1). The continuous integration
entry point passed in a fresh clone of the same commit: 10 of 10 steps in
15 min 39 s.
