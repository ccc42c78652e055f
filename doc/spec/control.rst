.. ============================================================================
.. control.rst
.. Specification section 5, configuration, resets and test
.. ============================================================================

5 Configuration, resets and test
================================

The configuration block `idu_config` holds the APB3 slave and its registers
on the APB clock, and the core copies of FUSE_EN and CRACK_MODE, the two
event counters and a holding register on `clk`. Two four-phase request and
acknowledge handshakes with held data connect the two sides, one for the
configuration and one for the counters. The clock and reset block
`idu_clock_reset` selects the APB clock and synchronizes both reset pins.
The registers are described in Interface, section 3, and every collision of
requests in Interface, section 4.

In this section Tc is the `clk` period (1.176 ns) and Tp the `pclk` period
(10 ns). Figures are given for these periods. The landing and reload
bounds hold at the rated periods; at others they can be longer, and only
the wait-state bounds of section 5.2.4 are kept.

5.1 Structure
-------------

The modules of the block are listed below with their instance names under
`idu_top`.

================================== ========================= ==========================================
Instance                           Module                    Contents
================================== ========================= ==========================================
u_clock_reset                      idu_clock_reset           APB clock mux and both reset synchronizers
u_clock_reset.u_apb_clock_mux      idu_clock_mux             `pclk`, or `clk` when `test_mode` is high
u_clock_reset.u_core_reset_sync    idu_reset_sync            core reset, on `clk`
u_clock_reset.u_apb_reset_sync     idu_reset_sync            APB reset, on the APB clock
u_config                           idu_config                configuration block
u_config.u_apb                     idu_apb_slave             APB3 slave, registers, request side
u_config.u_core                    idu_config_core           core copies, counters, holding register
u_config.u_core.u_fused_pairs      idu_config_counter        FUSED_PAIRS counter
u_config.u_core.u_cracked          idu_config_counter        CRACKED counter
================================== ========================= ==========================================

The APB side runs on `apb_clk`, which is `pclk` in the `func` mode. Every
output of the APB slave (`apb_prdata`, `apb_pready`, `apb_pslverr`) leaves
from a flop. The core side drives `fuse_en`, `crack_mode` and
`config_loaded` from flops to the top and the tiles, and takes the counter
increments `fused_increment` and `cracked_increment` from the control logic
for the rows written into the queues in each cycle.

5.2 Crossings
-------------

5.2.1 Signals
~~~~~~~~~~~~~

Every signal that crosses between `clk` and `apb_clk` is listed below. A
synchronized signal passes one `idu_sync` (two flops) in the receiving
domain. Held data is stable from before its request rises until the
acknowledge has been seen, and the receiving flop loads it under an enable
that follows from the synchronized request or acknowledge of its own
transfer.

======================== ========== ============ =========================================== =========================================
Signal (source)          From       Scheme       Synchronizer or qualifier                   Receiving flops
======================== ========== ============ =========================================== =========================================
core_running             clk        synchronizer u_config.u_apb.u_core_running_sync          STATUS bit 0, APB state machine
config_acknowledge       clk        synchronizer u_config.u_apb.u_config_acknowledge_sync    configuration request
count_acknowledge        clk        synchronizer u_config.u_apb.u_count_acknowledge_sync     APB state machine
config_request           apb_clk    synchronizer u_config.u_core.u_config_request_sync       core copies, config_loaded
count_request            apb_clk    synchronizer u_config.u_core.u_count_request_sync        counter command
config_fuse_en           apb_clk    held data    config_request_sync, not yet acknowledged   fuse_en
config_crack_mode        apb_clk    held data    config_request_sync, not yet acknowledged   crack_mode
count_clear              apb_clk    held data    count_request_sync, not yet acknowledged    command_clear
count_select             apb_clk    held data    count_request_sync, not yet acknowledged    command_select
count_snapshot           clk        held data    count_acknowledge_sync with request high    apb_prdata
rst_n                    pin        reset        u_clock_reset.u_core_reset_sync             every core-domain flop
presetn                  pin        reset        u_clock_reset.u_apb_reset_sync              every APB-domain flop
======================== ========== ============ =========================================== =========================================

The first stage of `idu_sync` has no reset, so that it follows its input
during reset and the output is valid from the first edge after release.
The second stage resets to the value below.

=============================== ============= ==================================================
Synchronizer                    Reset value   Reason
=============================== ============= ==================================================
u_core_running_sync             0             STATUS reads the core in reset until it is seen
u_config_acknowledge_sync       1             no request before the true acknowledge is seen low
u_count_acknowledge_sync        1             no request before the true acknowledge is seen low
u_config_request_sync           0             no transfer is taken in core reset
u_count_request_sync            0             no transfer is taken in core reset
=============================== ============= ==================================================

