.. ============================================================================
.. metal-1.rst
.. Release 1.5 metal-only stages of the tile and the top
.. ============================================================================

metal-1: metal-only stages of release 1.5
=========================================

Both stages ran on the routed release 1.4 databases, rebuilt from the
checkout and held to ``flow/release_1_4.sha256`` (``make
release-1.4-check``: 6 files match). The sources, stage scripts and
configurations are those of commits 90a1b73 to df5ef9e, and the stage
scripts and sources equal those of the release commit of run release-7.
Each session ran with eight threads::

    make metal-tile metal-check-lef metal-top metal-clock-tree-stage metal-pictures

The tile's edit, route, splice and finish sessions took 14 s. The top's
took 88 s with its views and GDS, the detailed route of six nets among
1,689,837 held shapes 7.4 s of it. A second build into
another folder (``METAL_BUILD=build/metal2``) gave both levels' DEFs,
netlists and SPEF files byte for byte again.

Allocation and slack
--------------------

Before the marker was chosen, a timing session with the stage's setup read
the setup slack of the rm register bits on release 1.4's own parasitics,
at the slow corner:

=========  =====  =====  =====  =====  =====  =====
Bit        0      1      2      3      4      5
=========  =====  =====  =====  =====  =====  =====
Slack, ps  165.1  158.7  227.8  168.8  161.3  276.7
=========  =====  =====  =====  =====  =====  =====

Bit 5 has the most, and region4's AO22 cells stand beside it.

The tile takes 16 spare gates, 14 of region4 and 2 NOR2 of region5, and
the top one AO22 of north4 (Specification, section 13.3). The edit
session's lines::

    metal tile d1_rm[5]: spare_region4_ao22_4 in region4, 2.32 um away, driver +28.2 ps, bound 40.0 um, estimate 215.3 ps
    metal top u_config.u_apb.apb_prdata[0]: spare_north4_ao22_0 in north4, 12.85 um away, driver +15.5 ps, bound 40.0 um, estimate 871.4 ps
    metal top: ID read term _18321_, APB reset gating net11536

and the finish session's, on the stage's own extraction::

    metal tile d1_rm[5]: setup 205.6 / 672.4 ps, hold 159.4 / 68.6 ps (slow / fast)
    metal tile changed nets: worst transition 189.8 ps on _02425_ (limit 320 ps)
    metal top u_config.u_apb.apb_prdata[0]: setup 880.8 / 1037.5 ps, hold 164.0 / 76.1 ps (slow / fast)
    metal top changed nets: worst transition 63.1 ps on _18321_ (limit 320 ps)

No changed net came near its transition limit, so no net was split. The
worst is an instruction register output that gains the detector's loads
and runs 47.3 um after the route.

Route and splice
----------------

The router's first pass left 1 violation in the tile and 4 at the top, and
both ended with none. The splice held every cell, pin, blockage, special
net and every net that was not changed byte for byte::

    metal splice: 8900 nets of release 1.4 held byte for byte, 86 of them clock nets checked equal, 20 rerouted, 16 new, 0 new vias
    metal splice: 57053 nets of release 1.4 held byte for byte, 169 of them clock nets checked equal, 5 rerouted, 1 new, 0 new vias

The rerouted nets are held to no length. In the tile the 20 rerouted nets
had 208.1 um of wire in release 1.4 and, with the 16 new nets, 513.9 um
after the stage. At the top the six nets went from 50.7 to 89.4 um.

Timing and clock
----------------

