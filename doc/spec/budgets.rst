.. ============================================================================
.. budgets.rst
.. Timing budgets of both levels
.. ============================================================================

6 Timing budgets
================

Both levels are timed at the slow corner (SS, 0.63 V, 100 C) for setup and at
the slow and fast corners for hold, in the modes ``func`` and ``shift``. Every
constraint below stands in the constraint files of the level and mode
(``constraints/idu_top_func.sdc``, ``idu_top_shift.sdc``,
``idu_tile_func.sdc``, ``idu_tile_shift.sdc``). Times are in ps and loads in
fF, as in the ASAP7 Liberty files.

6.1 Clocks and margins
----------------------

The clocks of each mode are listed in the following table.

=========  ======  ===========  =========================================
Clock      Port    Mode         Period (ps)
=========  ======  ===========  =========================================
``clk``    clk     func         1176
``clk``    clk     shift        10000
``pclk``   pclk    func         10000, asynchronous to ``clk``
=========  ======  ===========  =========================================

In ``shift`` only ``clk`` is defined, because ``test_mode`` moves the APB
registers onto ``clk`` through the clock mux. Every clock carries 35 ps of
setup and 8 ps of hold uncertainty, and every cell and net delay a derate of
0.95 early and 1.05 late. A path inside one period of ``clk`` therefore has a
setup window of 1141 ps, of which the capturing flop's setup time (about
32 ps for SDFHx1 at the slow corner) is part.

Every input is driven by BUFx2_ASAP7_75t_L and every output carries 4 fF.
Port delays count from the mean clock arrival at the level's registers, so
that a budget stays fixed while the clock tree grows. Before the tree they
count from the ideal clock edge.

6.2 Top port budgets
--------------------

The top's port delays are the specification's limits, and are given in the
following table for ``func``. The minimum delay of every port is 0.

=====================================================  =========  =======  ===========
Ports                                                  Direction  Clock    Delay (ps)
=====================================================  =========  =======  ===========
``fetch_valid``, ``fetch_instr``, ``fetch_pc``,        in         clk      470
``fetch_slot_valid``
``fetch_ready``                                        out        clk      590
``rename_ready``                                       in         clk      530
``rename_valid``, ``rename_slot_valid``,               out        clk      590
``rename_uop``
``apb_*`` inputs and outputs                           in, out    pclk     4000
``scan_en``, ``scan_in``                               in         clk      470
``scan_out``                                           out        clk      590
=====================================================  =========  =======  ===========

The internal budgets follow from these. From ``rename_ready`` to every
endpoint of the single-cycle loop, 1176 − 530 − 35 = 611 ps remain, less
32 ps of setup. The loop is given 500 ps, derated, from the pin to the D pin
of every endpoint, which leaves 79 ps in reserve. The fetch inputs leave
1176 − 470 − 35 − 32 = 639 ps, of which 560 ps, derated, are given to the
paths from the pins into the north band registers, the predecode into
``fetch_ready`` included. Outputs leave from flops, so 551 ps remain for
clock-to-output and the wire to the pin. The rename output register is
placed in the south band and the southern end of the spine (about half of
its 905 flops in each).

In ``shift`` the core ports keep the same delays against the 10 ns ``clk``.
The APB ports, the scan ports and both resets take 4000 ps, because the
tester drives them on ``clk``.

6.3 Asynchronous inputs and crossings
-------------------------------------

In ``func``, ``rst_n`` and ``presetn`` are asynchronous and enter only their
reset synchronizers. Each is bounded by a maximum delay of 1176 ps with the
clock latency ignored, and has no hold check. The crossings between ``clk``
and ``pclk`` (the configuration request and its held data, the acknowledge,
the counter capture and the core reset status) carry the same bound in both
directions and no hold check. The bound keeps the skew between a request and
its held data under one core period, and the two-flop synchronizers then
give the data at least one more period to settle. No clock groups are used,
so every crossing keeps its bound.

In ``shift`` the reset synchronizers are bypassed and the crossings become
synchronous on ``clk``, so they are timed for setup and hold like other
paths. ``scan_en`` is left free in ``shift``, so that the shift paths and the
capture paths are both checked. In ``func`` it is held at 0 for sign-off, and
the layout flow leaves it free so that the chains also get hold repair.

6.4 Tile boundary budgets
-------------------------

The tile has no port limits of its own. Its port delays split each top path
that crosses the tile boundary into a share for the top and a share for the
tile, both derated, and are given in the following table. The delay in the
tile's constraints is the top's share. The tile's share is the 1141 ps
window less that delay.

