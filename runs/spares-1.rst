.. ============================================================================
.. spares-1.rst
.. Release 1.4 layouts of both levels with spare cells
.. ============================================================================

spares-1: release 1.4 layouts with spare cells
==============================================

Both levels were built from the folded sources with the spare-cell stages
of ``flow/common/spares.tcl`` (8 threads), signed off and checked by the
project's own scripts. This record gives what the builds found and what
was changed before release. The release figures are those of run
release-6, which rebuilt the same layouts from a clean clone.

Spare groups
------------

The floorplan stages placed 6 groups in the tile and 18 at the top, each
gate and tie fixed before global placement, and the clock tree stages put
6 and 36 flops into their reserved sites. The pictures show the groups in
green on the routed tile and top (``make tile-picture-spares`` and
``make top-picture-spares``). In the tile the logic leans to the west,
where the pins are, so the east column's groups stand at the edge of it.

.. image:: ../doc/images/tile_spares.png
   :width: 160

.. image:: ../doc/images/top_spares.png
   :width: 200

The spare-cell check passed on both routed layouts. Its excerpt for the
tile::

    PASS groups: 6 groups of 21 cells as planned, 126 spare cells
    PASS ties: 288 spare inputs on their own group's tie nets, each net driven by its own tie cell alone
    PASS reserved sites: 6 spare flops each alone in a soft blockage of its own size, 1 a group
    PASS distance bound d1_e1_fields: 31 registers, worst 14.98 um (d1_class[1]$_DFF_P_ to region2),
         slack 176.8 ps at d1_rm[1]$_DFF_P_/D, bound (176.8 - 10 - 50.1) / (2 x 2.15) = 27.14 um
    LIST distance bound d1: 220 registers, worst 19.79 um, slack 79.8 ps at d1_pc[47]$_DFF_P_/D,
         bound 4.58 um, cannot take a metal-only change, listed

The whole D1 class cannot take a metal-only change, because its worst
register (``d1_pc``) has 79.8 ps. The fields that a change of E1's size
writes (class, opcode, size and the register fields) have 176.8 ps and lie
within 15.0 um of a group against a bound of 27.1 um, so the check holds
them to the bound as a class of their own.

Tile setup margin
-----------------

The first release 1.4 tile signed off at +9.8 ps of setup, under the +10 ps
margin, with the same repair settings as release 1.2 (+15.7 ps then). The
worst paths ran from the ``take_load`` pin to the queue's head registers::

    take_load (in) -> input586/Y (BUFx6f) -> _09362_/Y (OR2x6) -> rebuffer1212/Y (INVx4) -> _09753_/Y (AO32x1)
    -> u_queue.head[4]$_DFFE_PP_/D    slack 0.0098

The pin's budget counts from the mean clock arrival of the registers
(201 ps), while the head registers stand on an ungated leaf at 157 ps, so
the four gates of the path have 37 ps less than the budget gives. The
path's clock terms follow from the tree, and its logic is four gates, so
the cause is placement noise on a path with little room in either
direction: the same head registers drive the candidate outputs with +14.1
ps. A setup margin of 12 ps in every repair of the tile ended lower
(+2.7 ps in the flow), because the earlier repairs resize and swap across
the whole queue. A margin only in the last repair, on global routes, gave
+11.2 ps in the flow and +13.3 ps in sign-off, with hold at +9.0 ps, and
was kept (``route_setup_margin`` in ``flow/tile/settings.tcl``; release
1.2 is rebuilt with its own setting of 0).

Top clock skew
--------------

The first release 1.4 top passed sign-off (setup +29.4 ps, hold +13.0 ps),
but the clock tree check failed on the flat design::

    clock_tree: func slow: global skew of clk 36.7 ps over the limit of 30.0 ps
    clock_tree: func fast: global skew of clk 27.6 ps over the limit of 25.0 ps

The top's own flops reached 384.3 to 400.3 ps at SS and the tiles' flops
363.6 to 387.0 ps, so the tiles were about 15 ps early (6 ps at FF); in
release 1.3 the difference was about 8 ps. The tree builder balances the
top's flops against each tile's insertion as the tile's view gives it, and
its balance is coarse. A buffer in front of each tile's clock pin was tried
first and added 43.5 ps at SS (BUFx4 into the tile's 5.9 fF clock pin),
which turned the skew to 67.0 ps the other way. Each tile's clock pin has
a leaf buffer of its own (BUFx12f, 24.8 ps at SS), and a BUFx8 there takes
35.5 ps, so the leaves are taken one size down after the tree is built
(``tile_clock_leaf`` in ``flow/top/settings.tcl``). On the flow's
parasitics the skew then read 26.7 ps (SS) and 22.8 ps (FF).

Top pins
--------

The first release 1.4 tops placed their pins with ``place_pins``, as
release 1.2 did, and because the top's netlist was synthesized again, the
pins came out elsewhere: the PINS sections of release 1.2's and the first
release 1.4 top's routed DEFs differed in 1,774 lines. The integrator
expects the top's pins to stay where they were, so from release 1.4 on the
floorplan takes each signal pin's layer and box from
``flow/top/pins_release_1_2.tcl``, which ``make top-frozen-pins`` writes
from release 1.2's routed top, and stops if a port has no place there.
With one pin taken out of the list the stage stopped::

    Error: floorplan.tcl, 168 1 ports have no frozen place, first fetch_valid

The top built with the frozen pins has the PINS section of release 1.2 but
for the names of the nets behind the scan outputs. Its flow timing improved
after the clock tree (+70.3 ps of setup against +13.4 ps with the moved
pins) and ended at +18.7 ps and +13.2 ps after extraction. The flat timing
on the flow's parasitics gave +22.5 ps and +9.0 ps, and a global skew of
27.4 ps (SS) and 22.5 ps (FF). The sign-off figures are those of run
release-6.

Hold buffers
------------

The release 1.4 layouts hold the hold and repair buffers listed in the
table of Specification, section 12.9. The top's hold buffers rose from 705
to 1,760 on the first top, with the tiles early against the top's flops.

What was not run here
---------------------

The sign-off and own checks of the final top (with the leaf change) and
the drop map were left to the release run. DRC windows of the new top are
recorded in run drc-4.
