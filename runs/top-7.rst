.. ============================================================================
.. top-7.rst
.. Top layout of release 1.6
.. ============================================================================

top-7: top layout of release 1.6
================================

The release 1.6 top RTL (release 1.5's with the patches of
``eco/release_1_6/``, Specification, section 14) was synthesized against
the slow view of the release 1.5 tile and laid out to GDS and its timing
views by the release 1.4 flow, 8 threads a stage (``make r16-top`` at
commit 4a4d167, in build/r16/top), with the release 1.5 tile's abstract,
views and GDS. The outline, pins, bumps, grid and spare-cell groups are
release 1.4's. A sign-off run of the physical and timing checks followed
(``signoff run signoff/idu_top_r16.toml --only`` with every check of the
logic, layout, decks and timing groups, out build/dev/top_r16).

Why a layout and not a patch
----------------------------

The change of the fetch predecode (D3) adds pair terms to the sums that
flat synthesis merges into the admission compare on the path from the
fetch pins into the `fetch_ready` flops. ``make top-fetch-paths
PATHS_STAGE=final`` on the release 1.5 top (the metal-only stage, its own
extraction) gave that path 18.5 ps of setup slack at the slow corner, and
sign-off gave the whole top +29.1 ps (run release-7). A gate-level patch
would have had to recompute the compare behind the existing sums, at
least one more gate and its wire on that path. Synthesized whole, the
release 1.6 top estimated the path at -16.6 ps before repair, against
more than +3.3 ps for release 1.4's top (synthesis log, ideal clocks).

Flow figures
------------

=============================  ===================  ===================
Item                           release 1.4 top      release 1.6 top
=============================  ===================  ===================
Synthesized cells, flops       31,825, 1,981        32,097, 1,981
Placement WNS / TNS (ps)       -177.8 / -325.7      -48.2 / -703.0
After the tree, setup / hold   +70.3 / +10.0        +50.6 / +10.0
Finish stage, setup / hold     +18.7 / +13.2        +33.3 / +13.7
Fetch pins to the fetch_ready  +18.5 (release 1.5)  +62.4
flops, setup at the slow
corner (flow extraction)
Repair buffers named rebuffer  19,054               19,320
(with max_length, load_slew    (19,677)             (19,942)
and fanout)
Hold buffers                   1,291                1,333
Clock buffers                  157                  197
Spare cells                    792                  792
=============================  ===================  ===================

The release 1.4 column is this machine's rebuild of release 1.4, whose
DEFs and netlists match ``flow/release_1_4.sha256``. The fetch paths to the
tile pins kept at least 33.3 ps of slack (u_tile7, row 3), against
101.2 ps in release 1.5.

Sign-off of the physical and timing checks
------------------------------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       13 of 13 items passed
   ERROR power        macro.report: there is no file build/signoff/idu_tile_r16/report.json
   figures: cell_area_um2=6295.9 setup_slack_ns=0.044693 hold_slack_ns=0.01328

Power and the drop wait for the tile's sign-off report, which this run
did not have; the release run gives them. The picture
(``make top-picture-routed`` on build/r16/top) is ``top-7_layout.png``.
