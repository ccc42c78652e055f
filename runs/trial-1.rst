.. ============================================================================
.. trial-1.rst
.. Metal-only spare-cell trial on the release 1.4 tile
.. ============================================================================

trial-1: metal-only spare-cell trial on the release 1.4 tile
============================================================

A change of E1's size was made in metal alone on a scratch copy of the
routed release 1.4 tile (``build/tile/idu_tile.odb``, written at the
finish stage and left as it was), with 37 of the tile's spare gates from
all six groups. The trial is not released. It ran from the working tree of
main while the release 1.4 sources were being committed (e57ab8b to
881e524). The RTL, tile flow scripts, constraints and synthesis script
that it reads equal those of 881e524 and of the release commit 0c775f9,
whose tile run release-6 rebuilt, and the patched RTL copy differs from
``rtl/`` by the patch alone. Every step ran with four threads::

    make trial SYNTH_THREADS=4 FLOW_THREADS=4
    signoff run signoff/idu_tile_trial.toml --only CHECKS --out build/signoff-trial/NAME -j 4 -v

Resynthesis took 10 s and the stage with its GDS 10 s. The release 1.4
figures below are those of the tile's whole sign-off run on the same
layout (``build/signoff/idu_tile``, SIGNOFF PASS).

Function
--------

The patch ``eco/trial/rtl_prefetch_marker.patch`` marks the HINT micro-op
of a type-11 prefetch. It carries 0b000000 in rd, rn, rm and ra, where a
HINT instruction holds 0b011111, so an execution unit can tell the two
apart (Integration notes, section 7.1). Only the classifier's register
fields change, and with rn the base that the queue keeps beside the
micro-op. The immediate is untouched. The resynthesized patched tile has
7,109 cells.

In the netlist the change is an AND with the inverted detector in front of
bits 4:0 of ``d1_rd``, ``d1_rn``, ``d1_rm`` and ``d1_ra``, 20 register
bits. The detector is E1's decode from the instruction register's QN,
rebuilt from two-input spares in 17 gates. Before the stage was written,
its gate equations were proved equal to the patched classifier's fields
in a scratch miter (Yosys ``sat -prove``), and a copy with one wrong input
(instr[13] for instr[14]) failed that proof.

Spare gates
-----------

The stage takes each spare by group and kind, moves the inputs that it
needs from the tie nets to the logic, and gives the output a net of its
own. The gates used in each group are listed in the following table
(``build/trial/tile/trial_summary.tsv`` and ``trial_cells.tsv``).

=======  =====  ==========================================================
Group    Gates  Use
=======  =====  ==========================================================
region0  4      AO22 in front of ``d1_rm[0]``, ``[1]``, ``[3]``, ``[4]``
region1  1      AO22 in front of ``d1_rd[0]``
region2  6      AO22 in front of ``d1_rn[4:0]`` and ``d1_rm[2]``
region3  2      AO22 in front of ``d1_rd[1]`` and ``d1_rd[4]``
region4  15     NOR2 x 4, NAND2 x 4 and INV of the detector, AO22 in front
                of ``d1_ra[4:0]`` and ``d1_rd[2]``
region5  9      NOR2 x 2, AO22 x 5 and the output INV of the detector, AO22
                in front of ``d1_rd[3]``
All      37     17 detector gates and 20 register gates
=======  =====  ==========================================================

The detector's output net ``trial_marker_n`` is driven by
``spare_region5_inv_0`` (INVx1) and reaches all 20 register gates across
the tile. It is the longest new wire, 118.33 um. The longest detour is
that of ``d1_rd[0]``, whose input now runs from its driver to region1 in
61.06 um of wire and back in 58.83 um, against 2.99 um before
(``trial_wires.tsv``).

First allocation
----------------

