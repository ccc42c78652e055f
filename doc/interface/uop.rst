.. ============================================================================
.. uop.rst
.. Interface section 2, the 112-bit micro-op
.. ============================================================================

2 Micro-op format
=================

Every rename slot carries one 112-bit micro-op. A micro-op is either the
whole of one instruction, one part of a cracked instruction, or one fused
pair of instructions. Its fields are fixed in position for every class, so
that a field is read without first decoding the class. Instruction fields
are named as in the Arm Architecture Reference Manual for A-profile
architecture, chapter C4 (A64 instruction set encoding), and `instr[h:l]`
denotes bits h to l of the 32-bit instruction.

2.1 Fields
----------

The fields of a micro-op are listed below.

========= ======= ======================================================
Bits      Field   Content
========= ======= ======================================================
111:48    imm     64-bit immediate, absolute target or address, or
                  instruction fields (section 2.4)
47:44     class   execution class (section 2.2)
43:38     opcode  operation within the class (section 2.3)
37:32     rd      register specifier, destination (section 2.5)
31:26     rn      register specifier, first source or base
25:20     rm      register specifier, second source or offset register
19:14     ra      register specifier, third source or second destination
13:10     cond    condition code, 0 where the operation has none
9:7       size    operand, access or element size as log2 of its bytes
6         W       writeback flag: rn is also written
5         P       pair flag: an uncracked pair form (Specification,
                  section 4.3.1) that transfers rd and ra; clear for
                  the exclusive pairs (LDXP, LDAXP, STXP, STLXP)
4         S       flag-setting: the micro-op writes NZCV
3:2       index   position of the micro-op within its instruction (0 to 2)
1:0       count   number of micro-ops of its instruction (1 to 3)
========= ======= ======================================================

The size field holds 0 to 4 for 1, 2, 4, 8 and 16 bytes. For integer
operations it is 2 for a 32-bit (W) operation and 3 for a 64-bit (X)
operation, and for loads and stores it is the size of each register
transferred. A plain or fused micro-op has index 0 and count 1.

2.2 Classes
-----------

The class selects the execution unit. The codes are listed below. Codes 10
to 14 are not used.

====== ========= ===========================================================
Code   Class     Instructions
====== ========= ===========================================================
0x0    ALU       integer arithmetic, logical, move, bitfield, shift,
                 conditional, ADR and ADRP, base updates of cracked forms
0x1    MULDIV    integer multiply and divide
0x2    BRANCH    branches, and fused compare-and-branch pairs
0x3    LOAD      general-register loads and prefetches (in release 1.3 only
                 prefetches of types 00, 01 and 10)
0x4    STORE     general-register stores
0x5    SYSTEM    hints, barriers, system register and exception instructions,
                 and in release 1.3 prefetches of type 11 (section 2.10)
0x6    FP        scalar floating point and conversions
0x7    SIMD      Advanced SIMD data processing
0x8    FPLOAD    SIMD and floating-point register loads
0x9    FPSTORE   SIMD and floating-point register stores
0xF    UNDEF     unallocated encoding
====== ========= ===========================================================

2.3 Opcodes
-----------

2.3.1 ALU and MULDIV
~~~~~~~~~~~~~~~~~~~~

The opcodes of class ALU are listed below. The flag-setting forms (ADDS,
SUBS, ANDS, BICS, ADCS, SBCS) share the opcode of their base form and set S.
The column SP names the fields in which register number 31 is the stack
pointer (section 2.5).

