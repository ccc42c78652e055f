.. ============================================================================
.. ordering.rst
.. Interface section 4, ordering and collisions
.. ============================================================================

4 Ordering and collisions
=========================

The APB slave takes one transfer at a time in bus order, and each transfer
ends before the next one starts. Requests can still meet on one register
or resource because the core copies and the counters are updated on `clk`
while the APB registers are updated on `pclk`, and because either reset
can arrive at any time. This section gives the outcome of every such
meeting, or says that the order is free. Times and bounds are those of
Specification, section 5, with Tc the `clk` period and Tp the `pclk`
period. A reset is taken to last at least its minimum length
(Specification, section 5.3.4).

4.1 Normal operation
--------------------

4.1.1 Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below concern FUSE_EN and CRACK_MODE with both domains out of
reset.

================================================== ================================================================
Case                                               Outcome
================================================== ================================================================
Read after a write of the same register            returns the written value, whether or not it has reached the core
Write while a configuration transfer is pending    completes with no wait state; the copies end with the last
                                                   written value, and values written in between may never reach
                                                   the core
Writes to FUSE_EN and CRACK_MODE back to back      both copies end with the written values; the two may land in
                                                   one transfer or in two, so a row may see the new FUSE_EN with
                                                   the old CRACK_MODE; the order is free unless software waits
                                                   for STATUS.PENDING to read 0 between the writes
Write and the rows in flight                       each row takes the copies at its capture edge and keeps them in
                                                   every slot; rows already captured are not changed
First row that uses a write, channel idle          the channel is idle when STATUS has read 0 since the last
                                                   configuration write and the end of the last reset, or when the
                                                   last write came after the end of the last reset, found the
                                                   channel idle and completed at least 6Tp earlier; the copies are
                                                   then loaded at the third `clk` edge after the completing edge of
                                                   the write; rows captured at the first three edges use the old
                                                   value, `fetch_ready` is low in the cycle after the copies are
                                                   loaded, so no row is captured at the fourth, and every row from
                                                   the fifth edge on (4Tc to 5Tc after the completing edge) uses
                                                   the new value; a late synchronizer adds one Tc
First row that uses a write behind a transfer in   the copies are loaded within 5Tp + 3Tc of the completing edge,
flight                                             and every row captured from the second `clk` edge after that
                                                   uses the new value
STATUS read after a write                          PENDING reads 1 from the next transfer on, until the copies
                                                   hold the register values
Write of the value already held                    starts a transfer like any other write, and `fetch_ready` is
                                                   low in the cycle after it loads the copies, even with the values
                                                   they held
Write of bits above the field                      ignored; they read 0
Write to ID or STATUS                              no wait state, no error, read data 0; no register changes and
                                                   no transfer starts
Access to an unmapped or unaligned offset          no wait state, `apb_pslverr` high, read data 0; nothing changes,
                                                   even at an offset inside a counter (0x011)
================================================== ================================================================

4.1.2 Counters
~~~~~~~~~~~~~~

Only one counter transfer is in flight at a time, so the reads and clears
of both counters reach the core in bus order and no two of them act in the
same `clk` cycle. The cases below concern FUSED_PAIRS and CRACKED with both
domains out of reset.

================================================== ================================================================
Case                                               Outcome
================================================== ================================================================
Read while the counter increments                  returns the count at the start of the `clk` cycle in which the
                                                   read acts, which holds the events of every cycle up to two
                                                   before it; later events are counted after it. At the ports the
                                                   value is the count of a whole number of rows since the last
                                                   clear, with every row whose micro-ops left rename before the
                                                   setup phase and no row captured after the completing edge
Clear in a cycle that increments the counter       both act: the counter is loaded with the increment registered
                                                   in that cycle, so the events of the clear's own cycle are
                                                   counted after the clear and none is lost or counted twice. At
                                                   the ports each row is counted wholly before or wholly after
                                                   the clear, the boundary lying after every row whose micro-ops
                                                   left rename before the setup phase and before every row
                                                   captured after the completing edge
Read or clear in the wait states of a counter      cannot occur, because the bus holds one transfer at a time;
transfer                                           `apb_prdata` is 0 in every wait state
Read in the cycle that a clear lands               cannot occur; a read after a clear in bus order returns the
                                                   events counted since the clear acted
Clear of one counter and events of the other       the other counter is not affected
Count past 0xFFFFFFFF                              in release 1.2 wraps to the remainder modulo 2\ :sup:`32`. In
                                                   release 1.3 stays at 0xFFFFFFFF until a clear or a core reset.
                                                   No status is kept in either
