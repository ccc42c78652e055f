.. ============================================================================
.. release_1_6.rst
.. Specification section 14, release 1.6
.. ============================================================================

14 Release 1.6
==============

Release 1.6 mends three faults of release 1.5, all in the top level. The
tile is release 1.5's. The top is synthesized and laid out again from its
patched RTL by the release 1.4 flow, with the outline, pins, bumps, grid,
spare-cell plan and limits of release 1.4.

14.1 Changes
------------

======  =====================================  =====================================  ==============================
Change  Release 1.5                            Release 1.6                            Rule
======  =====================================  =====================================  ==============================
D1      STATUS reads 0x3 in the first read     PENDING is the request or the dirty    Interface, sections 3.3.4
        whose setup phase ends after the APB   flag qualified by the synchronized     and 4.2
        side sees a core reset, when a         core status, so STATUS reads 0x1 in
        configuration request was raised       every read while CORE_RESET reads 1
        just before it
D2      `rename_valid` and                     both leave their flops through an AND  section 5.3.2; no port takes
        `rename_slot_valid` stay high until    with `core_reset_n`, as `fetch_ready`  a transfer while the logic
        the first `clk` edge of a core reset,  does, and fall with `rst_n`;           behind it is in reset
        which takes the slots at that edge     `take_load` still reads the flop
D3      the predecode counts sure pairs only   sure pairs in slots n and n + 1 for    sections 3.1 and 3.5: rows of
        in slots 2k and 2k + 1 and never a     n = 0 to 6, TST immediate included     eight or more micro-ops leave
        TST immediate pair: rows of ten        when its bitmask immediate is not      at eight per cycle
        micro-ops with such pairs are          reserved (section 3.1); those rows
        charged 12 and leave at 7.50           leave at 8.00 micro-ops per cycle
        micro-ops per cycle
======  =====================================  =====================================  ==============================

No change adds a feature, a port, a register or a flop. ID still reads
0x49445503.

14.2 Sources
------------

The checkout's `rtl/`, `tb/`, `model/` and `tests/unit/` hold release 1.4.
The release 1.6 changes to the RTL, the testbench and the drain model are
patches in ``eco/release_1_6/``, and ``make r16-src`` applies them in name
order to a copy of the release 1.5 sources (section 13) in
``build/r16/src``. The faults planted for the sign-off are in
``eco/release_1_6/faults/``: those of release 1.5 on the new sources, and
one or more for each change (section 9.11).

14.3 Layout
-----------

D3 adds terms to the predecode's sums on the path from the fetch pins into
the `fetch_ready` flop, the top's longest (section 6). Synthesis merges
those sums into the admission compare, so a gate-level change would have
added a correction stage behind that compare on a path with 18.5 ps of
setup slack in release 1.5 by the flow's extraction (the whole top had
+29.1 ps in sign-off), and synthesis of the whole release 1.6 top estimated
that path at -16.6 ps before repair (run top-7). The top is therefore
synthesized again against the release 1.5 tile's slow view and laid out by
the release 1.4 flow (sections 7 and 8) with the release 1.5 tile's
abstract, timing views and GDS (``make r16-top``, in ``build/r16/top``).
Its 18 spare-cell groups are all unused again.

The tile is the release 1.5 metal-only stage on the routed release 1.4
tile. ``make release-1.5-tile-check`` holds release 1.4's routed and
synthesized tile netlists and DEF to ``flow/release_1_4.sha256`` and the
release 1.5 tile's DEF, netlists and abstract to
``flow/release_1_5_tile.sha256``, written by ``make
release-1.5-tile-checksums`` from a build that make holds up to date.

14.4 Sign-off and builds
------------------------

Both levels are signed off with their own configurations,
``signoff/idu_tile_r16.toml`` and ``signoff/idu_top_r16.toml``, under the
limits of every release. Every configuration of both levels takes power,
and the drop at that power, over the sustained part of the workload run,
between the figures workload_start_ns and workload_end_ns that it prints
(section 9.4).

====================  ==========================================================================
Target                Work
====================  ==========================================================================
``make signoff``      release 1.4's tile and release 1.5's tile stage, held to their checksum
                      lists, synthesis and layout of the release 1.6 top, sign-off with
                      ``signoff/idu_tile_r16.toml`` and ``signoff/idu_top_r16.toml``, and the
                      project's own checks on the release 1.6 design
``make handoff``      the release 1.6 views of both levels and the spare cells left
``make ci``           the checks of continuous integration on the release 1.6 sources
``make signoff-1.4``  release 1.4 with its own configurations and checks, after
                      ``make signoff`` and never beside it
``make handoff-1.4``  the release 1.4 views
====================  ==========================================================================

The metal-only stage of the release 1.5 top (``flow/metal/metal_top.mk``),
the release 1.3 ECO (``flow/eco/``) and the trial of section 12.8
(``flow/trial/``) are not part of the build of release 1.6. They stay in
the tree, and the make targets that sections 11 to 13 name run at the
commit of release 1.5, 9665005: ``make signoff`` and ``make handoff`` of
release 1.5, and ``make signoff-1.3``, ``make handoff-1.3``, ``make
handoff-1.2``, ``make eco-src-check`` and ``make trial-signoff``.

14.5 Results
------------

The results of release 1.6 beside release 1.5's are given in the
following table. The release 1.5 figures are those of run release-7, over
the whole workload run, and the release 1.6 figures those of run
release-8, over its sustained part.

====================================  ===================  ===================================
Item                                  Release 1.5          Release 1.6
====================================  ===================  ===================================
Sign-off, tile                        SIGNOFF PASS         SIGNOFF PASS (30 passed)
Sign-off, top                         SIGNOFF PASS         SIGNOFF PASS (31 passed)
Setup / hold, tile (ps)               +13.5 / +9.0         +13.5 / +9.0
Setup / hold, top (ps)                +29.1 / +12.9        +44.7 / +13.3
Setup / hold, flat (ps)               +24.4 / +9.0         +29.3 / +9.0
Global skew, SS / FF (ps)             28.6 / 24.0          25.1 / 18.5
Worst clock transition (ps)           70.6                 75.4
Cells of the top, cell area (um2)     31,790, 6,341.5      32,061, 6,295.9
Power, tile (mW)                      2.901                3.007
Power, top with eight tiles (mW)      36.519               38.432
Drop at workload power, top           0.56%                0.58%
Worst drop, 1.25 times peak           1.004% (u_tile3)     1.021% (u_tile3)
Spare cells left, tile / top          110 / 791            110 / 792
Own checks                            every one passed     every one passed
====================================  ===================  ===================================

Setup is read at the slow corner and hold at the fast corner, in
``func``, from the sign-off command at each level and from the flat
timing script. The power rows differ by the window as well as by the
layout: release 1.5's tile over the sustained part draws 3.007 mW, and
its top's own logic 14.54 mW against 13.31 mW over the whole run (run
power-2).

The sign-off command's RTL check compares 2 of the top's 7,965 points,
the inputs of the two `fetch_ready` flops behind the predecode, by 20,000
random cycles and not by proof. The equivalence checker proved the
synthesized release 1.6 top equal to its RTL (``make top-equiv`` with
``EQUIV_TOP_NETLIST=build/r16/synth/idu_top/synth.v``, the release 1.6
RTL and ``EQUIV_TOP_DIR=build/equiv/idu_top_r16``, run release-8), and the
sign-off command's equivalence check proves the routed netlist equal to
the synthesized one, so those points are proved as well.
