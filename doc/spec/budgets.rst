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

The slew at every pin of the clock tree (buffer, gate and mux pins and the
register clock pins) is limited to 80 ps, at every corner, in both modes and
at both levels. The limit is derived from SDFHx1, the scan flop of most
registers, at the slow corner. A clock edge that reaches a launching flop
slowly delays its output, and one that reaches a capturing flop slowly raises
its hold time, so a spread of clock slews across the tree acts as skew. The
kit's tables for the flop's clock-to-output, setup and hold are
characterized for clock slews from 5 to 320 ps, and are given at the table
points in the following table (clock-to-output at 1.44 fF, setup and hold
with 20 ps at D, all in ps).

===========  ===============  =====  ======
Clock slew   Clock-to-output  Setup  Hold
===========  ===============  =====  ======
20           84.0             36.1   -17.0
40           90.9             26.6   -14.6
80           101.5            21.2   -10.4
160          116.5            14.0   -3.6
===========  ===============  =====  ======

The tree's leaf buffers give about 20 ps. The registers at ports must lie
within 58.8 ps (5% of the period) of their mean arrival, and release 1.0
spent 29.9 ps of it as the global skew of the tree (flat, ``func``, slow
corner), which leaves 28.9 ps for the slew. A path launched at 80 ps and
captured at 20 ps loses 17.5 ps of setup, and one launched at 20 ps and
captured at 80 ps loses 6.6 ps of hold. At 160 ps the setup loss would be
32.5 ps, over the remainder, so 80 ps is the limit. It is a table point, so
no figure inside it rests on extrapolation. The limit stands as
``set_max_transition -clock_path`` in the common constraints, where the tree
builder and repair read it, and the project's clock tree script fails on any
tree pin over it.

The release 1.0 layouts of run release-2, timed flat by that script, give
a worst slew of 73.7 ps at the slow corner and 65.5 ps at the fast corner
on ``clk`` (25,710 tree pins in ``func``, 25,776 in ``shift``), both at the
input of the first branch buffer below the root, and 42.2 ps on ``pclk``.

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
of every endpoint, which leaves 79 ps in reserve.

