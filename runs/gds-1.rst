.. ============================================================================
.. gds-1.rst
.. Release 1.5 GDS against release 1.4, layer by layer
.. ============================================================================

gds-1: masks changed by release 1.5
===================================

``scripts/gds_compare`` compared each level's release 1.5 GDS with release
1.4's, both streamed from the layouts of run metal-1, layer by layer on the
flattened top cell::

    make metal-gds-compare-tile metal-gds-compare-top

It allows M1 to M6 and V1 to V5 to change in the tile, and M1 to M7 and V1
to V7 at the top, where M8, V8 and M9 carry only the grid. It took 58 s on
the tile and 1,331 s on the top (one thread, beside three DRC draws).

Masks
-----

Ten of the tile's 35 layers and 12 of the top's 48 changed. No base layer,
no cut below V1 and none of M8, V8 and M9 changed. M1 gained 15 shapes in
the tile and 122 at the top, the pads of the new vias on the spares' pins,
but these lie within the pins, so the merged M1 is unchanged and the
script reports it as the same geometry.

========  ======================================  ========================================
Level     Changed                                 Same geometry
========  ======================================  ========================================
Tile      M2, M3, M4, M5, M6, V1, V2, V3, V4, V5  M1 (179,534 shapes before, 179,549 after)
Top       M2 to M7, V1 to V6                      M1 (2,449,416 shapes before, 2,449,538
                                                  after)
========  ======================================  ========================================

Lines of the top's table::

      changed  20/0    M2 drawing     changed          1579 shapes      17.1729 um2 0 labels
      changed  60/0    M6 drawing     changed            66 shapes      13.1380 um2 0 labels
      changed  65/0    V6 drawing     changed             2 shapes       0.0020 um2 0 labels
      changed  70/0    M7 drawing     changed             1 shapes       0.1574 um2 0 labels
      same geometry  19/0    M1 drawing     2449416 shapes before, 2449538 after, with no change to the merged shape
      changed     idu_tile  M2 M3 M4 M5 M6  11.7214 um2 own shapes, 621 instances changed
      changed     idu_top  M2 M3 M4 M5 M6 M7  2.6913 um2 own shapes, 244 instances changed
    61 windows touched, 5 by the top's own shapes: 0,29 0,30 1,29 1,30 2,30

Windows of the top die
----------------------

The changes touch 61 of the 496 windows of the top's DRC grid (16 by 31).
56 of them change only inside the tiles, whose metal is checked by the
tile's own DRC over its whole die. The top's own shapes change in five
windows of the north band at the APB block, three outside the tiles and
two partly over a tile. These five are the windows that the top's DRC
draws must check (run drc-5).

=========  ===========  ===============  =========================================
Footprint  Top changed  Windows          Checked by
=========  ===========  ===============  =========================================
outside    yes          0,30 1,30 2,30   the top's DRC draws
partly     yes          0,29 1,29        the top's DRC draws
partly     no           32               the tile's DRC
tiles      no           24               the tile's DRC
=========  ===========  ===============  =========================================

The script was seen to fail on a missing file, a missing top cell, a
truncated GDS and a layer outside its ``--expect-only`` list (a tile copy
with one M2 shape moved by 0.036 um against ``M3-M7 V1-V7``)::

    FAIL M2 (20/0) changed, not among M3-M7 V1-V7
