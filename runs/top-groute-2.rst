.. ============================================================================
.. top-groute-2.rst
.. Spine width for the instruction-entry select network
.. ============================================================================

top-groute-2: spine width for the select network
================================================

The select network of the instruction-entry design has 48 sources per
rename slot, and the tile row segments of the spine carry the candidate
bits of two tiles, their fan-out to eight rename slots and the AND-OR sums.
The top was synthesized with the tile's slow view and taken to global
route three times. The tile was 43.470 by 65.340 um (805 sites by 242 rows)
in every run.

================================ ========= ========= =========== ========== ==============
Run                              Spine um  Density   Overflow    WNS ps     Top own cells
================================ ========= ========= =========== ========== ==============
three formed micro-ops           60.048    0.60      342,950     -324.6     30,940
base update as base, increment   72.036    0.45      51,669      -87.0      27,316
same, wider spine                90.018    0.40      337         +0.3       27,316
================================ ========= ========= =========== ========== ==============

The first run had 672 candidate pins per tile and 33% of the die above
routing capacity, up to 1,082% at the east spine edge where the pins
escape. The base update of a writeback pair was then sent as its 17
variable bits (Specification, section 2.4), which cut the candidate pins
to 482 per tile and the network's full sources from 48 to 32 per rename
slot, and the spine was widened with a lower placement density. At 72 um
the vertical layers still overflowed (M3 27,835 and M5 13,589 tracks),
with 18% of the die over capacity between tile rows 1 and 3. At 90.018 um
and a density of 0.40 the route shows 337 overflowing tracks on 5.2% of
the die, at most 107% of capacity, and the setup slack at global route is
+0.27 ps with no negative endpoint. M7 over the tiles carries 26% of its
tracks. The die is 178.038 by 308.880 um with a 70.272 um row pitch and
4.932 um channels (commit 300a28e).

The congestion map below (the placement of the 90 um run, drawn by
`make top-pictures`) is hottest in the spine between tile rows 1 and 3,
where the placer puts the window logic, the 384 select flops and the
AND-OR sums of the middle rows. The bands and the upper spine are light.

.. image:: top-groute-2_congestion.png
   :width: 220
