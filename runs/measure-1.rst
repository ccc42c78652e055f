.. ============================================================================
.. measure-1.rst
.. Top repair buffers and power by group, release 1.1
.. ============================================================================

measure-1: repair buffers and power of the released top
=======================================================

``scripts/top_breakdown`` (make target ``top-breakdown``) was run on the
layouts and sign-off runs of release-3, commit 9914af2. It traces every repair
buffer back through buffers and inverters to the driver of its tree, and
classes the tree by that driver. It then puts every instance of the sign-off
power table of the peak workload into one group. Repair buffers are the cells
named ``rebuffer*`` (22,074), ``max_length*`` (96), ``load_slew*`` (44) and
``fanout*`` (1). Fetch ports whose trees reach the tile input register are
counted as data buses, and other ports as port nets. Logic drivers outside
the compaction network are classed by the registers or ports that they feed.
Fill, decap and tap cells are left out of the counts.

Repair buffers
--------------

The table below gives the repair buffers of each class with their root nets.
Fanout is counted in end pins behind the tree, and the wire is the routed
length of every net of the tree in the DEF.

============================ ======= ======= ===== ======== ====== ======= ======
Class                        Buffers Area    Roots Per root Fanout Wire    Hold
                                     um2                    mean   um mean buffers
============================ ======= ======= ===== ======== ====== ======= ======
Select lines                 5,277   497.3   384   13.7     113.2  410     91
Tile candidates              10,969  1,024.2 3,802 2.9      8.1    131     0
Fetch broadcast              1,787   185.9   279   6.4      4.8    293     112
Compaction partial sums      1,691   158.5   980   1.7      1.6    88      6
Port nets                    709     86.7    238   3.0                     973
Others                       1,782   158.4   1,135 1.6                     471
All                          22,215  2,111.0 6,818 3.3                     1,653
============================ ======= ======= ===== ======== ====== ======= ======

Port nets are mostly ``scan_en`` (205 buffers on one tree of 2,186 pins) and
the rename outputs (191). Others are mostly the next-state logic of the
select registers (617), the window row list (395 on single-pin nets), the
window take and place registers (192) and the fusion resolver (138).

Wire length sets the count, not fanout. Over the 5,885 roots with a fanout of
16 or less, the mean is 1.0 buffer per root up to a span of 50 um, 2.0 at 75
to 100 um, 3.1 at 125 to 150 um and 4.6 at 200 to 225 um. A candidate bit has
only eight loads, yet they lie 127 um from its tile pin on average. The loads
of every tile's candidates sit at y = 111 to 113 um, near the middle of the
spine, for all four tile rows. The compaction network has therefore been
placed as one cluster, not as one contribution beside each tile row. Tiles of
row 0 need 4.0 to 4.3 buffers per candidate bit, and those of row 2 only 1.9.
The select registers lie at y = 176 um on average and their loads at 127 um,
75 um away, so each select line needs 13.7 buffers for its 113 loads. The
hold buffers are mostly on the rename outputs (883, between the rename
register and the ``rename_uop`` pins).

Power by group
--------------

The table below gives the top's own power at the peak workload by group.
Repair buffers are charged with the wire and pins that they drive.

======================================= ====== ======= ====== =====
Group                                   Cells  Area    Power  Share
                                               um2     mW     %
======================================= ====== ======= ====== =====
Clock tree                              161    35.0    1.375  10.4
Select registers                        384    140.0   0.417  3.1
Select line repair buffers              5,277  497.3   0.789  5.9
AND-OR compaction logic                 14,752 2,116.4 0.948  7.1
Registers, window                       580    211.4   0.616  4.6
Registers, rename                       905    329.9   1.095  8.2
Registers, other                        304    110.9   0.250  1.9
Hold buffers                            1,653  135.2   0.173  1.3
Repair buffers, tile candidates         10,969 1,024.2 3.452  26.0
Repair buffers, fetch broadcast         1,787  185.9   1.575  11.9
Repair buffers, compaction partial sums 1,691  158.5   0.963  7.3
Repair buffers, port nets               709    86.7    0.128  1.0
Repair buffers, others                  1,782  158.4   0.397  3.0
Port buffers                            1,045  77.0    0.308  2.3
Other logic                             9,893  983.9   0.786  5.9
Top's own                               51,892 6,250.6 13.275 100
======================================= ====== ======= ====== =====

The repair buffers take 7.30 mW, 55% of the top's own power, and the tile
candidate trees alone take 3.45 mW. The clock tree (clock buffers, the nine
clock gates and the APB clock mux) takes 1.375 mW, which equals the clock
figure of the sign-off report. The table gives one internal, switching and
leakage figure per instance, so the clock pin's share of a register stays in
its register. A register with static data in the core domain takes 1.03 uW
(``u_config.u_core.fuse_en``), and the leaf clock buffers take 0.44 uW per
clock sink.

The table gives 0 for each tile instance. Sign-off counts every instance at
2.965 mW, the figure of the tile's own run, so the design total is 13.275 +
8 x 2.965 = 36.993 mW. The drop map's per-instance runs of release-3 give
2.914, 1.864, 2.671, 2.676, 2.965, 1.867, 2.685 and 2.614 mW for u_tile0 to
u_tile7, 33.529 mW in all. The script fails unless its groups add up to the
table's total, to the sign-off report's internal, switching and leakage
figures and, with the tiles, to its total (all within 1 nW).

Checks and limits
-----------------

The script was seen to fail on a netlist cut at 6 MB, on a power table line
with one field too many and on a sign-off report whose total was raised by
0.01 mW. In the first version of the script the cut netlist sent the shared
netlist reader into a search that ran for over 30 minutes, so the script now
checks that every module ends before it reads the file. The per-root curves
come from this one layout. No layout was rebuilt, so the estimates that follow
from them are not measured.
