.. ============================================================================
.. top-1.rst
.. First top run through routing and GDS
.. ============================================================================

top-1: first top layout
=======================

The top was taken through floorplan, placement with scan stitching, clock
tree, routing, extraction and GDS with the flow of commit bf14d46, on the
views of the routed depth-6 tile. Three steps ran from scratch copies: the
flow's constraint check was set aside for `rst_n` and `presetn`, which have
a maximum delay and no input delay; the scan swap skipped the reset
synchronizers' clear stages by hand; and the GDS merge iterated over a copy
of the cell list.

=============================== ==================================
Item                            Result
=============================== ==================================
Placement utilization           55.3%
Setup at placement (ideal)      -541 ps, TNS -373 ns
Clock tree                      1,657 sinks, 120 buffers, 191 to 364 ps
Setup after the clock tree      -227 ps
Global route overflow           0
Router violations               0
Extracted setup, hold           -128 ps, -5.3 ps
Scan chains                     32, with 51 or 52 top flops each
=============================== ==================================

The worst setup paths start at the tiles' candidate outputs (375 ps after
the clock) and run into `fetch_ready` and through the compaction network
into the rename output register. The fetch inputs miss by 289 ps through the
crack predecode into `fetch_ready`. The timing-driven placer put the rename
output register and most of the bundle register in the spine rather than in
the bands. The RTL of these paths is being restructured, and the flow's
three scratch steps are being made part of the committed flow. No sign-off
run was made on this layout.