The fetch inputs leave 1176 − 470 − 35 = 671 ps, less the setup of the
capturing flop, for the derated path from the pins to every tile input
register, to the top's slot-count register and to its ``fetch_ready`` flops.
The longest path into the top's own flops runs through the crack predecode
into ``fetch_ready`` and has 671 − 32 = 639 ps. A path to a tile input
register runs down the spine, and its budget also pays for the AND of each
slot valid bit with ``fetch_valid`` and ``fetch_ready``, for the top tree's
clock terms (the early derate on the top's tree ahead of the tile's own
tree, and a tile clocked earlier than the top's mean) and for the tile's own
path from its pin to the register. The far tile row sets the split at the
tile pin, 910 − 470 = 440 ps to the top with the AND and the clock terms,
and 1141 − 910 = 231 ps to the tile with its setup (section 6.4). That row
keeps 8 ps of the top's share, so the valid bits pass no gate other than the
one AND, and no OR of the eight valid bits lies on the pin path.

Outputs leave from flops, `fetch_ready`, `rename_valid` and
`rename_slot_valid` through one AND with the core reset, so 551 ps remain
for clock-to-output, that gate and the wire to the pin. The rename output register is placed in the south band and the
southern end of the spine (about half of its 905 flops in each, section
8.2).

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
``instr``, ``instr_valid``,              in     910        30         910         231
``next_instr``, ``next_valid``,
``bundle_pc``
``fuse_en``, ``crack_mode``, ``rst_n``,  in     700        0          700         441
``slot_index``
``fuse_first``, ``fuse_second``          in     400        0          400         741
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

* **F0 broadcast data.** The fetch pins on the north edge drive each
  tile's input register directly, so the top's share is the sum of the far
  tile row (row 3), given in the following table for the slow corner with
  the late derate.

  ============================================  ==========  =============================================
  Term                                          Delay (ps)  Source
  ============================================  ==========  =============================================
  Fetch input delay                             470         the requirements
  Pin to the row 3 tile pin                     372         release 1.0 layout, ``u_tile6/next_valid``
  Slot valid AND3                               50          AND3x1 table, 40 ps in, 1.44 fF
  Clock terms                                   10          flat insertion of release 1.0
  Sum                                           902         budget 910
  ============================================  ==========  =============================================

  The pin-to-pin run was read on the release 1.0 layouts of run release-2,
  where the bundle register sat at the north end of the spine and drove the
  same spine wires to the tiles. The timer read the final database with the
  sign-off command's parasitics, the top's constraints with propagated
  clocks and the tile's slow view, and each run is the arrival at the tile
  pin less that at the register's output, plus the fetch pin's own port
  buffer. For the 96 instruction bits of row 3 it is 290 to 557 ps
  (median 384 ps), and for the valid bits of ``u_tile6`` 369 and 372 ps.
  The slowest bits (``u_tile7/instr[29]`` at 557 ps, ``bundle_pc`` up to
  511 ps, ``u_tile7/instr_valid`` at 496 ps) were repaired against a share
  of 700 ps from a flop and kept their slack, so the top must bring them to
  the figure above, as the shortest bits of the same length show it can.
  The clock terms are the top's mean arrival against that of the row 3
  tiles (``u_tile7`` is 0.7 ps earlier) and the 5% early derate on the
  184 ps of the top's tree ahead of the tile's own tree. The tile captures
  the broadcast in its input register within the remaining 231 ps. Timed at these budgets,
  the release 1.0 tile keeps +20.2 ps on these ports (``next_instr[13]``)
  with the hold buffers that the last item below moves out of it still in
  place.
* **F0 configuration and reset.** ``fuse_en`` and ``crack_mode`` leave the
  top's core configuration copies, and ``rst_n`` the reset pipeline flop,
  so they keep the share of 700 ps from a flop. On the release 1.0 layout
  these runs to row 3 took at most 492 ps after the register's output
  (``u_tile7/fuse_en[1]``) and about 100 ps of clock-to-output. ``slot_index``
  is tied at the top.
* **Resolver results.** The R register lies in the spine, at most about
  250 um from any tile pin, about 250 ps derated against 400 ps. The tile
  takes 741 ps to form the micro-op group of D3 and write its queue entry.
* **D1 results.** ``pair_cand``, ``uop_count`` and ``crack`` leave from the D1
  register, 200 ps including clock-to-output. The top keeps 941 ps for the
  greedy chain of ``fuse_first`` over eight slots and the R register.
* **Candidates.** The candidate bits leave the queue entries through the
  read multiplexer that the head flops steer, 350 ps including
  clock-to-output. The select codes are registered a cycle ahead
  (Specification, section 2.6) and decoded beside the tile row, so the
  decoded selects are ready before the candidate bits reach the first AND of
  the network. The top keeps 791 ps for the AND-OR of the row and the row
  sums down the spine into the rename output register. Row 0's sum passes
  three more ORs on its way south, one at each row.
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
  their short paths lies with the top. The configuration group, the resolver
  results and the scan ports may arrive at the clock edge, so the tile
  carries its own hold margin there.
* **Hold of the broadcast data.** The top's nets own the hold fix of the
  broadcast data. The tile is one view placed eight times, so a hold buffer
  inside it delays the far row as much as the near one. At a minimum
  arrival of 0 the release 1.0 tile needed 19.0 ps more data delay at the
  fast corner (``instr[8]``, whose register is clocked 19.3 ps after the
  tile's mean arrival). Its repair met that with 256 hold buffers on 112 of
  the 114 data ports, and the two on ``instr[8]`` take 83 ps at the slow
  corner. The top's runs to rows 0 and 1 take at most 203 ps at the slow
  corner against 372 ps to row 3, so hold buffers there cost no path its
  budget. The tile's minimum is therefore 30 ps, its need and its own
  10 ps repair margin, so its layout adds no hold buffer on these ports. On
  the release 1.0 layout a bit could reach the nearest row about 20 ps
  after the pins at the fast corner (a port buffer of about 12 ps and 8 ps
  from the bundle register's place to ``u_tile0``), so the top pads the
  near rows by about 10 ps. The top's hold repair reads the tile's need
  from the tile's timing view, whose hold arcs include the tile's own clock
  tree, and meets it with its own 10 ps margin, which gives about 30 ps at
  the pin that binds. The flat timing of both levels checks it at the fast
  corner.

Each tile output leaves from a flop, or from the read multiplexer behind the
head flops.

6.5 Measured tile paths
-----------------------

The following table gives the worst path of each group in the sign-off of
run tile-3 (release 1.0), timed from extracted parasitics at the slow corner
alone, with propagated clocks, in ``func``. It was timed with the earlier
port groups, in which the whole broadcast had 700 ps from a flop and
``decode_hold`` still entered the tile, so its broadcast row is that of the
configuration group. The re-constrained tile is signed off again, and its
run replaces this table. Each endpoint is listed under the group of
the path that is worst there, so ``take_pop``, whose endpoints are the head
flops behind ``take_load``, has no row of its own and was not timed apart.

=====================================  ========================================  ===========
Group, release 1.0 (run tile-3)        Worst endpoint                            Slack (ps)
=====================================  ========================================  ===========
``take_load``                          head flop                                 8.4
candidate outputs                      ``cand1_uop1[58]``, from a head flop      58.7
D1 outputs                             ``pair_cand``                             63.5
register to register                   D2 register, from the D1 register         73.7
broadcast, all at 700 ps               tile input register (``fuse_en[2]``)      227.4
``fuse_first``                         queue entry                               316.0
``decode_hold``, removed in            clock gate of a queue entry               336.3
revision 3
=====================================  ========================================  ===========

The ``take_load`` path runs from the pin through the port buffer, an AND2
of fanout 12, an inverter and an AO221 into the head flop in 90 ps, and the
head flop's setup takes 34 ps. The clock takes another 34 ps, because the
port delay counts from the late arrival at the reference register
(214.6 ps), while the head flop captures on its early arrival (180.7 ps).
That leaves 8.4 ps of the tile's 166 ps. The layout flow, which times the
slow and fast corners in one session, reads 3.0 ps more slack on the same
path (section 7.6).

Timed with the constraints of section 6.4, the release 1.0 layout of run
release-2 keeps +20.2 ps of setup on the broadcast data at the slow corner
(``next_instr[13]``) and +14.5 ps of hold at the fast corner with a minimum
arrival of 0 (``instr[8]``), the latter through two hold buffers of 33.5 ps
that the minimum of 30 ps makes unnecessary.

The worst hold path of the tile is a scan shift path between two queue
entries, +8.0 ps at the fast corner. The ``take_load`` inputs keep 50.8 ps
of hold slack at the slow corner with their minimum delay of 60 ps.
