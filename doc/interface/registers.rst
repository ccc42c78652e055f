.. ============================================================================
.. registers.rst
.. Interface section 3, APB registers
.. ============================================================================

3 APB registers
===============

The decoder is configured through an APB3 slave with a 32-bit data bus and
a 12-bit byte address on `pclk`. It holds the fusion enables, the crack
mode, a status register and two event counters. The configuration registers
are copied into the core domain, and each row takes the core copies when
its bundle is captured and keeps them through decode. The counters live in
the core domain and are read through a holding register.

3.1 Transfers
-------------

The slave samples `apb_psel`, `apb_pwrite`, `apb_paddr` and `apb_pwdata`
at the end of the setup phase and drives `apb_prdata`, `apb_pready` and
`apb_pslverr` from flops. `apb_pready` is high only in the last cycle of
the access phase, and `apb_prdata` is 0 outside that cycle, but for the
first `pclk` edge of an APB reset (below), and in every write or error
response. A transfer starts when `apb_psel` is high and the
slave is idle, so `apb_penable` is not decoded.

The number of wait states (access phase cycles with `apb_pready` low) is
given below for each kind of transfer. The bounds for counter accesses are
derived in Specification, section 5.2.4.

================================================ ==================== =============================
Transfer                                         Wait states          Note
================================================ ==================== =============================
ID, FUSE_EN, CRACK_MODE, STATUS, unmapped offset 0
FUSED_PAIRS or CRACKED, core running             3 or 4, at most 6    4 right after a counter access\ :sup:`1`
FUSED_PAIRS or CRACKED, core in reset            0 to 6               error response
================================================ ==================== =============================

:sup:`1` At the rated clocks, its setup phase ends on the first `pclk`
edge after the previous counter access completes; at other periods, within
ceil(3Tc/Tp) `pclk` periods of it, with Tc and Tp the `clk` and `pclk`
periods (Specification, section 5.2.4).

The APB reset ends on the second rising edge of `pclk` after `presetn`
rises, and the slave takes its first transfer on the fourth. A transfer
whose setup phase ends on the first, second or third edge after `presetn`
rises therefore gets 3, 2 or 1 wait states more than the table gives. If
`presetn` rises within the setup time of the first edge, each of these
edges may come one later.

The slave answers with `apb_pslverr` high at any offset that is not in
the map below, including offsets that are not multiples of four, and for a
counter access while the core domain is in reset. Such a transfer takes no
wait state, returns read data 0 and has no other effect. `apb_pready` is
low from the fall of `presetn`, and no transfer is taken while the APB
reset is active. `apb_prdata` and `apb_pslverr` are low from the first
`pclk` edge after the fall, and at that edge may still hold the response of
a transfer that the reset cut off.

With `test_mode` high the slave runs on `clk` (Specification, section
5.4.1), and a register or unmapped transfer then takes no wait state
counted in `clk` cycles. The outcomes of section 4 hold with `test_mode`
high, and counter and configuration transfer times are not specified.

3.2 Register map
----------------

The registers are listed below. Offsets are byte addresses on
`apb_paddr[11:0]`, and every bit not named in the fields column reads 0
and ignores writes.

======= ============ ================ ================= =============================================
Offset  Register     Access           Reset             Fields
======= ============ ================ ================= =============================================
0x000   ID           RO               0x49445501 in     31:8 NAME, 7:0 REV
                                      release 1.2,
                                      0x49445502 in
                                      releases 1.3 and
                                      1.4, 0x49445503
                                      in release 1.5
0x004   FUSE_EN      RW               0x0000000F        0 CMP_BCOND, 1 TST_BCOND, 2 ADRP_ADD,
                                                        3 ADRP_LDR
0x008   CRACK_MODE   RW               0x00000003        0 PAIR, 1 WRITEBACK
0x00C   STATUS       RO               0x00000001        0 CORE_RESET, 1 PENDING
0x010   FUSED_PAIRS  RO, write clears 0x00000000        31:0 COUNT, fused pairs written into the
                                                        queues
0x014   CRACKED      RO, write clears 0x00000000        31:0 COUNT, cracked instructions written
                                                        into the queues
======= ============ ================ ================= =============================================

