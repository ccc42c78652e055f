.. ============================================================================
.. timing-2.rst
.. Flat timing and clock tree of the re-frozen layouts
.. ============================================================================

timing-2: flat timing and clock tree of the re-frozen layouts
=============================================================

The flat timing script and the clock tree script (``make flat-timing
clock-tree``) were run on the final layouts of both levels built from
commit 24210d3 (the layout inputs of the release commit are the same), with
the parasitics that sign-off extracted. Every loaded net of the top and of
the eight tile copies was annotated, and 87 drivers with nothing on their
net were counted apart.

=====  ======  =========  =========  ========  ========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=====  ======  =========  =========  ========  ========
func   slow    +21.4      0          +27.7     0
func   fast    +290.0     0          +7.9      0
shift  slow    +1732.2    0          +27.7     0
shift  fast    +1850.3    0          +7.9      0
=====  ======  =========  =========  ========  ========

The top's own flops have a mean clock insertion of 379.6 ps at the slow
corner and 217.6 ps at the fast one. The tiles' registers sit at 367.6 to
382.6 ps (slow) and 211.3 to 221.9 ps (fast) on average, each tile within
about 8 ps, and the global skew over all 23,327 registers is 29.9 ps at the
slow corner and 23.3 ps at the fast one. The constraints set no slew limit
on the clock paths, so the script measured the clock slew (worst 73.7 ps at
the slow corner, at the first branch buffer) without judging it.

The largest difference between the top's sign-off through the tile views
and the flat run is +207.3 ps, at an APB scan input (setup, func, slow),
where the tile view's clock-to-output counts the tile's own insertion. The
datasheet of Specification, section 10 gives every group, path and port
from these runs.