======= =========== ======================================== ===============
Code    Name        Instructions                             SP
======= =========== ======================================== ===============
0x00    ADD_IMM     ADD, ADDS (immediate)                    rn, rd if S=0
0x01    SUB_IMM     SUB, SUBS (immediate)                    rn, rd if S=0
0x02    ADD_SHIFT   ADD, ADDS (shifted register)             --
0x03    SUB_SHIFT   SUB, SUBS (shifted register)             --
0x04    ADD_EXT     ADD, ADDS (extended register)            rn, rd if S=0
0x05    SUB_EXT     SUB, SUBS (extended register)            rn, rd if S=0
0x06    ADC         ADC, ADCS                                --
0x07    SBC         SBC, SBCS                                --
0x08    AND_IMM     AND, ANDS (immediate)                    rd if S=0
0x09    ORR_IMM     ORR (immediate)                          rd
0x0A    EOR_IMM     EOR (immediate)                          rd
0x10    AND_SHIFT   AND, ANDS (shifted register)             --
0x11    BIC_SHIFT   BIC, BICS                                --
0x12    ORR_SHIFT   ORR (shifted register)                   --
0x13    ORN_SHIFT   ORN                                      --
0x14    EOR_SHIFT   EOR (shifted register)                   --
0x15    EON_SHIFT   EON                                      --
0x18    CCMN_REG    CCMN (register)                          --
0x19    CCMP_REG    CCMP (register)                          --
0x1A    CCMN_IMM    CCMN (immediate)                         --
0x1B    CCMP_IMM    CCMP (immediate)                         --
0x1C    CSEL        CSEL                                     --
0x1D    CSINC       CSINC                                    --
0x1E    CSINV       CSINV                                    --
0x1F    CSNEG       CSNEG                                    --
0x20    LSLV        LSLV                                     --
0x21    LSRV        LSRV                                     --
0x22    ASRV        ASRV                                     --
0x23    RORV        RORV                                     --
0x24    RBIT        RBIT                                     --
0x25    REV16       REV16                                    --
0x26    REV32       REV32 (64-bit only)                      --
0x27    REV         REV (32-bit and 64-bit, all bytes)       --
0x28    CLZ         CLZ                                      --
0x29    CLS         CLS                                      --
0x2C    SBFM        SBFM                                     --
0x2D    BFM         BFM                                      --
0x2E    UBFM        UBFM                                     --
0x2F    EXTR        EXTR                                     --
0x30    MOVW        MOVZ, MOVN (value already formed)        --
0x31    MOVK        MOVK                                     --
0x32    ADR         ADR, ADRP (address already formed)       --
0x33    ADRADD      fused ADRP and ADD                       --
======= =========== ======================================== ===============

The opcodes of class MULDIV are listed below.

======= =========== =========================================
Code    Name        Instructions
======= =========== =========================================
0x00    MADD        MADD
0x01    MSUB        MSUB
0x02    SMADDL      SMADDL
0x03    SMSUBL      SMSUBL
0x04    UMADDL      UMADDL
0x05    UMSUBL      UMSUBL
0x06    SMULH       SMULH
0x07    UMULH       UMULH
0x08    UDIV        UDIV
0x09    SDIV        SDIV
======= =========== =========================================

2.3.2 BRANCH
~~~~~~~~~~~~

The opcodes of class BRANCH are listed below. Codes 0x10 to 0x17 are the
fused compare-and-branch forms (section 2.6). In CMPB_IMM and CMPB_EXT (and
their CMN forms) register number 31 in rn is the stack pointer.

======= =========== ================================================
Code    Name        Instructions
======= =========== ================================================
0x00    B           B
0x01    BL          BL
0x02    BCOND       B.cond
0x03    CBZ         CBZ
0x04    CBNZ        CBNZ
0x05    TBZ         TBZ
0x06    TBNZ        TBNZ
0x07    BR          BR
0x08    BLR         BLR
0x09    RET         RET
0x0A    ERET        ERET
0x0B    DRPS        DRPS
0x10    CMPB_IMM    SUBS (immediate) to ZR, then B.cond
0x11    CMNB_IMM    ADDS (immediate) to ZR, then B.cond
0x12    CMPB_SHIFT  SUBS (shifted register) to ZR, then B.cond
0x13    CMNB_SHIFT  ADDS (shifted register) to ZR, then B.cond
0x14    CMPB_EXT    SUBS (extended register) to ZR, then B.cond
0x15    CMNB_EXT    ADDS (extended register) to ZR, then B.cond
0x16    TSTB_IMM    ANDS (immediate) to ZR, then B.cond
0x17    TSTB_SHIFT  ANDS (shifted register) to ZR, then B.cond
======= =========== ================================================