5.2.2 Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to FUSE_EN or CRACK_MODE updates the APB register at once and sets
a pending flag. When the flag is set, the core is seen running, the request
is low and the synchronized acknowledge is low, the APB side copies both
registers into the held data, raises `config_request` and clears the flag.
The core side loads both copies and sets `config_loaded` and
`config_acknowledge` in the cycle after it sees the request. The APB side
drops the request when it sees the acknowledge, and the core drops the
acknowledge when it sees the request low. A write made while a transfer is
in flight sets the flag again, so the copies always end with the last
written values. The pending flag is also set in every cycle in which the
core is seen in reset, and after an APB reset, so that the copies are
reloaded then.

5.2.3 Counter transfer
~~~~~~~~~~~~~~~~~~~~~~

A counter access (read or clear) raises `count_request` with the operation
and the counter number as held data, and holds `apb_pready` low. The core
side captures the command in the cycle after it sees the request and
executes it in the next one. Each counter registers its increment input
and adds it one cycle later, so that only the adder stands in front of the
count. A clear loads the counter with the registered increment, so no event
is lost. A read loads the holding register `count_snapshot` with the
counter value at the start of that cycle. The acknowledge rises with the
execution. The APB side ends the access when it sees the acknowledge with
its request high, returns the holding register for a read and 0 for a
clear, and drops the request. A new counter request is raised only once the
acknowledge has been seen low.

In every wait cycle the APB side also checks its synchronized core status.
If the core is seen in reset and no acknowledge has been seen, the access
ends with `apb_pslverr` high and read data 0 and the request is dropped. A
counter access whose setup phase already sees the core in reset ends with
no wait state in the same way. The holding register has no reset and is
clocked through its own clock gate, so a read that was acknowledged before
a core reset returns the value that it captured.

5.2.4 Transfer times
~~~~~~~~~~~~~~~~~~~~

The times below follow from two edges in each synchronizer, one cycle for
the APB state machine and three `clk` edges on the core side (two to
synchronize the request, one to act, plus one more to capture the counter
command). They assume that every synchronizer first stage resolves to the
new value. Each first stage that resolves late adds one period of its
receiving clock. The configuration channel is idle when STATUS has read 0
since the last configuration write and the end of the last reset, or when
the last write came after the end of the last reset, found the channel
idle and completed at least 6Tp earlier; a write completed 2Tp to 5Tp
after one that found it idle is behind a transfer in flight. A counter
access waits until the acknowledge of the previous one is seen low, and it
comes right after another counter access when its setup phase ends on the
first `pclk` edge after the previous counter access completes; at other
periods, within ceil(3Tc/Tp) `pclk` periods of it.

=================================================== ====================================== ==========
Event                                               Bound                                  At Tc, Tp
=================================================== ====================================== ==========
Counter access, channel idle                        2 + ceil(4Tc/Tp) wait states           3
Counter access right after another counter access   2 + ceil(3Tc/Tp) + ceil(4Tc/Tp)        4
Counter access, core seen in reset at setup         no wait state                          0
Counter access, late resolution included            two wait states more                   6
Write lands in the copies, channel idle             3Tc after the completing edge          3.5 ns
Write lands in the copies, transfer in flight       5Tp + 3Tc after the completing edge    53.5 ns
=================================================== ====================================== ==========

The APB reset synchronizer releases on the second `pclk` edge after
`presetn` rises. The APB state machine then spends one cycle letting its
synchronizers fill and takes its first transfer on the fourth edge, so a
transfer whose setup phase ends on an earlier edge waits for it
(Interface, section 3.1).

5.3 Resets
----------

5.3.1 Reset synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin enters one `idu_reset_sync`. Both of its stages
(`release_first` and `release_second`) are cleared asynchronously by the
pin, and the second is fed by the first. The output is the second stage,
so it falls as soon as the pin falls, with no clock edge, and rises on the
second rising edge of its clock after the pin rises. Every other flop of the design takes the output as a synchronous
reset. The tiles pipeline the core reset once more (Specification,
section 2). In test mode the output is the pin itself (section 5.4).

Both clocks must run during either reset. A reset of one domain leaves
the other domain's flops alone, and each side learns of the other's reset
only through the handshakes.

5.3.2 Core reset alone
~~~~~~~~~~~~~~~~~~~~~~