=======================================  =====  =========  =========  ==========  =========
Ports                                    Dir.   Max (ps)   Min (ps)   Top (ps)    Tile (ps)
=======================================  =====  =========  =========  ==========  =========
``rst_n``, ``slot_index``,               in     700        0          700         441
``row_valid``, ``instr``,
``instr_valid``, ``next_instr``,
``next_valid``, ``bundle_pc``,
``fuse_en``, ``crack_mode``
``decode_hold``, ``fuse_first``,         in     400        0          400         741
``fuse_second``
``take_pop``                             in     600        60         600         541
``take_load``                            in     975        60         895 + 80    166
``pair_cand``, ``uop_count``, ``crack``  out    941        0          941         200
``cand0_uop0``, ``cand0_uop1``,          out    791        0          791         350
``cand0_base``, ``cand0_increment``
and the same of cand1
``scan_en``, ``scan_in`` (func)          in     600        0          600         541
``scan_out`` (func)                      out    600        0          600         541
``scan_en``, ``scan_in`` (shift)         in     5000       0          5000        4965
``scan_out`` (shift)                     out    5000       0          5000        4965
=======================================  =====  =========  =========  ==========  =========

The shares are derived as follows.

* **F1 broadcast.** The bundle input register is planned in the north band,
  the place farthest from tile row 3. From there, on the frozen die, the
  path to the broadcast pins of tile row 3 runs about 220 um down the spine
  and 45 um across it. Estimated at about 300 ps repeated, plus about 60 ps
  of clock-to-output and 40 ps of fanout, it takes 420 ps derated, so the
  top's 700 ps leave at least 280 ps in reserve. The tile captures the broadcast in its input register, which the
  placer keeps near the pins, within 441 ps.
* **Resolver results and hold.** ``decode_hold`` and the R register lie in the
  spine, at most about 250 um from any tile pin, about 250 ps derated against
  400 ps. The tile takes 741 ps to form the micro-op group of D3, write its
  queue entry and enable the clock gates of F1 to D2.
* **D1 results.** ``pair_cand``, ``uop_count`` and ``crack`` leave from the D1
  register, 200 ps including clock-to-output. The top keeps 941 ps for the
  greedy chain of ``fuse_first`` over eight slots and the R register.
* **Candidates.** The candidate bits leave the queue entries through the
  read multiplexer that the head flops steer, 350 ps including
  clock-to-output. The one-hot selects are registered a cycle ahead
  (Specification, section 2.6), so the candidate bits meet them at the first
  AND of the network, and the top keeps 791 ps for the AND-OR down the spine
  into the rename output register.
* **Take pop.** ``take_pop`` leaves a flop of the top's window, one spine
  crossing from the tile, within 600 ps. The tile then has 541 ps to select
  the next head, of which only the last gate waits for ``take_load``.
* **Take load.** ``rename_ready`` arrives 530 ps after the clock. The top
  repeats it up the spine in 365 ps, and the tile has 135 ps, derated, from
  its pin to the D pin of every head flop. The two shares make the loop's
  500 ps. The loop's 80 ps of reserve are held in the top, so the tile's own
  share, setup included, is 166 ps. The first tile layout of the redesign
  had 120 ps inside the tile (a delay of 990 ps) and missed by 1.9 ps at the
  end of its flow, so 15 ps were moved to the tile (run tile-3).
* **Minimum arrivals.** ``take_pop`` and ``take_load`` come over the spine,
  so they arrive no earlier than 60 ps after the clock, and the hold fix of
  their short paths lies with the top. Every other tile input may arrive at
  the clock edge, so the tile carries its own hold margin there.

Each tile output leaves from a flop, or from the read multiplexer behind the
head flops.

6.5 Measured tile paths
-----------------------

The following table gives the worst path of each group in the sign-off of
run tile-3, timed from extracted parasitics at the slow corner alone, with
propagated clocks, in ``func``. Each endpoint is listed under the group of
the path that is worst there, so ``take_pop``, whose endpoints are the head
flops behind ``take_load``, has no row of its own and was not timed apart.

================================  ========================================  ===========
Group                             Worst endpoint                            Slack (ps)
================================  ========================================  ===========
``take_load``                     head flop                                 8.4
candidate outputs                 ``cand1_uop1[58]``, from a head flop      58.7
D1 outputs                        ``pair_cand``                             63.5
register to register              D2 register, from the D1 register         73.7
F1 broadcast                      tile input register (``fuse_en[2]``)      227.4
``fuse_first``                    queue entry                               316.0
``decode_hold``                   clock gate of a queue entry               336.3
================================  ========================================  ===========

The ``take_load`` path runs from the pin through the port buffer, an AND2
of fanout 12, an inverter and an AO221 into the head flop in 90 ps, and the
head flop's setup takes 34 ps. The clock takes another 34 ps, because the
port delay counts from the late arrival at the reference register
(214.6 ps), while the head flop captures on its early arrival (180.7 ps).
That leaves 8.4 ps of the tile's 166 ps. The layout flow, which times the
slow and fast corners in one session, reads 3.0 ps more slack on the same
path (section 7.6).

The worst hold path of the tile is a scan shift path between two queue
entries, +8.0 ps at the fast corner. The ``take_load`` inputs keep 50.8 ps
of hold slack at the slow corner with their minimum delay of 60 ps.
