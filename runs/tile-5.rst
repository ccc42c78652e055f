.. ============================================================================
.. tile-5.rst
.. Tile layout and sign-off in the release 1.2 outline
.. ============================================================================

tile-5: tile layout and sign-off in the release 1.2 outline
===========================================================

The revision 3 tile filled only 58.5% of the release 1.0 outline at
placement (run tile-4), against the requirements' 62%. The outline was
derived again from the placed cell area of tile-4 (Specification, section
7.1), at 783 sites by 235 rows, 42.282 by 63.450 um (1.501:1). The RTL, the
constraints and the port budgets are those of tile-4. The tile was built
with the flow of commit 1cb2ff4 through GDS and the timing views (one
session per corner), 8 threads a stage, and the sign-off command then ran on
it.

Power
-----

The first layout in the new outline, with the flow of tile-4, read
2.985 mW in sign-off's power check against tile-4's 2.965 mW, with its
clock buffers 0.013 mW and its logic and buffers 0.016 mW higher. The
router's power price (one point of area for a point of power, which also
places registers along their clock) was then set for the tile's stages in
``tools/pnr_tile_settings.tcl``. A trial of ``repair_timing -recover_power``
after hold repair changed no cell and was dropped. The power of each group
of cells, from the sign-off power table of the peak workload, is given in
the following table, in mW.

=====================  ===============  ===============
Group                  tile-4           tile-5
=====================  ===============  ===============
Flops                  1.397            1.395
Clock buffers          0.346            0.334
Clock gates            0.006            0.005
Logic                  0.816            0.820
Repair buffers         0.368            0.341
Hold buffers           0.033            0.026
Total                  2.965            2.921
=====================  ===============  ===============

Flow and sign-off figures
-------------------------

The figures are given in the following table.

=============================  ===============  ===============
Item                           tile-4           tile-5
=============================  ===============  ===============
Die (um)                       43.470 x 65.340  42.282 x 63.450
Core (um2)                     2,724.0          2,569.8
Utilization, placed            58.5%            61.9%
Utilization, routed            60.3%            63.9%
Placement WNS (ps)             -81.9            -103.9
Routed, WNS / hold WNS (ps)    +11.6 / +7.0     +10.8 / +8.6
Clock buffers                  78               77
Hold buffers                   485              540
Sign-off setup / hold (ps)     +14.6 / +6.5     +15.7 / +8.6
Cell area, sign-off (um2)      1,624.2          1,625.8
Wire (um)                      56,868           56,414
Power (mW)                     2.965            2.921
=============================  ===============  ===============

The sign-off run passed every check but record, whose figures were still
those of tile-4 (core_area_um2 and die_area_um2). The floorplan check of the
placed tile now holds utilization to 62% within 1 point, and it fails on the
placed tile of tile-4 (58.5%).