While `core_reset_n` is low the pipeline and queues are emptied
(Specification, section 2), `fetch_ready`, `rename_valid` and
`rename_slot_valid` are held low, both counters are cleared, the copies take FUSE_EN 0xF and CRACK_MODE 0x3,
`config_loaded` is cleared and both core acknowledges fall. The APB
registers keep their values and the APB port keeps working. STATUS bit 0
reads 1 from at most 2Tc + 2Tp after `rst_n` falls until at most
3Tc + 3Tp after it rises, and PENDING reads 0 while it does. Each of the
three valid outputs leaves its flop through an AND with `core_reset_n`, so
it falls with the pin and no transfer takes place at the first `clk` edge
of the reset, while the flops clear at that edge. Counter accesses in that time end with an
error, and a counter access in flight at reset entry ends either with its
acknowledged data or with an error (Interface, section 4).

When the APB side sees the core running again it reloads both copies from
the APB registers through the configuration transfer, and the acknowledge
sets `config_loaded`. `fetch_ready` is low while `config_loaded` is low, so
no bundle is decoded with the reset values of the copies.

5.3.3 APB reset alone
~~~~~~~~~~~~~~~~~~~~~

While `apb_reset_n` is low the APB registers take their reset values and
both requests fall, which abandons any transfer in progress. The core side sees
the request fall and drops its acknowledge. A configuration transfer cut
off this way may or may not have loaded the copies. The held data has no
reset, so it does not change under a transfer that the core is still
taking. `apb_pready` is low from the fall of `presetn`; `apb_prdata` and
`apb_pslverr` are low from the first `pclk` edge after it, and at that edge
may still hold the response of a transfer that the reset cut off. After
release the pending flag is set, so the copies are reloaded with the reset
values once the acknowledge has been seen low, within the time of section
5.3.5. `config_loaded` stays high and decode goes on with the old copies
until the reload lands at a row boundary.

5.3.4 Minimum lengths
~~~~~~~~~~~~~~~~~~~~~

A core reset must be seen by the APB side, and must last until the APB
side has dropped any request that it raised before it saw the reset, so
that no request from before the reset is taken after it. `core_running`
falls within 2Tc of `rst_n` falling. The APB side sees it after at most Tp
and one more edge, and drops its request one cycle later, within
2Tc + 3Tp. The core's request synchronizer must have sampled the low
request by the second `clk` edge after `rst_n` rises, when the core reset
synchronizer releases. This needs `rst_n` low for at least 3Tp + 2Tc
(32.4 ns). The tiles need two `clk` edges with reset low, which this
covers. The APB side needs one `pclk` edge with its reset low, which its
synchronizer gives for any pulse that clears the first stage, and the
acknowledge synchronizers reset high, so an APB reset needs no time for the
core to drop its acknowledge.

The minimum lengths are given below. Both are set to 40 ns, four `pclk`
periods, which leaves 7.6 ns on the core reset for late synchronizer
resolution and lets one figure serve both pins.

======== ================ ======================= ======================================
Pin      Minimum low time In clock periods        Bound set by
======== ================ ======================= ======================================
rst_n    40 ns            4 Tp, just over 34 Tc   abandoning a counter or reload request
presetn  40 ns            4 Tp                    one APB edge, margin as for rst_n
======== ================ ======================= ======================================

5.3.5 Fetch after reset
~~~~~~~~~~~~~~~~~~~~~~~

After a core reset alone, `core_running` rises on the third `clk` edge
after `rst_n` rises. The APB side sees it after two `pclk` edges and raises
the reload request on the next. The core loads the copies and sets
`config_loaded` on the third `clk` edge after that, and the `fetch_ready`
flop rises one `clk` period later at the earliest. The times are given
below, measured from `rst_n` rising for a core reset alone and from
`presetn` rising for an APB reset alone. After both resets, `config_loaded`
is set no earlier than 3Tp + 2Tc after `presetn` rises and 4Tc + 2Tp after
`rst_n` rises, and no later than the later of 4Tp + 3Tc after `presetn`
rises and 6Tc + 3Tp after `rst_n` rises. The unit testbench measured
`config_loaded` at 25.9 to 35.9 ns after a core reset alone and 33.5 to
41.7 ns after both, over its clock phases.

======================== ======================= ==================== ==================
Case                     config_loaded           fetch_ready          fetch_ready at
                                                                      Tc, Tp
======================== ======================= ==================== ==================
Core reset alone         4Tc + 2Tp to 6Tc + 3Tp  one Tc later         25.9 to 38.2 ns
Both resets              as given above          one Tc later         33.5 to 44.7 ns
                                                                      after `presetn`
                                                                      when it rises last