A write to ID or STATUS completes with no wait state and no error and
changes nothing. A write of any value to FUSED_PAIRS or CRACKED clears that
counter. The reset value of STATUS is the value read while the core domain
is in reset. The counters are reset by the core reset, the other registers
by the APB reset.

3.3 Fields
----------

3.3.1 ID
~~~~~~~~

ID holds a fixed value that identifies the design and its register map.
It reads 0x49445503 in release 1.5. REV is 0x01 in release 1.2, 0x02 in
releases 1.3 and 1.4, whose counters saturate (section 3.3.5), and 0x03
in release 1.5, the metal revision of release 1.4 whose prefetch hint
carries a marker (section 2.10). The map is otherwise the same in all of
them.

====== ======= ================ ==========================================
Bits   Field   Value            Meaning
====== ======= ================ ==========================================
31:8   NAME    0x494455         the characters "IDU"
7:0    REV     0x01, 0x02 or    register map revision, by release
               0x03
====== ======= ================ ==========================================

3.3.2 FUSE_EN
~~~~~~~~~~~~~

Each bit enables the fusion of one pattern (Specification, section 4.2).
The core copy follows a write through the configuration transfer, and each
row uses the copy that it sampled.

====== ========== ====== ===================================================
Bit    Field      Reset  Pattern fused when set
====== ========== ====== ===================================================
0      CMP_BCOND  1      CMP or CMN followed by B.cond
1      TST_BCOND  1      TST followed by B.cond
2      ADRP_ADD   1      ADRP Xd followed by ADD Xd, Xd, #imm
3      ADRP_LDR   1      ADRP Xd followed by LDR Xd, [Xd, #imm]
====== ========== ====== ===================================================

3.3.3 CRACK_MODE
~~~~~~~~~~~~~~~~

Each bit enables the cracking of one instruction form (Specification,
section 4.3). A writeback pair form with both bits set gives three
micro-ops.

====== ============ ====== ==============================================================
Bit    Field        Reset  Form cracked when set
====== ============ ====== ==============================================================
0      PAIR         1      load and store pair forms, into two accesses
1      WRITEBACK    1      writeback forms, into the access and a base update
====== ============ ====== ==============================================================

3.3.4 STATUS
~~~~~~~~~~~~

STATUS shows whether the core domain is in reset and whether a
configuration transfer is still open. Both bits are taken through
synchronizers, so they lag the core by up to three `pclk` cycles.

====== ============ ====== ==============================================================
Bit    Field        Reset  Meaning when set
====== ============ ====== ==============================================================
0      CORE_RESET   1      the core domain is in reset, and counter accesses end in error
1      PENDING      0      a write or a reload has not yet reached the core copies
====== ============ ====== ==============================================================

PENDING reads 1 in every transfer after a write to FUSE_EN or CRACK_MODE
until the APB side has seen the core acknowledge of the transfer that
carries the last written values. The copies change up to 3Tp before
PENDING falls. PENDING reads 0 while CORE_RESET reads 1, even though a
reload will follow the core reset. Software that needs a write to be in
effect waits until STATUS reads 0, after which every row captured uses the
written values.

3.3.5 FUSED_PAIRS and CRACKED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counter is 32 bits wide and is cleared by the core reset. FUSED_PAIRS
adds the number of fused pairs and CRACKED the number of cracked
instructions written into the queues in each `clk` cycle, as the control
logic reports them. The events of one cycle are added two cycles later,
because the increment is registered first. A read returns the count at the
start of the `clk` cycle in which the core executes it.

In release 1.2 a counter counts modulo 2\ :sup:`32`. In release 1.3 it
saturates. An addition that would pass 0xFFFFFFFF leaves it at 0xFFFFFFFF,
and it stays there until a clear or a core reset. A read of 0xFFFFFFFF in
release 1.3 therefore means at least 2\ :sup:`32` - 1 events since the last
clear. In both releases a clear loads the counter with the increment of
its own cycle, so the events of that cycle are counted after the clear, and
a clear at saturation restarts the count from that increment.

====== ========== ====== ==============================================================
Bits   Field      Reset  Meaning
====== ========== ====== ==============================================================
31:0   COUNT      0      events counted since the last clear or core reset, held at
                          0xFFFFFFFF in release 1.3
====== ========== ====== ==============================================================