The flow's timing before the edit (release 1.4's own parasitics) and after
the stage (the stage's extraction) is given below. It is not sign-off's.

===========================  ==========  ==========  ==========  ==========
Figure (ps)                  Tile, 1.4   Tile, 1.5   Top, 1.4    Top, 1.5
===========================  ==========  ==========  ==========  ==========
Setup, slow corner           +11.2       +11.3       +18.7       +18.5
Hold, slow corner            +11.6       +11.1       +30.2       +30.2
Setup, fast corner           +72.3       +72.3       +299.3      +299.2
Hold, fast corner            +9.4        +9.4        +13.2       +13.2
===========================  ==========  ==========  ==========  ==========

The clock tree script ran on the stages' own extraction
(``make metal-clock-tree-stage``) and, for the comparison, on release
1.4's own extraction in the same way. The clock wires are those of
release 1.4. The earliest tile sink is 0.8 ps later at SS, because the new
wires beside some clock nets add coupling, which narrows the spread::

    release 1.4   func slow clk all 22704 sinks  352.0 to 380.2 ps  global skew 28.2 ps
                  func fast clk all 22704 sinks  191.1 to 214.0 ps  global skew 22.9 ps
    release 1.5   func slow clk all 22704 sinks  352.8 to 380.4 ps  global skew 27.6 ps
                  func fast clk all 22704 sinks  191.4 to 214.0 ps  global skew 22.6 ps
    clock_tree: PASS (4 runs)

The worst clock transition is 66.0 ps at SS in both. Sign-off's own
figures for release 1.5 are in run release-7.

``make metal-check-lef`` held the tile's release 1.5 abstract to release
1.4's::

    check_lef_frozen: PASS, 1 macro, 628 pins and 12 obstruction shapes as frozen

Pictures
--------

``make metal-pictures`` draws each level with the spares left in green,
the used spares in orange and the changed nets in cyan, whole and around
the change. The tile's picture shows the detector in region4 and its two
NOR2 in region5, and the rerouted instruction register outputs running
from the instruction register in the north-west corner. The top's shows
the one AO22 of north4 and the APB read path beside it.

.. image:: metal-1_tile.png
   :width: 400

.. image:: metal-1_top.png
   :width: 400

Function
--------

The function checks of the sign-off command ran on the release 1.5
sources of ``make metal-src`` with each configuration, ``--only
lock,design,bench,coverage,mutants,faults -j 4``: all passed at both
levels (tile 28 of 30 and 20 of 20 mutants, faults 4 of 4; top 29 of 30
and 17 of 20, faults 10 of 10, lines 579 of 579 and branches 378 of 379).
The bench ran 12 of 12 in Verilator and in the simulator, and ``make
metal-unit-config``, ``make metal-unit-tile``, ``make eco-src-check`` and
``signoff lock`` passed (Specification, section 9.10).

Equivalence against release 1.4's own netlist
---------------------------------------------

A scratch copy of ``idu_tile_metal`` with release 1.4's synthesized
netlist as ``files.synth`` failed the equivalence check on the one
register that E4 changes::

    FAIL  equiv        4 of 5 items passed, 27 s
            fail registers: 1 of 2598 registers' next states differ from the synthesised netlist: d1_rm[5]

A copy of ``idu_top_metal`` with release 1.4's synthesized top failed in
the same way::

    FAIL  equiv        5 of 6 items passed, 69 s
            fail registers: 1 of 1981 registers' next states differ from the synthesised netlist: u_config.u_apb.apb_prdata[0]

Against the resynthesized patched RTL, the same check passed at both
levels (run release-7).

A rebuilt start caught
----------------------

While the hand-off target was being written, a sub-make that named the
release 1.5 tile's views as ``TILE_LEF`` and ``TILE_VIEWS`` found the
release 1.4 top out of date and rebuilt it with those views. The next
``make release-1.4-check`` failed on it::

    FAIL  top_def: build/top/final.def differs from the listed build/top/final.def (sha256 8cfdf831ebe01418 against 6dbcd55381928349, 107750179 bytes against 100450443)
    FAIL  top_netlist: build/top/final.v differs from the listed build/top/final.v (sha256 ac79a40f31801e2a against 51fedc18ed4b952a, 13544984 bytes against 13407377)
    release_checksums: FAIL, 2 of 6 files do not match flow/release_1_4.sha256

The hand-off check now names the tile's views on variables of its own
(commit 63a74b0), the top was rebuilt from the checkout, the check passed
again and the stages were run again with the figures above.
