.. ============================================================================
.. power-1.rst
.. Power of each tile instance in the peak workload
.. ============================================================================

power-1: the tile's highest-power instance
==========================================

The tile's power and drop come from its highest-power instance in the peak
workload. The sign-off command's power check was run on the routed tile of
tile-2 once for each instance, with the instance's own activity from the
top's workload run (commit 58b56e6).

========== ========= =============================================
Instance   Power mW  Slot contents in the peak workload
========== ========= =============================================
u_tile0    2.559     CMP, first of a fused pair
u_tile1    1.881     B.cond, second of a fused pair, writes nothing
u_tile2    2.585     LDP, cracked in two
u_tile3    2.579     LDP, cracked in two
u_tile4    2.590     CMP, first of a fused pair
u_tile5    1.883     B.cond, second of a fused pair, writes nothing
u_tile6    2.551     LDP, cracked in two
u_tile7    2.483     LDP, cracked in two, no partner slot
========== ========= =============================================

u_tile4 is the highest by 0.2%, so the tile's sign-off configuration names
it. The six busy instances lie within 4% of each other.
