.. ============================================================================
.. top-groute-3.rst
.. Spine width and repair trials for release 1.2
.. ============================================================================

top-groute-3: spine width and repair trials for release 1.2
===========================================================

The runs below took the top to placement, global route or the clock tree
stage with the tile of 783 sites by 235 rows (42.282 by 63.450 um,
Specification, section 7.1). They were run from scratch build folders with
the flow of commit a42a095 and the environment overrides of the spine
width that ``flow/top/settings.tcl`` reads. Run measure-1 had found that
the repair buffers of release 1.1 follow wire length, and that the select
network was placed as one cluster near the middle of the spine.

Repair trials on the revision 3 netlist
---------------------------------------

Four changes were tried one at a time on the revision 3 netlist at a spine
of 90.018 um, each judged after the clock tree stage. The counts are the
cells of the top in the stage's DEF (buffers are cells named BUF, hold
buffers those named hold), fill and taps left out, and the area is the
stage's design area with the tiles. The price of
area was 10 points of area for a point of period in release 1.1.

=================================================  =========  ========  ======  ========  ===========
Trial                                              Buffers    Hold      Logic   WNS (ps)  Area (um2)
=================================================  =========  ========  ======  ========  ===========
Area price 1.2 (the router's default)              23,936     435       23,887  +24.8     27,839
Area price 3                                       24,095     490       23,701  +13.1     27,602
No repair inside global placement, price 1.2       23,426     648       23,659  +35.8     27,750
Candidate and fetch buses on M4 to M7, price 1.2   24,588     479       23,600  +40.3     27,589
=================================================  =========  ========  ======  ========  ===========

The price of area moved the count of repair buffers by under 1%, and
repair after global placement instead of during it by 2% (the buffers
moved from one naming to another). The upper layers for the spine buses took
250 um2 off the top and 15 ps off its worst path, and were kept. Holding
each row's candidate loads beside their tile row was then tried on the
flat netlist, but synthesis mixes terms of different rows in one cell, and
only 922 of its 10,785 candidate loads were fed by one row alone. That led
to revision 4 of the select network (Specification, section 2.6), in which
each row's terms keep a module of their own.

Revision 4
----------

With each row's module held in the whole spine beside its row, the rest of
the top's logic was pushed into the bands and channels and placement
missed by 1.6 ns. Held in two strips of 15 um along the tile pins, the
network of one row took 4,403 cells, and the merging ORs and the window
stayed in the middle. The first version of the row module, with the sum
from the north inside its own tree, passed row 0's sum through four
five-input ORs and missed placement by 67 ps, so the terms became a module
of their own and the sum passes one OR in each row.

Spine width
-----------

The revision 4 netlist (31,871 cells, 1,981 flops) was taken to global
route at five spine widths, with 50 rounds of congestion repair as in the
route stage. The figures are given in the following table. Placement
timing is by ideal clocks before the clock tree stage's repair.

=========  =================  ============  ============  ===========  ==========
Spine um   Die um             Placed WNS    Placed TNS    Overflow     Route WNS
                              (ps)          (ps)          (tracks)     (ps)
=========  =================  ============  ============  ===========  ==========
90.018     175.662 x 301.860  -49.9         -73.8         6            -59.7
84.024     169.668 x 301.860  -67.6         -1,056.1      5            -69.3
78.030     163.674 x 301.860  -69.8         -215.0        21           -83.1
72.036     157.680 x 301.860  -54.8         -72.3         24           -82.1
66.042     151.686 x 301.860  -91.6         -1,288.7      174          -142.6
=========  =================  ============  ============  ===========  ==========

No width left the route without overflow. From 72.036 to 90.018 um it
stays under 25 tracks, each one track over capacity on a single gcell edge
near the strips, which detailed routing clears (release 1.1's route stage
left 369). At 66.042 um it rises to 174 and placement misses by 91.6 ps.
The placed slack moves by some 20 ps between neighbouring widths, so the
rule of 5% of the period (58.8 ps) is met at 90.018 and 72.036 um and
missed between them. The spine is set to 72.036 um (1,334 sites), the
narrowest width within 5% at placement with under 25 tracks of overflow.
After the clock tree stage the top at 72.036 um had +12.2 ps of setup slack
with 21,173 repair buffers and 250 hold buffers, against +48.5 ps, 21,567
and 432 at 90.018 um.

What failed or was not checked
------------------------------

No width gave a route with zero overflow, which the derivation asks for.
The trials at 90.018 um with the revision 3 netlist ran with the tile
before its power price was set (Specification, section 7.1), and the
spine runs used the tile of that flow as well.
