.. ============================================================================
.. release-4.rst
.. Sign-off, release runs and hand-off of release 1.2
.. ============================================================================

release-4: make signoff, the release runs and the hand-off of release 1.2
=========================================================================

A fresh clone of commit 0fbb85b with an empty build folder ran
``make signoff`` from 00:53 to 02:41 (1 h 48 min, beside other runs). It
rebuilt both levels to GDS, ran the sign-off command on each and then the
project's own scripts. The tile and top DEF files and the top's synthesized
netlist came out byte-identical to those of runs tile-5 and top-6.
``signoff run --release`` then ran on the tile and on the top, each into a
folder of its own, and ``make handoff`` wrote and checked the hand-off
views. The verdict lines of ``make signoff`` were::

    SIGNOFF PASS idu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS idu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and those of the release runs::

    SIGNOFF PASS idu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS idu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals of the top (micro-ops and instructions per kilocycle at 8000, a
latency of 8 cycles and a die area under the ceiling of 54,992 um2, at
47,597 um2) and the tile's die area (2,682.8 um2 under 2,840.3 um2) were
met. The own scripts gave the following results.

===================== ======= =====================================================
Script                Result  Figure
===================== ======= =====================================================
scan shift simulation PASS    4 of 4 tile chains, 32 of 32 top chains shifted clean
flat timing           PASS    setup +31.7 ps, hold +8.7 ps (func), extracted wires
                              at both levels
clock tree            PASS    worst slew 72.5 ps (clk, slow) against 80 ps; global
                              skew 22.9 ps (slow) and 17.6 ps (fast) against 30
                              and 25 ps
target check          PASS    SLVT 5.4% tile, 11.6% top, 8.0% design; full scan;
                              whole chains balanced (711 to 712 flops)
floorplan checks      PASS    both levels, 0 failed, placed tile at 61.9%
per-instance drop map PASS    worst 1.021% (u_tile3, VDD) at 1.25 times peak,
                              limit 3%
===================== ======= =====================================================

Both levels meet setup and hold in both modes at both corners (tile +15.7
and +8.6 ps, top +46.7 and +15.7 ps), their static drops are 0.26% and
0.56% at workload power, their power 2.921 and 36.553 mW, and DRC and LVS
pass. The sign-off DRC checked the default draw of 100 of the top's 496
windows; run drc-2 gives the others that were checked.

``make handoff`` wrote the views of both levels, and its check passed with
0 failed items at each level, the check for constraints that match nothing
included. The views equal those of the same target run on the layouts of
runs tile-5 and top-6, but for the GDS files, whose header records carry
their dates.

The breakdown of the top (``make top-breakdown``) read 19,728 repair
buffers in all, 8,835 of them inside the per-row select network, against
22,215 in release 1.1, and 13.183 mW of the top's own power. The candidate
trees fell from 10,969 buffers and 3.45 mW to 5,565 buffers and 1.95 mW,
and the select lines from 5,277 buffers to 159. The select network itself,
with the buffers inside its row modules, rose from 0.95 to 4.26 mW, because
the row sums now run down the spine inside it, so the top's own power
stays at 13.18 mW against 13.28 mW. The list of unloaded drivers
(``scripts/unloaded_drivers``) on the release 1.2 netlists gave 39 full
adders in the flat design with one output of two read, 31 in the top and
one in the tile, which stands eight times, against 25 in release 1.1
(run unloaded-1).

The continuous integration entry point passed in a fresh clone of commit
7b7c892, which differs from the release commit only in documents and
records: 10 of 10 steps in 14 min 53 s.
