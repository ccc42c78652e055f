.. ============================================================================
.. ir-1.rst
.. Per-instance drop map of the previous build
.. ============================================================================

ir-1: per-instance drop map
===========================

The map ran on the previous build: the tile and top layouts of flow commit
58b56e6 and their sign-off runs with the configuration of commit 08dd205
(tile-2 and top-2). The top is to be rebuilt on a larger die, so this run
checks the map itself, and its figures hold for that build only.

The earlier map (check-1) added the drop of the tile's one sign-off run,
made with the activity of ``u_tile4``, to the top's drop at every instance.
It also took the supply voltage from the rounded drop and percentage in the
report's text (700.18 mV instead of 700 mV), which put every VDD top share
0.17 mV high. The map now takes each instance's tile share from the tile's
own power and drop analysis with that instance's activity, and the supply
from the report's full-precision figures. It places the tile's worst point
on the die, gives the offset of each instance to the nearest bump of the
rail, and draws one picture per rail.

The eight tile analyses are the sign-off command's ``power`` and ``ir``
checks, one run per instance, four at a time, from the configurations that
``scripts/ir_map prepare`` writes::

    signoff run build/checks/ir-dev/idu_tile_u_tileN.toml --only power,ir -j 1 --out build/checks/ir-dev/u_tileN

They ran from a clean checkout of commit 655f4e3, the last commit whose RTL
matches these layouts. At the head of main the tile's RTL already has the
redesign's ports, and the power check stops on them (see below). The map
step then ran from ``scripts/ir_map`` of commit 5742361. Each tile run ended
like this one::

    PASS  ir           2 of 2 items passed, 861 s
            note: static, with ideal supplies: VDD over its 5 pin shapes on M6; VSS over its 5 pin shapes on M6
    figures: power_mw=2.5591
    SIGNOFF PARTIAL idu_tile_u_tile0 (not signed off): 2 passed; ...

The map gave::

    ir_map: PASS (worst 1.153 % at u_tile2 on VDD, 1.25 times the workload, limit 3 %)

The map is given in the following table, in % of the 0.7 V supply at 1.25
times the peak workload power. The worst point is on the die, and the offset
is the instance's origin (its lower-left corner) less the nearest bump of
the rail.

=========  =====  =======  ==============  ==============  =======  =======
Instance   Rail   Worst    Worst point     Offset          Tile     Top
                  (%)      x, y (um)       dx, dy (um)     (%)      (%)
=========  =====  =======  ==============  ==============  =======  =======
u_tile0    VDD    0.995    34.1, 255.6     -24.5, -22.1    0.418    0.577
u_tile1    VDD    0.970    103.2, 255.6    -26.3, -22.1    0.455    0.515
u_tile2    VDD    1.153    34.1, 193.4     -24.5, +15.7    0.443    0.711
u_tile3    VDD    1.076    103.2, 193.4    -26.3, +15.7    0.442    0.634
u_tile4    VDD    1.064    34.1, 131.2     -24.5, -46.5    0.418    0.647
u_tile5    VDD    1.036    103.2, 131.2    +23.7, +3.5     0.456    0.581
u_tile6    VDD    1.066    34.1, 69.0      -24.5, -8.7     0.443    0.623
u_tile7    VDD    0.986    103.2, 69.0     -26.3, -8.7     0.423    0.562
u_tile0    VSS    0.867    34.1, 255.9     -24.5, +27.9    0.426    0.441
u_tile1    VSS    1.024    103.2, 255.9    +23.7, -22.1    0.462    0.563
u_tile2    VSS    0.755    34.1, 193.7     -24.5, -34.3    0.448    0.307
u_tile3    VSS    0.935    103.2, 193.7    +23.7, +15.7    0.448    0.487
u_tile4    VSS    0.791    34.1, 131.4     -24.5, +3.5     0.426    0.365
u_tile5    VSS    1.005    103.2, 131.4    -26.3, +3.5     0.462    0.543
u_tile6    VSS    0.898    34.1, 69.2      -24.5, -58.7    0.449    0.450
u_tile7    VSS    1.015    103.2, 69.2     +23.7, -8.7     0.427    0.588
=========  =====  =======  ==============  ==============  =======  =======

The earlier map, run again on the same sign-off runs, is compared with the
new one in the following table. check-1 had recorded 1.12% from an earlier
pair of sign-off runs.

=========  ==========  ==========  ==========  ==========  ==========
Instance   Power       VDD (%)                 VSS (%)
           (mW)        before      after       before      after
=========  ==========  ==========  ==========  ==========  ==========
u_tile0    2.559       1.025       0.995       0.867       0.867
u_tile1    1.881       0.964       0.970       0.989       1.024
u_tile2    2.585       1.159       1.153       0.732       0.755
u_tile3    2.579       1.082       1.076       0.913       0.935
u_tile4    2.590       1.095       1.064       0.791       0.791
u_tile5    1.883       1.030       1.036       0.969       1.005
u_tile6    2.551       1.072       1.066       0.875       0.898
u_tile7    2.483       1.011       0.986       1.014       1.015
=========  ==========  ==========  ==========  ==========  ==========

The tile share of ``u_tile1`` and ``u_tile5`` is about 9% above that of
``u_tile4`` although they draw 27% less power, so the tile's drop at its
highest-power instance does not bound the other instances. The worst
instance, ``u_tile2`` on VDD, is 1.85% under the 3% limit.

Failing cases
-------------

The map was seen to fail on four bad inputs:

===================================================  =================================================================
Input                                                Result
===================================================  =================================================================
The top's VDD voltage file with ``u_tile5`` removed  ``FAIL input: .../VDD.voltage.csv: no VDD pin of u_tile5``
``u_tile6``'s tile report with "mV" written "mv"     ``FAIL input: .../u_tile6: item drop/VSS not parsed: ...``
The limit set to 1%                                  eight ``FAIL u_tileN RAIL: ... over the 1 % limit`` lines
``make top-ir-map`` at the head of main              ``FAIL input: .../u_tile0: the power check did not pass``
===================================================  =================================================================

Each case exited with 1. In the last, the tile runs stopped with ``error
run: the final netlist lacks the RTL's ports take_pop, cand0_uop0, ...``,
because the head's RTL no longer matches the previous tile layout, and the
map failed on the first report rather than leave the instance out.

Not analysed
------------

Dynamic drop, current density, corners other than the typical corner of the
power check, glitch power and the resistance of the bumps and package are
not analysed. The top's analysis gives every tile the 2.59 mW of the tile's
sign-off instance, which is pessimistic for ``u_tile1`` and ``u_tile5``. It
joins the supply pins of an instance in one node, and the tile's analysis
feeds its pins as ideal sources, so the top's voltage differences across one
tile's five M6 straps are in neither share. The map has not run on the new
build.