2.3.3 LOAD, STORE, FPLOAD and FPSTORE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory opcode is made of an addressing mode in bits 5:4 and a kind in
bits 3:0. In every memory class register number 31 in rn is the stack
pointer. The addressing modes are listed below.

====== ============= ==========================================================
Mode   Name          Address
====== ============= ==========================================================
0      base+imm      rn + imm[31:0] (signed)
1      base+reg      rn + rm, extended and shifted as imm[3:0] says
2      absolute      imm, formed from the PC; rn is not used
3      structure     rn; Advanced SIMD structure forms, FPLOAD and FPSTORE only
====== ============= ==========================================================

The kinds of class LOAD are listed below. Sign-extending loads extend to 64
bits (SX) or 32 bits (SW).

====== =========== ===============================================================
Kind   Name        Instructions
====== =========== ===============================================================
0      LD          LDR, LDRB, LDRH, LDUR forms, LDR (literal), LDP, LDNP
1      LDSX        LDRSB, LDRSH, LDRSW to X, LDURS forms to X, LDRSW (literal),
                   LDPSW
2      LDSW        LDRSB, LDRSH to W, LDURS forms to W
3      LDT         LDTR, LDTRB, LDTRH
4      LDTSX       LDTRSB, LDTRSH to X, LDTRSW
5      LDTSW       LDTRSB, LDTRSH to W
6      PRFM        PRFM, PRFUM, PRFM (literal); rd holds the Rt field (prfop)
                   and names no register. In release 1.3 only types 00, 01
                   and 10 (instr[4:3]), and type 11 gives a HINT (section 2.10)
7      LDXR        LDXR, LDXRB, LDXRH
8      LDAXR       LDAXR, LDAXRB, LDAXRH
9      LDAR        LDAR, LDARB, LDARH
10     LDXP        LDXP
11     LDAXP       LDAXP
12     ADRLDR      fused ADRP and LDR (mode 2 only)
====== =========== ===============================================================

The kinds of class STORE are listed below.

====== =========== ===============================================================
Kind   Name        Instructions
====== =========== ===============================================================
0      ST          STR, STRB, STRH, STUR forms, STP, STNP
1      STT         STTR, STTRB, STTRH
2      STXR        STXR, STXRB, STXRH
3      STLXR       STLXR, STLXRB, STLXRH
4      STLR        STLR, STLRB, STLRH
5      STXP        STXP
6      STLXP       STLXP
====== =========== ===============================================================

Classes FPLOAD and FPSTORE use kind 0 in modes 0 to 2 (LDR, LDUR, LDP, LDNP
and their stores, of B, H, S, D and Q registers). In mode 3, kind 0 is the
multiple-structure forms (LD1 to LD4, ST1 to ST4) and kind 1 the
single-structure forms (one lane, and the replicating loads LD1R to LD4R).

Register offsets (mode 1) occur with the kinds LD, LDSX, LDSW, PRFM and ST,
and absolute addresses (mode 2) with LD, LDSX, PRFM and ADRLDR. Every other
kind uses mode 0, the exclusive and acquire-release kinds with imm 0.

2.3.4 SYSTEM
~~~~~~~~~~~~

The opcodes of class SYSTEM are listed below.

======= =========== ===================================================
Code    Name        Instructions
======= =========== ===================================================
0x00    HINT        NOP, YIELD, WFE, WFI, SEV, SEVL and every other hint, and
                    in release 1.3 a prefetch of type 11 (section 2.10)
0x01    CLREX       CLREX
0x02    DSB         DSB
0x03    DMB         DMB
0x04    ISB         ISB
0x05    MSR_IMM     MSR (immediate): SPSel, DAIFSet, DAIFClr
0x06    SYS         SYS, and its aliases DC, IC, AT, TLBI
0x07    SYSL        SYSL
0x08    MSR         MSR (register)
0x09    MRS         MRS
0x10    SVC         SVC
0x11    HVC         HVC
0x12    SMC         SMC
0x13    BRK         BRK
0x14    HLT         HLT
0x15    DCPS1       DCPS1
0x16    DCPS2       DCPS2
0x17    DCPS3       DCPS3
======= =========== ===================================================

