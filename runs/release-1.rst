.. ============================================================================
.. release-1.rst
.. Sign-off and release runs from a clean checkout
.. ============================================================================

release-1: make signoff and the release runs
============================================

A fresh clone of commit 8124dae with an empty build folder ran
``make signoff``, which rebuilt both levels to GDS, ran the sign-off command
on each and then the project's own scripts. The tile and top layouts came
out byte-identical to those of runs tile-3 and top-3. After it, ``signoff
run --release`` ran on the tile and on the top, each into a folder of its
own. The verdict lines were::

    SIGNOFF PASS idu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS idu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and for the release runs::

    SIGNOFF PASS idu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS idu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own scripts gave the following results.

===================== ======= =====================================================
Script                Result  Figure
===================== ======= =====================================================
scan shift simulation PASS    4 of 4 tile chains, 32 of 32 top chains shifted clean
flat timing           PASS    setup +21.4 ps, hold +7.9 ps (func), every net annotated
clock tree            PASS    global skew 29.9 ps (slow), 23.3 ps (fast); no slew limit
target check          PASS    SLVT 12.4% tile, 5.5% top, 9.5% design; full scan
floorplan checks      PASS    both levels, 0 failed
per-instance drop map FAIL,   worst 0.979% (u_tile4, VSS) at 1.25 times peak
                      then
                      PASS
===================== ======= =====================================================

The drop map first failed on its own input check: it compared u_tile4's
3.03925 mW with the top's note of 3.039 mW after rounding the instance to
two decimals, and called it higher. The compare now allows half the last
printed digit of the note (commit 27116e4), and still fails when the note reads
2.990 mW. The map step was then run again on the same eight tile runs and
the same top run, and passed. So ``make signoff`` of commit 8124dae ended
with one own check failed by that script fault. A second clean clone, of
commit 435539e (run release-2, the same build inputs and the fixed
script), ran ``make signoff`` whole, which ended with exit 0: SIGNOFF PASS
for the tile (27 checks) and the top (30 checks), and every own script
passed, the drop map with a worst of 0.979% at u_tile4 on VSS. The release
runs were not repeated for it.

Both levels meet setup and hold in both modes at both corners (tile +8.4
and +8.0 ps, top +18.1 and +12.9 ps), their static drops are 0.26% and
0.52%, their power 3.04 and 38.5 mW, and DRC and LVS pass. ``make
handoff`` on the identical layouts wrote every view and its check passed.
The two items of signoff/pending (the size and the capture-edge stall)
are own keys and left the sign-off verdicts untouched.
