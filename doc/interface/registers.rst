.. ============================================================================
.. registers.rst
.. Interface section 3, APB registers
.. ============================================================================

3 APB registers
===============

The decoder is configured through an APB3 slave with a 32-bit data bus and
a 12-bit byte address on `pclk`. It holds the fusion enables, the crack
mode, a status register and two event counters. The configuration registers
are copied into the core domain, where the tiles sample them once per row
(Specification, section 4.4). The counters live in the core domain and are
read through a holding register.

3.1 Transfers
-------------

The slave samples `apb_psel`, `apb_pwrite`, `apb_paddr` and `apb_pwdata`
at the end of the setup phase and drives `apb_prdata`, `apb_pready` and
`apb_pslverr` from flops. `apb_pready` is high only in the last cycle of
the access phase, and `apb_prdata` is 0 outside that cycle and in every
write or error response. A transfer starts when `apb_psel` is high and the
slave is idle, so `apb_penable` is not decoded.

The number of wait states (access phase cycles with `apb_pready` low) is
given below for each kind of transfer. The bounds for counter accesses are
derived in Specification, section 5.2.4.

================================================ ==================== =============================
Transfer                                         Wait states          Note
================================================ ==================== =============================
ID, FUSE_EN, CRACK_MODE, STATUS, unmapped offset 0
FUSED_PAIRS or CRACKED, core running             3 or 4, at most 6    4 right after a counter access
FUSED_PAIRS or CRACKED, core in reset            0 to 6               error response
================================================ ==================== =============================

The APB reset ends on the second rising edge of `pclk` after `presetn`
rises, and the slave takes its first transfer on the fourth. A transfer
whose setup phase ends on the first, second or third edge after `presetn`
rises therefore gets 3, 2 or 1 wait states more than the table gives. If
`presetn` rises within the setup time of the first edge, each of these
edges may come one later.

The slave answers with `apb_pslverr` high at any offset that is not in
the map below, including offsets that are not multiples of four, and for a
counter access while the core domain is in reset. Such a transfer has no
other effect. While the APB reset is active `apb_pready` is low and no
transfer is taken.

3.2 Register map
----------------

The registers are listed below. Offsets are byte addresses on
`apb_paddr[11:0]`, and every bit not listed in section 3.3 reads 0 and
ignores writes.

======= ============ ================== ============ ==============================================
Offset  Register     Access             Reset value  Content
======= ============ ================== ============ ==============================================
0x000   ID           RO                 0x49445501   design identification
0x004   FUSE_EN      RW                 0x0000000F   fusion enable of each pattern
0x008   CRACK_MODE   RW                 0x00000003   crack enable of each instruction form
0x00C   STATUS       RO                 0x00000001   core reset and transfer status
0x010   FUSED_PAIRS  RO, write clears   0x00000000   fused pairs written into the queues
0x014   CRACKED      RO, write clears   0x00000000   cracked instructions written into the queues
======= ============ ================== ============ ==============================================

A write to ID or STATUS is ignored and answered without error. A write of
any value to FUSED_PAIRS or CRACKED clears that counter.

3.3 Fields
----------

3.3.1 ID
~~~~~~~~

ID holds a fixed value that identifies the design and its register map.

====== ======= ============ ==========================================
Bits   Field   Value        Meaning
====== ======= ============ ==========================================
31:8   NAME    0x494455     the characters "IDU"
7:0    REV     0x01         register map revision
====== ======= ============ ==========================================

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

STATUS shows whether the core domain is in reset and whether the core
copies still differ from the registers. Both bits are taken through
synchronizers, so they lag the core by up to three `pclk` cycles. The reset
value is the value read while the core domain is in reset.

====== ============ ====== ==============================================================
Bit    Field        Reset  Meaning when set
====== ============ ====== ==============================================================
0      CORE_RESET   1      the core domain is in reset, and counter accesses end in error
1      PENDING      0      a write or a reload has not yet reached the core copies
====== ============ ====== ==============================================================

PENDING reads 0 while CORE_RESET reads 1, even though a reload will follow
the core reset. Software that needs a write to be in effect waits until
STATUS reads 0.

3.3.5 FUSED_PAIRS and CRACKED
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counter is 32 bits wide, counts modulo 2\ :sup:`32` and is cleared by
the core reset. FUSED_PAIRS adds the number of fused pairs and CRACKED the
number of cracked instructions written into the queues in each `clk`
cycle, as the control logic reports them. The events of one cycle are
added two cycles later, because the increment is registered first. A read
returns the count at the start of the `clk` cycle in which the core
executes it.

====== ========== ====== ==============================================================
Bits   Field      Reset  Meaning
====== ========== ====== ==============================================================
31:0   COUNT      0      events counted since the last clear or core reset
====== ========== ====== ==============================================================