2.3.5 FP and SIMD
~~~~~~~~~~~~~~~~~

Floating-point and Advanced SIMD instructions are decoded to their
execution class, registers and element size. The opcode names the encoding
group, and the whole instruction is passed in imm for the execution unit,
which decodes the operation itself. The groups are listed below with their
encodings (Specification, section 4.1.4).

======= ================ ======= =================
Code    FP group         Code    SIMD group
======= ================ ======= =================
0x00    CVT_FIXED        0x00    THREE_SAME
0x01    CVT_INT          0x01    THREE_DIFF
0x02    DP1              0x02    TWO_MISC
0x03    COMPARE          0x03    ACROSS
0x04    IMM              0x04    COPY
0x05    CCMP             0x05    TABLE
0x06    DP2              0x06    PERMUTE
0x07    CSEL             0x07    EXTRACT
0x08    DP3              0x08    MODIMM
--      --               0x09    SHIFT_IMM
--      --               0x0A    ELEMENT
--      --               0x10    scalar THREE_SAME
--      --               0x11    scalar THREE_DIFF
--      --               0x12    scalar TWO_MISC
--      --               0x13    scalar PAIRWISE
--      --               0x14    scalar COPY
--      --               0x19    scalar SHIFT_IMM
--      --               0x1A    scalar ELEMENT
======= ================ ======= =================

2.4 Immediate field
-------------------

The imm field is filled as listed below for each group. Where the table
gives "aux" the 16-bit value goes to imm[63:48] and imm[47:0] is zero unless
the row says otherwise. All arithmetic on imm is done in 64 bits, modulo
2^64, except branch targets (section 2.7). A field not named is zero.

======================================== ==============================================================
Group                                    imm
======================================== ==============================================================
ADD_IMM, SUB_IMM                         imm12, shifted left by 12 when sh is 1
logical immediate                        the bitmask of DecodeBitMasks(N, imms, immr), 32 bits
                                         zero-extended when sf is 0
