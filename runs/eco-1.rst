.. ============================================================================
.. eco-1.rst
.. Functional ECO of release 1.3 at both levels
.. ============================================================================

eco-1: functional ECO of release 1.3 at both levels
===================================================

Release 1.2 was rebuilt on main from commit c080db0 (its flow and
constraints are those of 0fbb85b). The tile's DEF and netlist, the top's
DEF, routed netlist and synthesized netlist came out byte-identical to those
of run release-4. The ECO stages (``flow/eco/tile_eco.tcl`` and
``flow/eco/top_eco.tcl``, 8 threads, as committed from 734999c to 6f89527)
then patched the routed databases, and their DEFs are byte-identical to
those that the release commit 07daf28 builds from a clean clone (run
release-5),
and the sign-off command ran on both ECO configurations in parts: the layout
and logic checks first, then the bench with ``--record``. The whole runs are
those of the release (run release-5).

Patch points
------------

The tile takes E1 in front of its D1 registers and the top takes E2 and E3
in front of the counter and read data registers (Specification, section
11.2). These points lie on paths with a wide margin. The D1 paths of the
tile had at least 257.8 ps of setup slack in release 1.2, while the D2
immediate paths hold the worst flat path (DR-29), and they gained one gate.
The counters' paths start at their own registers, and only the first E2
placement touched a tight path (below).

