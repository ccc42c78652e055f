.. ============================================================================
.. release-8.rst
.. Release 1.6 sign-off from a clean clone
.. ============================================================================

release-8: release 1.6 from a clean clone
=========================================

A clean clone of commit 16b0e49, with ``build/`` an empty folder under
``/var/cache``, ran::

    make -j2 signoff SIGNOFF_ARGS=--release

It ended with exit 0 after 95 minutes. make rebuilt release 1.4's tile and
held it to ``flow/release_1_4.sha256``, made release 1.5's metal-only tile
stage and held it to ``flow/release_1_5_tile.sha256``, synthesized and
laid out the release 1.6 top, signed off ``idu_tile_r16`` and
``idu_top_r16`` with the release bars and ran the project's own scripts on
release 1.6. The own scripts on the checkout's own build, an equivalence
run, two DRC draws of run drc-6 at three cores each and continuous
integration in a fresh clone ran beside it.

A first try at commit 4435b4a stopped after one minute: the release 1.6
top's synthesis target passed its output folder down to release 1.4's
tile synthesis, the tile netlist went to ``build/r16/synth``, and
``release-1.4-tile-check`` found ``build/synth/idu_tile/synth.v``
missing (the tile DEF still matched). Commit 16b0e49 makes the release
1.5 and 1.6 synthesis folders private to their own targets.

The release 1.6 top's DEF and synthesized netlist are byte for byte those
of the layout that runs top-7 and drc-6 used (SHA-256 82311e0f... and
41e0cb5e...).

Sign-off
--------

::

    release_checksums: PASS, 3 files match build/r16/release_1_4_tile.sha256
    release_checksums: PASS, 4 files match flow/release_1_5_tile.sha256
    check_lef_frozen: PASS, 1 macro, 628 pins and 12 obstruction shapes as frozen
    SIGNOFF PASS idu_tile_r16: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS idu_top_r16: 31 passed; not applicable: frozen, antenna, rebuilt

=============================== ======================= =======================
Figure                          idu_tile_r16            idu_top_r16
=============================== ======================= =======================
Setup / hold (ps)               +13.5 / +9.0            +44.7 / +13.3
Power over the sustained window 3.007 mW                38.43 mW (tiles at
                                                        3.007 mW each)
Drop at workload power          0.245% VDD, 0.225% VSS  0.579% VDD, 0.500% VSS
Cells (logic), cell area        7,118, 1,626.9 um2      32,061, 6,295.9 um2
Mutants, all / control          28 of 30 / 20 of 20     29 of 30 / 17 of 20
Coverage, lines / branches      239 / 239 of 239        579 of 579 / 378 of 379
Faults                          4 of 4                  16 of 16
=============================== ======================= =======================

Each level had one more mutant proved to change no output. The record
check passed against the figures of the configurations' recording runs
(commit 32173fe). The top's RTL check notes that 2 of its 7,965 points,
the two `fetch_ready` flops' inputs, rest on 20,000 random cycles. On the
same release 1.6 sources and synthesized top, the equivalence checker
proved the whole synthesized top equal to the RTL::

    make top-equiv EQUIV_TOP_NETLIST=build/r16/synth/idu_top/synth.v \
      EQUIV_TOP_RTL="build/r16/src/rtl/*.sv" EQUIV_TOP_DIR=build/equiv/idu_top_r16
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8
    top-equiv: PASS

and the sign-off command's equivalence check proved the routed netlist
equal to that synthesized netlist.

Own scripts
-----------

::

    release_checksums: PASS, 3 files match build/r16/release_1_4_tile.sha256
    release_checksums: PASS, 4 files match flow/release_1_5_tile.sha256
    xprop: PASS
    scan_sim: tile: PASS, 4 of 4 chains shifted clean
    scan_sim: top: PASS, 32 of 32 chains shifted clean
    func   slow           29.3         0.0       27.6         0.0      8      1606  extracted
    func   fast          268.1         0.0        9.0         0.0      8      1606  extracted
    flat_timing: top: PASS (4 of 4 runs read, times in ps)
    global skew 25.1 ps, limit 30.0 ps     (func slow)
    global skew 18.5 ps, limit 25.0 ps     (func fast)
    slew of clk: 24467 tree pins, worst 75.4 ps at clkbuf_1_0_0_clk/A, limit 80.0
    clock_tree: PASS (4 runs)
    check_targets: PASS (0 failed)
    check_floorplan: PASS (0 failed, 0 listed misses, 0 skipped)      (placed tile)
    check_floorplan: PASS (0 failed, 0 listed misses, 0 skipped)      (release 1.6 top)
    check_spares: PASS (0 failed, 1 listed, 0 skipped)                (release 1.5 tile, allocation)
    check_spares: PASS (0 failed, 2 listed, 0 skipped)                (release 1.6 top)
    check_lef_frozen: PASS, 1 macro, 628 pins and 12 obstruction shapes as frozen
    ir_map: PASS (worst 1.021 % at u_tile3 on VDD, 1.25 times the workload, limit 3 %)
    own checks of release 1.6 failed: none
    EXIT 0 after 95 min

The SLVT share was 3.4% in the tile, 7.5% at the top and 5.2% over the
design. The top's spare-cell check found its 792 spares in their 18
groups, every input tied, every output unloaded and every cell fixed; the
listed items are the distance bounds of register groups that cannot take
a metal-only change, as in release 1.5.

Hand-off and continuous integration
-----------------------------------

In the same clone, ``make handoff`` then wrote the release 1.6 views of both
levels and passed its view check (``check_views: idu_tile: 0 failed``,
``check_views: idu_top: 0 failed``), with ``spare_list: 110 spare cells
left in idu_tile, 792 spare cells left in idu_top``, exit 0.

A fresh clone of 16b0e49 ran ``.ci/run`` with an empty HOME: 10 of 10
steps passed in 803 s (run ci-6).