shifted register (ALU, also CMPB,        aux = {8'b0, instr[23:22], instr[15:10]} (shift type,
CMNB, TSTB register forms)               amount)
extended register                        aux = {8'b0, instr[23:22], instr[15:10]} (0, option, imm3)
CCMP_REG, CCMN_REG                       aux = {12'b0, nzcv}
CCMP_IMM, CCMN_IMM                       aux = {12'b0, nzcv}, imm[4:0] = imm5
SBFM, BFM, UBFM                          aux = {4'b0, immr, imms}
EXTR                                     aux = {10'b0, imms}
MOVW                                     MOVZ: imm16 shifted left by 16*hw. MOVN: the inverse of
                                         that, with bits 63:32 cleared when sf is 0
MOVK                                     imm[15:0] = imm16, imm[17:16] = hw
ADR                                      PC + SignExtend(immhi:immlo)
ADR for ADRP                             (PC with bits 11:0 cleared) + SignExtend(immhi:immlo) * 4096
ADRADD                                   the ADRP value + the ADD's imm12 (shifted by 12 when sh is 1)
other ALU, MULDIV                        0
B, BL, BCOND, CBZ, CBNZ                  imm[47:0] = target
TBZ, TBNZ                                imm[47:0] = target, aux = {10'b0, b5, b40}
BR, BLR, RET, ERET, DRPS                 0
CMPB_IMM, CMNB_IMM                       imm[47:0] = target, aux = {3'b0, instr[22:10]} (sh, imm12)
TSTB_IMM                                 imm[47:0] = target, aux = {3'b0, instr[22:10]} (N, immr,
                                         imms; the execution unit forms the mask)
fused compare, register forms            imm[47:0] = target, aux as the shifted or extended register
memory mode 0                            imm[31:0] = access offset, imm[63:32] = base increment when W
                                         is set, else 0 (section 2.8)
memory mode 1                            imm[3:0] = {option, S}
memory mode 2, ADRLDR                    the address: PC + SignExtend(imm19) * 4, or for ADRLDR the
                                         ADRP value + imm12 * 8
memory mode 3                            imm[31:0] = the instruction
SYSTEM                                   imm[15:0] = instr[20:5], except the HINT of a prefetch
                                         in release 1.3 (section 2.10)
FP, SIMD                                 imm[31:0] = the instruction
UNDEF                                    imm[31:0] = the instruction
======================================== ==============================================================

The bitmask immediate is the wmask of DecodeBitMasks(N, imms, immr,
immediate = TRUE, M = 32 or 64) of the Arm Architecture Reference Manual
(shared pseudocode, aarch64/instrs/integer/bitmasks). A combination that
the pseudocode makes UNDEFINED gives the UNDEF micro-op.

2.5 Register specifiers
-----------------------

A register specifier is six bits: bit 5 selects the register file (0 for
the general registers, 1 for the SIMD and floating-point registers) and
bits 4:0 give the register number. General register number 31 is the zero
register, except in the fields that the opcode tables mark as the stack
pointer. A field that the instruction does not use holds 0b011111, which
reads as zero and discards a write. W and X registers share a number, and
the size field tells them apart.

The field roles are fixed: rd is written, rn and rm are read, and ra is
read. The exceptions are listed below.

======================================= =============================================================
Case                                    Roles
======================================= =============================================================
LOAD, FPLOAD                            ra is written (second register of a pair); rd is not a
                                        register for PRFM
HINT of a prefetch, release 1.3         no field names a register (section 2.10). From release 1.5
                                        rm holds the marker 0b111111, which is not a read of a SIMD
                                        register
STORE, FPSTORE                          rd and ra are read (the data registers)
STXR, STLXR, STXP, STLXP                rm is written (the status register Ws)
W set                                   rn is also written
S set                                   NZCV is written
SIMD class                              rd is also read when it is a SIMD register, to cover
                                        accumulating and inserting operations
======================================= =============================================================

The fields of the integer, branch and system groups are filled as listed
below. Every register here is in the general file. A dash means an unused
field (0b011111). Rt, Rt2, Rs and Ra are the instruction's own fields.

=================================================== ======= ======= ======= =======
Group                                               rd      rn      rm      ra
=================================================== ======= ======= ======= =======
ADD_IMM, SUB_IMM, logical immediate                 Rd      Rn      --      --
shifted and extended register, ADC, SBC             Rd      Rn      Rm      --
CCMP_REG, CCMN_REG                                  --      Rn      Rm      --
CCMP_IMM, CCMN_IMM                                  --      Rn      --      --
CSEL, CSINC, CSINV, CSNEG, LSLV to RORV, EXTR       Rd      Rn      Rm      --
RBIT, REV16, REV32, REV, CLZ, CLS, SBFM, UBFM       Rd      Rn      --      --
BFM                                                 Rd      Rn      --      Rd
MOVW, ADR, ADRADD                                   Rd      --      --      --
MOVK                                                Rd      --      --      Rd
MADD to UMSUBL                                      Rd      Rn      Rm      Ra
SMULH, UMULH, UDIV, SDIV                            Rd      Rn      Rm      --
B, BCOND, ERET, DRPS                                --      --      --      --
BL                                                  X30     --      --      --
CBZ, CBNZ, TBZ, TBNZ                                --      Rt      --      --
BR, RET                                             --      Rn      --      --
BLR                                                 X30     Rn      --      --
fused compare forms, immediate                      --      Rn      --      --
fused compare forms, register                       --      Rn      Rm      --
MRS, SYSL                                           Rt      --      --      --
MSR, SYS                                            --      Rt      --      --
other SYSTEM                                        --      --      --      --
=================================================== ======= ======= ======= =======

The fields of the memory groups are filled as listed below. Rt and Rt2 are
in the SIMD file for FPLOAD and FPSTORE, and in the general file otherwise.
Rn and Rm are always general registers.

=================================================== ======= ======= ======= =======
Group                                               rd      rn      rm      ra
=================================================== ======= ======= ======= =======
single register, modes 0 and 2                      Rt      Rn      --      --
single register, mode 1                             Rt      Rn      Rm      --
pair (LDP, LDPSW, LDNP, STP, STNP), P set           Rt      Rn      --      Rt2
LDXR, LDAXR, LDAR, STLR                             Rt      Rn      --      --
STXR, STLXR                                         Rt      Rn      Rs      --
LDXP, LDAXP                                         Rt      Rn      --      Rt2
STXP, STLXP                                         Rt      Rn      Rs      Rt2
literal (mode 2)                                    Rt      --      --      --
structure, no offset or immediate post-index        Rt      Rn      --      --
structure, register post-index (Rm not 31)          Rt      Rn      Rm      --
=================================================== ======= ======= ======= =======

A prefetch fills its fields as a single register in release 1.2 for every
type, and from release 1.3 for types 00, 01 and 10. A prefetch of type 11
from release 1.3 fills none of them with a register, and from release 1.5
its rm holds the marker of section 2.10.

For classes FP and SIMD the fields are Rd, Rn, Rm and Ra of the instruction
in the SIMD file, with the exceptions listed below.

=================================================== ====================================================
Group                                               Fields
=================================================== ====================================================
CVT_INT, CVT_FIXED with opcode (instr[18:16]) 010,  rn in the general file
011, or CVT_INT with opcode 111
other CVT_INT and CVT_FIXED                         rd in the general file
vector COPY with op 0 and imm4 0001 or 0011         rn in the general file
(DUP, INS from a general register)
vector COPY with op 0 and imm4 0101 or 0111         rd in the general file
(SMOV, UMOV)
scalar COPY, every op and imm4                      rd and rn in the SIMD file
COMPARE                                             rd unused
CCMP                                                rd unused (instr[3:0] holds nzcv)
IMM, MODIMM                                         rn unused
COMPARE with instr[3] = 0 (compare with a           rm = instr[20:16]
register)
DP2, CCMP, CSEL, DP3, THREE_SAME, THREE_DIFF,       rm = instr[20:16]
TABLE, PERMUTE, EXTRACT, ELEMENT (and scalar)
every other group, and COMPARE with instr[3] = 1    rm unused
DP3                                                 ra = instr[14:10]
every other group                                   ra unused
=================================================== ====================================================

2.6 Fused micro-ops
-------------------

A fused pair becomes one micro-op in the first instruction's slot, with
index 0 and count 1, and the second slot writes nothing. The micro-op writes
every result of the pair. Its fields are listed below. The target is that
of the B.cond (section 2.7), and the ADRP value is formed with the ADRP's
own PC.

============ ================= ========== ================================== ==================
Pattern      Class, opcode     Registers  imm                                Other fields
============ ================= ========== ================================== ==================
CMP, B.cond  BRANCH, CMPB      rn, rm of  target and aux (section 2.4)       cond of B.cond,
CMN, B.cond  BRANCH, CMNB      the        target and aux                     size 2 + sf,
TST, B.cond  BRANCH, TSTB      compare    target and aux                     S set
ADRP, ADD    ALU, ADRADD       rd = Xd    ADRP value + ADD immediate         size 3
ADRP, LDR    LOAD, 0x2C        rd = Xd    ADRP value + imm12 * 8             size 3
============ ================= ========== ================================== ==================

2.7 PC convention
-----------------

The micro-op carries no PC. The PC of slot n is `fetch_pc` + 4n, modulo
2^48, and every PC-relative value is formed at decode with the PC of the
instruction that holds the offset. PC-relative values that are written to
a register or used as a data address (ADR, ADRP, ADRADD, literal loads and
ADRLDR) are 64-bit sums of the PC, zero-extended, and the sign-extended
offset. Branch targets are 48-bit sums, modulo 2^48, in imm[47:0]. A fused
micro-op stands in the first instruction's slot, so its PC is the first
instruction's, and its branch target is formed from the B.cond's PC (the
first PC + 4).

2.8 Cracked micro-ops
---------------------

A cracked instruction becomes two or three micro-ops with the same count
and indices 0, 1 and 2 in program order. The rules that choose the
sequence are in Specification, section 4.3. Each micro-op is one of the
three kinds listed below. The offsets A (first access) and I (base
increment) and the register size in bytes (B) are defined there.

=============== ============================================================================
Micro-op        Fields
=============== ============================================================================
access of Rt    the instruction's class, mode 0 with the single-register kind (LD for LDP,
                LDSX for LDPSW, ST for STP), rd = Rt, rn = Rn, rm and ra unused,
                imm = {32'b0, A}, P clear, W clear, size of one register
access of Rt2   as the access of Rt, with rd = Rt2 and imm = {32'b0, A + B}
pair access     the uncracked pair micro-op with W clear and imm = {32'b0, A}
base update     ALU, ADD_IMM, rd = rn = Rn, rm and ra unused, imm = SignExtend(I) to 64
                bits, size 3, cond 0, flags clear
=============== ============================================================================

Under CRACK_MODE 0x1 the last access of a writeback pair keeps the
writeback: W is set and imm = {I, offset of that access}.

2.9 UNDEF micro-op
------------------

An unallocated encoding gives one micro-op with class 0xF, opcode 0, every
register field 0b011111, cond 0, size 0, flags clear, index 0, count 1 and
imm = {32'b0, instruction}. It is never fused or cracked.

2.10 Prefetch hint micro-op
---------------------------

From release 1.3 a prefetch whose type field instr[4:3] is 11
(Specification, section 4.1.4) gives one micro-op with the fields listed
below. Release 1.2 gives a LOAD micro-op of kind PRFM for it (section
2.3.3). The micro-op is never fused or cracked and requests no memory
access.

================ ==================================================
Field            Value
================ ==================================================
class            0x5, SYSTEM
opcode           0x00, HINT
rd, rn, ra       0b011111 each
rm               0b111111, the prefetch marker
cond             0
size             0
W, P, S          clear
index, count     0 and 1
imm              by form, as listed below
================ ==================================================

In releases 1.3 and 1.4 rm holds 0b011111, as rd, rn and ra do, so only
the imm tells the micro-op from a HINT instruction there, and not for
every literal address (Integration notes, section 7.1).

The imm field holds the value that the decoder forms for the prefetch's
encoding with a size of 0, as listed below. Every bit not named is 0. The
unsigned offset is therefore not scaled by 8, as it is in the PRFM
micro-op of release 1.2.

================================ ==========================================
Form                             imm
================================ ==========================================
PRFM, unsigned offset            imm[11:0] = imm12
PRFUM                            imm[31:0] = SignExtend(imm9)
PRFM, register offset            imm[3:0] = {option, S}
PRFM literal                     PC + SignExtend(imm19) * 4
================================ ==========================================

The imm field is not a hint number. Every HINT instruction holds
rm = 0b011111 (section 2.5), so an execution unit tells the two micro-ops
of class SYSTEM and opcode HINT apart by rm[5], bit 25 of the micro-op,
as listed below.

====== ======================================== ==========================================
rm[5]  Micro-op                                 Execution
====== ======================================== ==========================================
1      HINT of a prefetch of type 11, with the  a no-operation, and imm is ignored
       imm listed above
0      HINT instruction, with imm[15:0] =       the hint given by CRm and op2 in imm[6:0]
       instr[20:5]
====== ======================================== ==========================================

The marker names no register and must not be read as SIMD register 31.
Within class SYSTEM and opcode HINT the marker is set for every prefetch
of type 11, whatever its form, Rt[2:0], Rn (SP included) and Rm, and for
no HINT instruction. Other classes use rm[5] as the register file bit of
section 2.5.