The new cells are listed by the ECO stage in ``build/eco/*/eco_cells.tsv``
and counted in the following table.

==========================================  =====  =======================================
Cells                                       Count  Masters
==========================================  =====  =======================================
Tile, detector of the reserved prefetches   14     OR4, OR2 x 2, AND2 x 2, NOR3, AO21,
                                                   NAND2 x 3, NOR2, AND3, NOR3x2, OR3
Tile, in front of the D1 registers          21     AND2 x 7 (cleared bits), OR2 x 14 (set
                                                   bits)
Top, E2 carry trees of both counters        20     OR4 x 17, OR3, OR2 x 2
Top, E2 low carry chains                    7      OR2 x 2, MAJ x 5
Top, E2 clear decode and carry enable       7      NOR2, AND2, NOR3 x 3, AND2x4 x 2
Top, E2 in front of the count registers     64     OR2
Top, E3 ID read term and read data bits     4      AND2 x 2, NAND2, OR2
==========================================  =====  =======================================

No cell was left without a load, so none was removed, and no cell of
release 1.2 was resized or moved. Repair of the new nets added no buffer:
each carry enable is an AND2x4 that drives its 32 gates within the slew
limit. The new cells went into free sites at most 4.2 um (tile,
``eco_hint_reg``) and 2.1 um (top) from their requested places. The tile's
picture (made by ``make eco-picture-tile``) shows them in green over its
placed cells: the detector at the instruction register in the north-west
corner, and the gates beside the D1 registers.

.. image:: ../doc/images/tile_eco_cells.png
   :width: 200

Routing
-------

Incremental global routing kept the guides of every net that the ECO did
not touch. The detailed router started with 2 violations in the tile and
15 at the top and ended with none after three passes at each level. The
sign-off command's frozen check counted the figures in the following table,
against the ECO targets of Specification, section 11.3.

=================  =====  ===========  =====  ===========
Figure             Tile   Tile target  Top    Top target
=================  =====  ===========  =====  ===========
cells_added        35     at most 50   102    at most 130
cells_removed      0      0            0      0
cells_resized      0      --           0      --
cells_moved        0      --           0      --
nets_rerouted      73     at most 200  249    at most 400
=================  =====  ===========  =====  ===========

The top needed 22 cells more than planned, because synthesis leaves
sum[31] as one net in FUSED_PAIRS only, so the carry is formed from the
register outputs (Specification, section 11.2). Fill changed beside the
new cells: 57 filler cells of the tile were replaced by others. The frozen
check (ports, pins, pin order, outline, clock tree and placement) passed
at both levels, and the tile's abstract equals release 1.2's
(``scripts/check_lef_frozen``: 628 pins and 12 obstruction shapes).

First top placement
-------------------

The first top ECO put every E2 gate at the centroid of the count registers.
Its extracted slack fell from +41.7 to +13.8 ps on ``scan_out[2]``::

    u_config.u_core.u_fused_pairs.increment_registered[2]$_SDFF_PP0_/QN   fanout 2, 10.9 fF, slew 177.1 ps
    scan_out_buffer_2/Y ... output32050/Y  scan_out[2]                     913.6 arrival, 927.4 required
                                                                           13.8 slack (MET)

The increment register ends scan chain 2, and the wire to the first carry
gate slowed its output into the chain's 590 ps output budget. The low carry
chain was moved beside the increment registers and each first-level OR
gate of the upper bits beside the registers that it reads. The flow's
extracted slack then came back to +41.7 ps.

Timing
------

The worst paths before and after the ECO are given in the following table.
Level figures are the sign-off command's (setup at the slow corner, hold at
the fast corner, func mode), and flat figures are those of
``scripts/flat_timing_report`` on the ECO netlists and the sign-off
parasitics.

=========  ================================================  ===========  ===========
Level      Worst path                                        Release 1.2  Release 1.3
=========  ================================================  ===========  ===========
Tile       setup: take_load to u_queue.head_copy[3][5]       +15.7 ps     +17.4 ps
Tile       hold: d2_increment[10] to                         +8.6 ps      +8.6 ps
           u_queue.g_entry[5].stored[239]
Tile       patched D1 registers, setup (flow, slow corner)   +257.8 ps    +217.4 ps
Tile       patched D1 registers, hold (flow, fast corner)    +45.8 ps     +57.5 ps
Top        setup                                             +46.7 ps     +46.6 ps
Top        hold                                              +15.7 ps     +15.7 ps
Flat       setup: u_tile5/d1_pc[5] to u_tile5/d2_uop_a[96]   +31.7 ps     +31.4 ps
Flat       hold                                              +8.7 ps      +8.7 ps
Flat       global skew, slow / fast                          22.9 / 17.6  22.7 / 17.5
=========  ================================================  ===========  ===========

The tile's worst setup path is a port budget that the tree decides: its
input delay is counted from the clock arrival of a register beside the
port. That reference moved from ``g_entry[3].stored[99]`` to
``d2_uop_a[36]``, 1.7 ps earlier, with 0.09 fF more on the clock root net
beside the rerouted wires. The worst D1 path now ends at ``d1_class[2]``
through ``eco_d1_class_2``.

Power and area changed as listed in the following table.

=====================  ===========  ===========
Item                   Release 1.2  Release 1.3
=====================  ===========  ===========
Tile power (mW)        2.921        2.924
Tile cell area (um2)   1,625.8      1,629.2
Tile utilization       63.92%       64.05%
Top power (mW)         36.553       36.584
Top cell area (um2)    6,245.8      6,255.5
=====================  ===========  ===========

The tile's ECO database holds 3.35 um2 of listed ECO cells, 0.13 points of
its rows, so it stays at release 1.2's 63.92% plus those cells, and the
62% target stays judged on release 1.2's placed tile (61.9%), as DR-28 has
it.

Logic
-----

The sign-off command's equiv check passed at both levels against the
resynthesized patched RTL (``make eco-synth``: the tile at 7,130 cells, the
top at 31,960), as did its rtl check against the patched RTL. At the top
the rtl check still rests two points on 20,000 random cycles
(``u_flow.ready_if_kept``, ``u_flow.ready_if_taken``). ``make eco-top-equiv``
proved the routed top ECO netlist whole against the patched RTL (the
equivalence checker's verdict EQUIVALENT, with the tiles as boxes, scan
enable, test mode and the tiles' scan inputs held low), so DR-30 is closed
by proof.

Metal-only
----------

Release 1.2 has no spare cells. A metal-only ECO can only rewire cells
that stand in the base layers, and every change here needs new logic: the
detector and 21 gates of E1 in each tile, the carry and 64 gates of E2. E3
alone could have been a metal change if the ID constant came from tie
cells, but synthesis folded it into the read data logic, so no tie stands
that a wire could move. Every new cell is therefore a new placed cell with
its own base layers, and the ECO changes every mask. Integration notes,
section 7.3 plans spare cells for the next full build.

What was not run here
---------------------

The gatesim, mutant, DRC, levels and faults checks of the ECO
configurations ran only in the release's whole runs (run release-5), and
the drop map only there. The top's DRC windows are drawn in run drc-3.