The first allocation kept the whole detector in region4 beside the
instruction register and took two register gates from region1, for
``d1_rm[1]`` and ``d1_rm[3]`` (25 um away). The stage's extracted slack
fell to +4.2 ps::

    d1_rm[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1275.01 1270.86    4.15 (MET)
    _10961_/Y (NAND2x1_ASAP7_75t_R)   13.73 fF, slew 222.26 ps, 116.85 ps
    spare_region1_ao22_1/Y (AO22x1_ASAP7_75t_R)   109.53 ps

The old driver of each D net drives the whole detour. ``d1_rm[3]`` lost
165 ps of its 168.8 and ``d1_rm[1]`` 145 of its 158.7, while the detector
path kept +283.2 ps. The kept allocation therefore gives region4's AO22
cells to ``d1_ra``, the cluster's registers with the least slack, moves
the detector's AO22 stages to region5, and gives region1 only ``d1_rd[0]``,
the register with the most slack (273.2 ps). No allocation leaves region1
a register near it, because no D1 register lies in the south-east region
and the nearest are about 25 um from its group.

Routing
-------

The stage routes 81 nets again: the 8 tie nets whose pins changed, the 20
old D nets, the 16 instruction register outputs that the detector reads,
and 37 new nets. Those that had wires lost them, and incremental global
routing and the detailed router on M2 to M6 followed, without removing
fill. The router started with 5 violations and ended with none after
three passes. It did not stop with DRT-1231, so the stage's remedy for it
was not exercised. The frozen check counted the figures in the following
table.

=================  =====
Figure             Trial
=================  =====
cells_added        0
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      82
=================  =====

A comparison of the two DEFs finds the 82nd net, ``_06551_``, which keeps
its pins and has new wires, because the router moved it to make way.
Every one of the 18,830 instances, 9,448 of them fill, kept its master,
place, orientation and status in the stage's own comparison. That
comparison was seen to fail once, on a scratch copy of the stage that moved
``FILLER_0_59`` by one site (``1 changed against the start``). Routed wire
grew from 56,793 to 58,148 um and vias from 104,029 to 104,834.

Timing
------

Setup and hold before and after are given in the following table. The
release 1.4 and trial columns are the sign-off command's slack check. The
rows of the flow are the stage's own timing on the start's parasitics and
on its own extraction.

=============================================  ===========  ===========
Figure                                         Release 1.4  Trial
=============================================  ===========  ===========
Setup, func, SS (sign-off)                     +13.3 ps     +13.3 ps
Hold, func, FF (sign-off)                      +8.96 ps     +8.91 ps
Setup, shift, SS (sign-off)                    +4,597.3 ps  +4,596.5 ps
Hold, shift, FF (sign-off)                     +8.96 ps     +8.91 ps
Setup, slow corner (flow)                      +11.2 ps     +11.1 ps
Hold, slow corner (flow)                       +11.6 ps     +11.8 ps
Setup, fast corner (flow)                      +72.3 ps     +72.3 ps
Hold, fast corner (flow)                       +9.4 ps      +9.4 ps
Patched D1 registers, setup (flow)             +158.7 ps    +21.0 ps
Patched D1 registers, hold (flow)              +49.8 ps     +70.7 ps
Worst slew, SS (sign-off)                      191.9 ps     408.2 ps
=============================================  ===========  ===========

The worst paths stay where they were: setup from ``take_load`` to
``u_queue.head[5]`` and hold into the scan input of
``u_queue.g_entry[1].stored[164]``. Both margins hold, +10 ps for setup
and +5 ps for hold, at both corners in both modes. The worst patched
register is ``d1_rd[0]`` behind region1, and the detector's own path
keeps +95.9 ps to the same register.

Detector net
------------

The output inverter drives 20 gate inputs and 118.33 um of wire, 27.92 fF
in the flow's extraction. Its transition is 414.5 ps at the driver and
423.2 ps at the slowest load at the slow corner, above the cells' limit of
320 ps, and the electrical check fails on it::

    FAIL  electrical   11 of 13 items passed, 97 s
            fail slew/func/SS: 21 pins over; worst spare_region1_ao22_0/A2 0.4082 ns (at most 0.32), ...
            pass slew/func/TT: 0 pins over; worst spare_region1_ao22_0/A2 0.2712 ns (at most 0.32)
            pass slew/func/FF: 0 pins over; worst spare_region1_ao22_0/A2 0.2017 ns (at most 0.32)

An x1 spare cannot drive a net of this size across the tile within the
limit. Two scratch copies of the stage, not kept, split the net into a
west branch of 16 loads and an east branch of 4, each behind its own
spare inverter. The branches then reached 228 ps and 148 ps, but the
rerouted D net of ``d1_rd[0]`` left +8.3 ps of setup with the west inverter
in region2 and +3.4 ps with it in region4. Region1's register gate sits at
the edge of the margin in every variant.

Logic
-----

The equiv check proved the trial netlist equal to the resynthesized
patched RTL. Against release 1.4's own synthesized netlist, a scratch copy
of the configuration failed on exactly the 20 patched registers, so the
proof sees the change::

    fail registers: 20 of 2598 registers' next states differ from the synthesised netlist: d1_ra[0], ...

Sign-off results
----------------

Each check ran with ``--only`` into its own folder under
``build/signoff-trial``. Their result lines are listed below::

    PASS  frozen       6 of 6 items passed, 53 s
    PASS  slack        30 of 30 items passed, 95 s
    N/A   antenna      the kit has no antenna rules
    PASS  routing      6 of 6 items passed, 47 s
    PASS  lvs          7 of 7 items passed, 38 s
    PASS  drc          3 of 3 items passed, 444 s
    PASS  equiv        5 of 5 items passed, 30 s
    FAIL  electrical   11 of 13 items passed, 97 s

The DRC deck left 18,079 markers in the 11 rules that stock blocks break
too (release 1.4: 17,813), which it does not judge, and no violation.

The stage was run a second time once its wire list took in the new nets.
Its DEF, netlist and SPEF came out byte-identical and its GDS differed
only in date fields, so the other checks stand, and DRC and LVS were run
again on the final GDS (the lines above).

What failed or was not run
--------------------------

The electrical check fails on the detector net's transition at the slow
corner, as above. The trial passes the frozen check with ``base_layers``,
setup and hold against +10 ps and +5 ps, routing, DRC, LVS and equiv.
The kit has no antenna rules, so that check had nothing to judge.

The design, bench, coverage, mutants, gatesim and rtl checks were not run.
The model and the testbench do not carry the marker, so those checks wait
for a patched model and bench. Structure, placement, grid, clocks, power,
drop and the remaining timing checks were not run either, and no whole
sign-off run was made.