APB reset alone          stays high; the copies  low only in the      reload within
                         are reloaded within     cycle after the      43.5 ns
                         4Tp + 3Tc               reload lands
======================== ======================= ==================== ==================

A late first stage in the two crossings of this path adds at most Tp + Tc.
An APB reset alone lowers `fetch_ready` only in the cycle after its reload
lands (section 3.3).

5.4 Test
--------

5.4.1 Test clocking
~~~~~~~~~~~~~~~~~~~

`test_mode` is static in both modes. When it is high, `idu_clock_mux`
clocks the APB-domain flops from `clk`, so one clock shifts every chain at
10 ns, and both reset synchronizers pass their pins straight to their
outputs, so scan capture can apply either reset from its pin. The kit has
no clock mux cell. The clock mux and the reset bypass are each an inverter
and an AND-OR cell of the kit, instantiated so that synthesis adds no
consensus term through which the unselected input would reach the output.
The AND-OR is glitch-free because its select never changes while the
clocks run. Every clock gate takes `scan_en` on its test enable, which
opens it during shift.

With `test_mode` high the outcomes of Interface, section 4 hold, and
counter and configuration transfer times are not specified.

With `test_mode` low no port shows the select of
u_clock_reset.u_apb_clock_mux, because every transfer then runs on `pclk`
as in normal operation. With `test_mode` high and `scan_en` low the APB
port shows it: a register transfer is answered at the next `clk` edge
whatever `pclk` does (Interface, section 3.1).

During capture (`scan_en` low, `test_mode` high) both domains capture on
`clk`. The crossings then become ordinary single-clock paths, a
synchronizer being two flops in a row and held data a flop into an enabled
flop. The `shift` constraints leave `scan_en` free, so these paths are
timed for setup and hold on the muxed clock like any other functional path
(Specification, section 6).

5.4.2 Scan exclusions
~~~~~~~~~~~~~~~~~~~~~

Full scan covers every flop except the asynchronous-clear stages of the two
reset synchronizers, listed below. No stage is observed in test mode,
because the bypass takes the pin in their place.

================================================ ==========================================
Flop                                             Reason
================================================ ==========================================
u_clock_reset.u_core_reset_sync.release_first    asynchronous clear, no scan cell has one
u_clock_reset.u_core_reset_sync.release_second   asynchronous clear, no scan cell has one
u_clock_reset.u_apb_reset_sync.release_first     asynchronous clear, no scan cell has one
u_clock_reset.u_apb_reset_sync.release_second    asynchronous clear, no scan cell has one
================================================ ==========================================

From release 1.4 the spare flops of both levels (``spare_*_flop_*``, 6 in
each tile and 36 at the top) are scan exclusions too. They are put in after
the chains are stitched and hold their clock and scan pins tied low
(section 12.3).

5.4.3 Synchronizer first stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No scan chain may end on a synchronizer's first stage, because such a flop
can go metastable in functional operation and must not drive a scan
output. The first stages are listed below.

========================================================
Flop
========================================================
u_config.u_apb.u_core_running_sync.first_stage
u_config.u_apb.u_config_acknowledge_sync.first_stage
u_config.u_apb.u_count_acknowledge_sync.first_stage
u_config.u_core.u_config_request_sync.first_stage
u_config.u_core.u_count_request_sync.first_stage
========================================================

5.5 Verification
----------------

The unit testbench of the block (tests/unit/config, run by
``make unit-config``) covers the register map, configuration writes and
their landing, counter reads, clears and wrap, both resets at their minimum
length at every phase of a transfer, alone and together, accesses in the
first cycle after each reset ends, and cases DR-6 and DR-7 of the design
review. It runs at the specified clocks and at eight other clock
pairs, from a core clock twice as fast as specified to one 2.5 times slower
than `pclk`, and checks the wait bounds of section 5.2.4 at each. These
runs start from unknown state in the simulator's four-state mode, and three
more at the specified clocks start the block from random two-state values.
No run models metastability, so the late resolutions allowed for in
sections 5.2.4 and 5.3.5 are derived, not simulated.

The four-state reset simulation (tests/xprop, run by ``make xprop``) starts
`idu_top` from unknown state with both clocks running, holds both resets
for their minimum length, and fails if `fetch_ready`, `rename_valid`,
`rename_slot_valid`, `apb_pready`, `apb_pslverr` or `scan_out` is unknown
on any clock edge after the resets end, or `apb_prdata` is unknown at the
end of a read. It also sends one bundle once `fetch_ready` is high and
fails if no rename output follows.
