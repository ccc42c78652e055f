.. ============================================================================
.. timing-1.rst
.. Flat timing, clock tree and timing datasheet
.. ============================================================================

timing-1: flat timing and clock tree of both levels
===================================================

The flat timing run, the new clock tree measurement and the timing
datasheet (Specification section 10) ran on the layouts of top-2, built
from commit 58b56e6, with the sign-off runs of both levels on those
layouts (parasitics SS and FF, timing reports under each level's run). The
RTL has changed since, so every figure here belongs to that previous build.

Cause of the parasitics miss
----------------------------

In check-1 the flat run failed on 82 drivers of the top without
parasitics. Each of them drives a net with nothing else on it, as a trial
session showed net by net, so the extraction writes no net for it. The
sign-off command's parasitics check counts loaded nets only and passes the
same layout::

    idu_top parasitics SS pass 0 of 32493 loaded nets have no or partial parasitics (unrouted or open?)

The script's load filter looked only at ports, so these drivers were
counted. The net names, bus bits and instance paths of the flat session
were not at fault.

============================================ ======= =======
Driver with nothing on its net               Cells   Pins
============================================ ======= =======
Full adder, carry (CON) not read             44      44
Full adder, neither output read              4       8
Port buffer (BUFx4) on an APB input          29      29
AND2 (``_18320_``)                           1       1
============================================ ======= =======

The message of commit 9e6ffc2 gives this as 81 adder cells and one AND2,
which is wrong. The table above gives the count.

Fix
---

A driver now counts as unannotated only when a leaf input or an output
port hangs on its net, at any level of the hierarchy. Drivers with nothing
on their net are counted apart and printed. To show that the check still
fails, the net of ``_18194_/Y`` (two buffer loads) was removed from a copy of
the top's SS parasitics, and the run failed::

    flat timing: 83 drivers without parasitics, 82 of them with nothing on their net
    flat timing: 1 loaded drivers without parasitics _18194_/Y
    flat_timing: func slow: 1 loaded drivers without parasitics
    flat_timing: top: FAIL (1 of 1 runs read, times in ps)

The following table gives the flat run before and after the fix (ps).

========== ============ ============= =========================== =========
Run        Setup WNS    Hold WNS      Loaded drivers unannotated  Verdict
========== ============ ============= =========================== =========
check-1    +6.0         +8.7          82                          FAIL
timing-1   +6.0         +8.7          0                           PASS
========== ============ ============= =========================== =========

Flat figures
------------

The flat run of both levels gives the following slacks (ps). TNS is 0 in
every group.

====== ======= =========== =========== ========== ==========
Mode   Corner  Setup WNS   Setup TNS   Hold WNS   Hold TNS
====== ======= =========== =========== ========== ==========
func   slow    6.0         0.0         25.6       0.0
func   fast    286.7       0.0         8.7        0.0
shift  slow    1690.3      0.0         25.6       0.0
shift  fast    1831.0      0.0         8.7        0.0
====== ======= =========== =========== ========== ==========

The worst setup path is the same as the top's sign-off, from
``fetch_slot_valid[2]`` to ``u_flow.ready_if_taken`` (10.4 ps there, 6.0 ps
flat). The worst hold path lies inside ``u_tile7``, at 8.7 ps at the fast
corner as in the tile's own sign-off. The tile timed alone by the same
script gives setup +17.1 ps and hold +8.7 ps, against +17.3 ps and
+8.7 ps in its sign-off.

Tile view against flat
----------------------

The top's sign-off slacks, with each tile as its timing view, were
compared endpoint by endpoint with the flat run (5,745 setup and 5,706
hold endpoints in ``func``, 7,603 in ``shift``). The largest difference is
+171.8 ps at ``u_config.u_apb.u_config_acknowledge_sync.first_stage`` (SI)
in ``func`` at the slow corner, on the maximum-delay path from
``u_tile0/scan_out[3]``. The tile view's clock-to-output arc holds the tile's
own clock insertion, which ``-ignore_clock_latency`` does not remove::

    0.0363    0.0000    0.0000 ^ u_tile0/clk (idu_tile)
    0.9024    0.0165    0.4532    0.4532 ^ u_tile0/scan_out[3] (idu_tile)

The tile view is therefore pessimistic on that crossing bound. The output
ports read about 40 ps worse flat than in sign-off at the slow corner, and
25 to 30 ps worse for hold at the fast corner, because the port delays
count from a reference register picked over every register of the flat
design (``u_tile6/f1_bundle_pc[1]``, against
``u_rename.g_slot[7].slot_register[69]`` in sign-off), so the launch and
reference clock paths share less of the tree and lose reconvergence
credit. Among endpoints within 60 ps of failing in either run the largest
difference is 30.2 ps (``apb_pready``, ``shift`` hold, fast), and on the
flow-control endpoint it is 4.4 ps.

Clock tree
----------

The insertion of ``clk`` at every register clock pin, as the mean of the
early and late arrival, is given in the following table (ps). The top's
mean at the slow corner, 331.3 ps, matches sign-off's 331.4 ps.

====== ======= ========== ================ ============= ============
Mode   Corner  Top, mean  Tile means       Earliest      Latest
====== ======= ========== ================ ============= ============
func   slow    331.3      327.0 to 346.5   321.5 tile 2  351.9 tile 7
func   fast    185.1      180.0 to 198.6   172.2 tile 2  202.1 tile 7
shift  slow    331.0      327.0 to 346.5   319.0 top     351.9 tile 7
shift  fast    185.1      180.0 to 198.6   172.2 tile 2  202.1 tile 7
====== ======= ========== ================ ============= ============

The global skew is 30.4 ps (func, slow), 29.9 ps (fast) and 32.9 ps
(shift, slow). Each tile spreads its own registers over about 11 ps, and
``u_tile7`` is 13 to 15 ps later than the top's mean. The constraints set
no clock path slew limit, so the slew at the 16,450 tree pins of ``clk``
(16,516 in ``shift``) is measured but not judged. The worst is 63.7 ps
(slow) and 47.5 ps (fast), at the ``clk`` input of the APB clock mux. With
an added limit of 50 ps on ``clk`` the check failed as it must::

    clock_tree: func slow: 140 pins of clk over the slew limit of 50.0 ps
    clock_tree: FAIL (1 runs)

Datasheet and excerpts
----------------------

``make timing-datasheet TIMING_BUILD=58b56e6`` wrote Specification section 10
from these runs. With an empty flat folder it fails. The excerpts of the
sign-off timing reports are in runs/excerpts: the worst setup and hold path
of each level in ``func`` (top-func-ss-setup, top-func-ff-hold,
tile-func-ss-setup, tile-func-ff-hold), the crossing bound above
(top-func-ss-path-delay), and the parasitics items of both reports
(parasitics.txt, rewritten from the JSON as one line an item). They now
hold the excerpts of run release-1, and the datasheet was regenerated from
the re-frozen layouts (run timing-2).

Not checked
-----------

The typical corner was not timed flat. The flat run reads the sign-off
command's own extraction, so it shows nothing about the extraction itself.
The sign-off TNS of a group is given only where no endpoint of that run
fails, because its reports list endpoints without their group. The
sign-off figure of an input port group is the worst endpoint whose worst
path starts there, which can hide a port path that is not its endpoint's
worst. The slew negative test and the parasitics negative test were run
by hand and are not part of make.