Clear at saturation, or in the cycle in which the  in release 1.3 the clear acts as in any cycle that increments
count would pass 0xFFFFFFFF                        the counter, and loads the increment registered in that cycle
Read returns                                       the count captured into the holding register, which stays
                                                   unchanged until the next read acts
================================================== ================================================================

4.2 Core reset
--------------

The cases below concern `rst_n` alone, with the APB domain out of reset.
"Seen" means seen through the APB side's synchronizer, which lags the core
by up to 2Tc + 2Tp.

================================================== ================================================================
Case                                               Outcome
================================================== ================================================================
Counter access while the core is seen in reset     ends with no wait state, `apb_pslverr` high, read data 0; a
                                                   clear has no effect
Counter access in flight when the core reset       if the acknowledge is seen first, ends normally, a read
starts                                             returning the value captured before the reset and a clear
                                                   having acted; otherwise ends with `apb_pslverr` high and read
                                                   data 0 once the reset is seen; either way within the bound of
                                                   Specification, section 5.2.4
Counter access that starts just before the core    the same as a transfer in flight; the request is dropped
reset is seen                                      before the core leaves reset, so it never acts after the reset
Counter access in the first cycle after `rst_n`    ends with no wait state and an error until the core is seen
rises                                              running, at most 3Tc + 3Tp after `rst_n` rises; from then on
                                                   ends normally and reads the events counted since the reset
Register access during the core reset              ID, FUSE_EN, CRACK_MODE and STATUS answer with no wait state;
                                                   STATUS reads 0x1 once the reset is seen
Configuration write during the core reset          completes with no wait state and updates the register; the
                                                   copies receive it with the reload, and the first row captured
                                                   after the reset uses it
Configuration transfer in flight at reset entry    abandoned once the reset is seen; the copies take the reset
                                                   values and are reloaded from the registers after the reset
Write that meets the reload after the reset        the reload carries the register values at the moment it is
                                                   launched and sets `config_loaded`; a write completed after
                                                   that launch follows in a second transfer and may land after
                                                   `fetch_ready` rises
Read of FUSE_EN, CRACK_MODE or ID                  not affected by the core reset
STATUS read                                        CORE_RESET follows the core reset with the lag above; PENDING
                                                   reads 0 while CORE_RESET reads 1 and then 1 until the reload
                                                   has landed
Fetch bundle offered during or after the reset     not taken until `fetch_ready` rises, one `clk` cycle or more
                                                   after `config_loaded` (Specification, section 5.3.5); the
                                                   first bundle taken is decoded with the programmed copies
Counter increments in the reset                    ignored; the counters hold 0
================================================== ================================================================

4.3 APB reset
-------------

The cases below concern `presetn` alone, with the core domain out of
reset. The APB master is expected to share `presetn` and abandon its own
transfer.

================================================== ================================================================
Case                                               Outcome
================================================== ================================================================
Transfer in progress at reset entry                abandoned with no response; a write may or may not have updated
                                                   its register before the reset, which then takes its reset value
Transfer started while the reset is active         no response while the reset is active; if `apb_psel` is still
                                                   high after it ends, the transfer is answered as if its setup
                                                   phase ended on the first `pclk` edge after `presetn` rises,
                                                   with `apb_pready` high at the fifth edge; a write then takes
                                                   effect after the reset
Counter clear in progress at reset entry           may or may not act in the core; the counters are otherwise not
                                                   affected
Configuration transfer in progress at reset entry  may or may not load the copies; the core acknowledge falls
                                                   after the request, and the copies are then reloaded with the
                                                   reset values
Transfer whose setup phase ends on the first,      answered normally after 3, 2 or 1 more wait states than usual
second or third `pclk` edge after `presetn` rises  (Interface, section 3.1); a STATUS read then returns 0x2
                                                   (PENDING) until the reload of the reset values has landed
Decode during and after the APB reset              not interrupted; `config_loaded` stays high, the copies are
                                                   reloaded with 0xF and 0x3 at a row boundary within 4Tp + 3Tc of
                                                   `presetn` rising (Specification, section 5.3.5), and
                                                   `fetch_ready` is low only in the cycle after the reload lands
Counters                                           keep counting; a read after the reset returns every event since
                                                   the last clear
================================================== ================================================================

4.4 Both resets
---------------

The cases below concern `rst_n` and `presetn` together, in any order and
overlap.

================================================== ================================================================
Case                                               Outcome
================================================== ================================================================
Both resets overlap                                every register takes its reset value, the counters are 0, and
                                                   the copies are reloaded with 0xF and 0x3 after both have ended
Release order                                      free; `config_loaded` is set within the bounds of Specification,
                                                   section 5.3.5, which count from both pins
Access in the first cycle after both end           as for an APB reset alone, and a counter access ends with an
                                                   error until the core is seen running
================================================== ================================================================
