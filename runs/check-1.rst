.. ============================================================================
.. check-1.rst
.. The project's own checks on the signed-off layouts
.. ============================================================================

check-1: own checks
===================

The project's own scripts ran on the layouts of tile-2 and top-2 and on
the sign-off runs of commit 08dd205 (tile) and 7bc3ab1 (top). Each was seen
to fail on a bad input when it was written.

=========================== ======= =================================================
Check                       Result  Figure
=========================== ======= =================================================
Scan shift simulation       PASS    4 of 4 tile chains, 32 of 32 top chains
Target check                PASS    SLVT 5.8% (tile), 14.6% (top), 8.6% (design);
                                    chains 404 (tile), 461 to 462 (top)
Tile floorplan check        PASS    1.504:1, 59.5% of rows at placement
Top floorplan check         PASS    pins on tracks and facing the spine, channels
Per-instance drop map       PASS    worst 1.12% at u_tile2 on VDD at 1.25 times
                                    the workload, limit 3%
Flat timing                 FAIL    setup +6.0 ps, hold +8.7 ps in func; 82 loaded
                                    drivers of the top without parasitics
=========================== ======= =================================================

The flat run's slacks agree with the sign-off command's top run within a
few picoseconds, but the script fails because 82 outputs of adder cells in
the top read no parasitics in the flat session. The sign-off command's own
parasitics check annotates every net of the same layout, so the cause is
most likely in how the flat session matches those net names. It stays
listed in signoff/pending.
