.. ============================================================================
.. top-groute-1.rst
.. Spine width from the first top global routes
.. ============================================================================

top-groute-1: spine width
=========================

The plan set the spine at about 50 um from a count of about 1,220 wires
crossing it below tile row 0. The first global routes of the synthesized
top (13,375 cells) were run at several spine widths, each with the tile
outline of its time, and the overflowing gcell edges were counted.

.. csv-table::
   :header: Tile outline, 50 um, 60 um, 65 um, 70 um

   early abstract 35.1 x 52.65 um, 936, 5, 1, 0
   routed tile 37.962 x 56.97 um, 27, 0, 0, --
   plan's outline 56.7 x 85.05 um, 306, 35, --, --

The congestion map (below, run on the routed tile at a 60 um spine) is
hottest in the spine between tile rows 2 and 3, where the placer puts the
compaction network, and along both spine edges where the tile pins escape.
The upper spine and the bands are light. A 3 um keep-out along the tile pin
edges did not lower the overflow. The spine was set to 60 um (commit
e63f9b7); the die is 137.052 by 275.940 um with a 62.016 um row pitch.

.. image:: top-groute-1_congestion.png
   :width: 200
