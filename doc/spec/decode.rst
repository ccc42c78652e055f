.. ============================================================================
.. decode.rst
.. Specification section 4, decode, fusion and cracking
.. ============================================================================

4 Decode, fusion and cracking
=============================

Each tile decodes one slot of the bundle into the micro-ops of
Interface, section 2. The classifier, the register fields, the micro-op
count and the pair candidate are formed in D1, the immediates and the fused
operands in D2, and the plain, fused or cracked micro-ops are formed in D3
and written into the slot's queue. Decode depends on the instruction, the
next slot's instruction, the slot's PC and the configuration that travels
with the row, and on nothing else.

4.1 Classifier
--------------

4.1.1 Scope
~~~~~~~~~~~

The classifier covers the A64 base instruction set of Armv8.0-A, with
encodings as in the Arm Architecture Reference Manual for A-profile
architecture, chapter C4. Integer, branch, system and load/store
instructions are decoded in full. Floating-point and Advanced SIMD
instructions are decoded to their class, encoding group, registers and
element size, and the instruction itself is passed to the execution unit
in imm.

An encoding gives the UNDEF micro-op (Interface, section 2.9) when it
matches no row of the tables below, or matches a row and meets one of that
row's unallocated conditions. This includes the optional Armv8.0
extensions (CRC32, the AES and SHA instructions) and every encoding that a
later version of the architecture allocates. Within the floating-point and
Advanced SIMD groups of section 4.1.4, reserved values of fields other than
those listed are not checked by the decoder and are left to the execution
unit. Fields that the manual marks as "should be" values are not checked.

Every row below gives its class and opcode, and Interface, sections 2.4 and
2.5 give the other fields. Unless a row says otherwise, size is 2 + sf for
integer instructions, S is instr[29] for the add, subtract and logical
forms that have it, and cond is 0.

4.1.2 Integer data processing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The integer groups are listed below. sf is instr[31], op is instr[30],
opc is instr[30:29], N is instr[22], immr is instr[21:16], imms is
instr[15:10] and imm6 is instr[15:10].

============================ ============================== =========================================== =======================================
Group                        Encoding                       Unallocated when                            Opcode
============================ ============================== =========================================== =======================================
PC-relative                  instr[28:24] = 10000           never                                       ALU ADR, size 3
add/subtract immediate       instr[28:23] = 100010          never                                       ADD_IMM (op 0), SUB_IMM (op 1)
logical immediate            instr[28:23] = 100100          sf = 0 and N = 1, or DecodeBitMasks         opc 00 AND_IMM, 01 ORR_IMM,
                                                            is UNDEFINED (Interface, section 2.4)       10 EOR_IMM, 11 AND_IMM with S set
move wide                    instr[28:23] = 100101          opc = 01, or sf = 0 and hw[1] = 1           opc 00 or 10 MOVW, 11 MOVK
bitfield                     instr[28:23] = 100110          opc = 11, sf differs from N, or sf = 0      opc 00 SBFM, 01 BFM, 10 UBFM
                                                            and immr[5] or imms[5] is 1
extract                      instr[28:23] = 100111          opc is not 00, instr[21] = 1, sf differs    EXTR
                                                            from N, or sf = 0 and imms[5] = 1
logical shifted register     instr[28:24] = 01010           sf = 0 and imm6[5] = 1                      opc:N 000 AND, 001 BIC, 010 ORR,
                                                                                                        011 ORN, 100 EOR, 101 EON, 110 AND
                                                                                                        with S set, 111 BIC with S set
                                                                                                        (all _SHIFT)
add/subtract shifted         instr[28:24] = 01011,          instr[23:22] = 11, or sf = 0 and            ADD_SHIFT (op 0), SUB_SHIFT (op 1)
register                     instr[21] = 0                  imm6[5] = 1
add/subtract extended        instr[28:24] = 01011,          instr[23:22] is not 00, or                  ADD_EXT (op 0), SUB_EXT (op 1)
register                     instr[21] = 1                  instr[12:10] > 4
add/subtract with carry      instr[28:21] = 11010000        instr[15:10] is not 000000                  ADC (op 0), SBC (op 1)
conditional compare          instr[28:21] = 11010010        instr[29] = 0, instr[10] = 1 or             op 0 CCMN, 1 CCMP; instr[11] 0 _REG,
                                                            instr[4] = 1                                1 _IMM; S set, cond = instr[15:12]
conditional select           instr[28:21] = 11010100        instr[29] = 1 or instr[11] = 1              op:instr[10] 00 CSEL, 01 CSINC,
                                                                                                        10 CSINV, 11 CSNEG; cond = instr[15:12]
two-source                   instr[30] = 0,                 instr[29] = 1, or instr[15:10] is none of   000010 MULDIV UDIV, 000011 MULDIV
                             instr[28:21] = 11010110        those listed (CRC32 included)               SDIV, 001000 LSLV, 001001 LSRV,
                                                                                                        001010 ASRV, 001011 RORV
one-source                   instr[30] = 1,                 instr[29] = 1, instr[20:16] is not 00000,   000000 RBIT, 000001 REV16,
                             instr[28:21] = 11010110        instr[15:10] is none of those listed, or    000010 REV32 (sf 1) or REV (sf 0),
                                                            instr[15:10] = 000011 with sf = 0           000011 REV, 000100 CLZ, 000101 CLS
three-source                 instr[28:24] = 11011           opc is not 00, instr[23:21]:instr[15] is    MULDIV: 0000 MADD, 0001 MSUB,
                                                            none of those listed, or sf = 0 with other  0010 SMADDL, 0011 SMSUBL, 0100 SMULH,
                                                            than MADD or MSUB                           1010 UMADDL, 1011 UMSUBL, 1100 UMULH
============================ ============================== =========================================== =======================================

Every other encoding with instr[28:26] = 100 or instr[27:25] = 101 is
unallocated.

4.1.3 Branches, exceptions and system
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups with instr[28:26] = 101 are listed below. Their size is 3
except where the row says otherwise, and SYSTEM micro-ops have size 0.

============================ ============================== =========================================== =======================================
Group                        Encoding                       Unallocated when                            Opcode
============================ ============================== =========================================== =======================================
unconditional immediate      instr[30:26] = 00101           never                                       B (instr[31] 0), BL (1)
compare and branch           instr[30:25] = 011010          never                                       CBZ (instr[24] 0), CBNZ (1), size 2+sf
test and branch              instr[30:25] = 011011          never                                       TBZ (instr[24] 0), TBNZ (1),
                                                                                                        size 2 + instr[31]
conditional branch           instr[31:25] = 0101010         instr[24] = 1 or instr[4] = 1               BCOND, cond = instr[3:0]
exception generation         instr[31:24] = 11010100        instr[23:21]:instr[4:0] is none of those    000:00001 SVC, 000:00010 HVC,
                                                            listed                                      000:00011 SMC, 001:00000 BRK,
                                                                                                        010:00000 HLT, 101:00001 DCPS1,
                                                                                                        101:00010 DCPS2, 101:00011 DCPS3
system                       instr[31:22] = 1101010100      see the next table                          see the next table
branch register              instr[31:25] = 1101011         instr[20:16] is not 11111, instr[15:10]     instr[24:21] 0000 BR, 0001 BLR,
                                                            is not 000000, instr[4:0] is not 00000,     0010 RET, 0100 ERET, 0101 DRPS
                                                            instr[24:21] is none of those listed, or
                                                            ERET or DRPS with instr[9:5] not 11111
============================ ============================== =========================================== =======================================

The system group is decoded as listed below, with L = instr[21],
op0 = instr[20:19], op1 = instr[18:16], CRn = instr[15:12], op2 =
instr[7:5] and Rt = instr[4:0]. Every other combination is unallocated.

============================================================= ==================================
Condition                                                     Opcode
============================================================= ==================================
L 0, op0 00, op1 011, CRn 0010, Rt 11111                      HINT
L 0, op0 00, op1 011, CRn 0011, Rt 11111, op2 010             CLREX
L 0, op0 00, op1 011, CRn 0011, Rt 11111, op2 100             DSB
L 0, op0 00, op1 011, CRn 0011, Rt 11111, op2 101             DMB
L 0, op0 00, op1 011, CRn 0011, Rt 11111, op2 110             ISB
L 0, op0 00, CRn 0100, Rt 11111, op1:op2 000:101, 011:110     MSR_IMM
or 011:111
L 0, op0 01                                                   SYS
L 1, op0 01                                                   SYSL
L 0, op0 1x                                                   MSR
L 1, op0 1x                                                   MRS
============================================================= ==================================

4.1.4 Loads and stores
~~~~~~~~~~~~~~~~~~~~~~

The load and store groups have instr[27] = 1 and instr[25] = 0. V is
instr[26], which selects FPLOAD and FPSTORE, L is instr[22], size is
instr[31:30] and opc is instr[23:22] for the single-register groups. Every
encoding in this space that matches no row is unallocated. The groups are
listed below.

============================ ============================== =========================================== =======================================
Group                        Encoding                       Unallocated when                            Opcode
============================ ============================== =========================================== =======================================
SIMD multiple structures     instr[31] = 0, instr[29:23] =  instr[15:12] is not 0000, 0010, 0100,       mode 3, kind 0; LOAD side when L = 1;
                             0011000, instr[21:16] = 0, or  0110, 0111, 1000 or 1010; or size:Q         W set for post-index; size
                             instr[29:23] = 0011001,        (instr[11:10]:instr[30]) = 110 with         instr[11:10]
                             instr[21] = 0 (post-index)     instr[15:12] 0000, 0100 or 1000
SIMD single structure        instr[31] = 0, instr[29:23] =  see the single-structure rules below        mode 3, kind 1; W set for post-index
                             0011010, instr[20:16] = 0,
                             or instr[29:23] = 0011011
                             (post-index)
exclusive and ordered        instr[29:24] = 001000          see the exclusive rules below               see the exclusive rules below
literal                      instr[29:27] = 011,            instr[31:30] = 11 with V = 1                mode 2. V 0: 00 LD size 2, 01 LD size
                             instr[25:24] = 00                                                          3, 10 LDSX size 2, 11 PRFM size 3
                                                                                                        (in release 1.3 HINT when instr[4:3]
                                                                                                        is 11). V 1: 00, 01, 10 LD size 2, 3,
                                                                                                        4 (by instr[31:30])
pair                         instr[29:27] = 101             see the pair rules below                    mode 0, P set, see the pair rules
unsigned offset              instr[29:27] = 111,            size and opc rules below                    mode 0, offset imm12 scaled by size
                             instr[25:24] = 01
immediate, 9-bit             instr[29:27] = 111,            size and opc rules below, unprivileged      mode 0; instr[11:10] 00 unscaled,
                             instr[25:24] = 00,             with V = 1, and PRFM with instr[11:10]      01 post-index, 10 unprivileged,
                             instr[21] = 0                  other than 00                               11 pre-index
register offset              instr[29:27] = 111,            size and opc rules below, or instr[14] = 0  mode 1
                             instr[25:24] = 00,
                             instr[21] = 1,
                             instr[11:10] = 10
============================ ============================== =========================================== =======================================

The size and opc rules of the single-register groups are listed below.
The unprivileged form (instr[11:10] = 10) uses kinds LDT, LDTSX, LDTSW and
STT in place of LD, LDSX, LDSW and ST.

======== ============== ============================================= ================================
V        opc            size (instr[31:30])                           Kind and size field
======== ============== ============================================= ================================
0        00             any                                           ST, size
0        01             any                                           LD, size
0        10             00, 01, 10                                    LDSX, size
0        10             11                                            PRFM, size 3, or in release 1.3
                                                                      HINT when instr[4:3] is 11
0        11             00, 01                                        LDSW, size
0        11             10, 11                                        unallocated
1        00, 01         any                                           ST (00) or LD (01), size
1        10, 11         00                                            ST (10) or LD (11), size 4
1        10, 11         01, 10, 11                                    unallocated
======== ============== ============================================= ================================

A prefetch carries its type in instr[4:3] (00 load, 01 instruction, 10
store) and its target and policy in instr[2:0]. Release 1.2 decodes every
allocated prefetch as a LOAD micro-op of kind PRFM, whatever its type. In
release 1.3 a prefetch of type 11, which the architecture leaves reserved
and executes as a no-operation, gives the HINT micro-op of Interface,
section 2.10 in its place. This applies to PRFM with an unsigned offset,
PRFUM (the 9-bit immediate form with instr[11:10] = 00), PRFM with a
register offset and PRFM literal. A prefetch encoding that the rows above
make unallocated stays UNDEF in both releases, such as a 9-bit immediate
form with instr[11:10] other than 00 or a register offset with instr[14] =
0. Examples of each release are given below, with Rt written in binary.

========================================= ================================ ===================================
Instruction                               Release 1.2                      Release 1.3
========================================= ================================ ===================================
PRFM, unsigned offset, Rt 00000, [X1,     LOAD, opcode 0x06, rd 0b000000,  as release 1.2
#64]                                      rn X1, imm 64, size 3
PRFM, unsigned offset, Rt 11000, [X1,     LOAD, opcode 0x06, rd 0b011000,  HINT, imm 8 (imm12 unscaled)
#64]                                      rn X1, imm 64, size 3
PRFUM, Rt 11010, [X2, #-8]                LOAD, opcode 0x06, rd 0b011010,  HINT, imm[31:0] = 0xFFFFFFF8
                                          rn X2, imm[31:0] = 0xFFFFFFF8
PRFM, register, Rt 11111, [X3, X4, LSL    LOAD, opcode 0x16, rn X3, rm X4, HINT, imm[3:0] = 0b0111
#3]                                       imm[3:0] = 0b0111
PRFM literal, Rt 11001                    LOAD, opcode 0x26, imm the       HINT, imm the address
                                          address
PRFM, 9-bit immediate, pre-index, Rt      UNDEF                            UNDEF
11000
========================================= ================================ ===================================

The pair group has opc = instr[31:30] and the addressing form in
instr[24:23]: 00 no-allocate offset, 01 post-index, 10 offset, 11
pre-index. Its rows are listed below. The offset is SignExtend(imm7)
scaled by the register size B.

======== ============== ============================================= ================================
V        opc            Condition                                     Kind and size field
======== ============== ============================================= ================================
0        00             any form                                      LD (L 1) or ST (L 0), size 2
0        01             L = 1 and form other than 00                  LDSX (LDPSW), size 2
0        01             L = 0, or form 00                             unallocated
0        10             any form                                      LD or ST, size 3
0        11             any form                                      unallocated
1        00, 01, 10     any form                                      LD or ST, size 2, 3, 4
1        11             any form                                      unallocated
======== ============== ============================================= ================================

The exclusive and ordered group is decoded as listed below, with o2 =
instr[23], o1 = instr[21] and o0 = instr[15]. The single forms have size
instr[31:30] and the pair forms size 2 + instr[30].

======== ======= ======= ======= =================================================
o2       o1      o0      L       Kind
======== ======= ======= ======= =================================================
0        0       0, 1    0       STXR (o0 0), STLXR (o0 1)
0        0       0, 1    1       LDXR (o0 0), LDAXR (o0 1)
0        1       0, 1    0       STXP, STLXP; unallocated when instr[31] = 0
0        1       0, 1    1       LDXP, LDAXP; unallocated when instr[31] = 0
1        0       1       0, 1    STLR (L 0), LDAR (L 1)
1        0       0       any     unallocated
1        1       any     any     unallocated
======== ======= ======= ======= =================================================

A single-structure encoding (opcode = instr[15:13], S = instr[12],
size = instr[11:10]) is unallocated when opcode is 010 or 011 and size[0]
is 1, when opcode is 100 or 101 and size[1] is 1 or size is 01 with S = 1,
or when opcode is 110 or 111 and L = 0 or S = 1. Its size field is 0 for
opcode 00x, 1 for 01x, 2 + size[0] for 10x and size for 11x.

4.1.5 Floating point and Advanced SIMD
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups with instr[27:25] = 111 are listed below. Every encoding there
that matches no row is unallocated, and so is an FP row other than the two
conversions with instr[31] = 1, and an FP row with instr[29] = 1. The
registers are given in Interface, section 2.5.

=============== ========================================================================= ========
Group           Encoding                                                                  Opcode
=============== ========================================================================= ========
FP CVT_FIXED    instr[30] = 0, instr[28:24] = 11110, instr[21] = 0                        FP 0x00
FP CVT_INT      instr[30] = 0, instr[28:24] = 11110, instr[21] = 1, instr[15:10] = 000000 FP 0x01
FP DP1          instr[30] = 0, instr[28:24] = 11110, instr[21] = 1, instr[14:10] = 10000  FP 0x02
FP COMPARE      instr[30] = 0, instr[28:24] = 11110, instr[21] = 1, instr[13:10] = 1000   FP 0x03
FP IMM          instr[30] = 0, instr[28:24] = 11110, instr[21] = 1, instr[12:10] = 100    FP 0x04
FP CCMP         instr[30] = 0, instr[28:24] = 11110, instr[21] = 1, instr[11:10] = 01     FP 0x05
FP DP2          instr[30] = 0, instr[28:24] = 11110, instr[21] = 1, instr[11:10] = 10     FP 0x06
FP CSEL         instr[30] = 0, instr[28:24] = 11110, instr[21] = 1, instr[11:10] = 11     FP 0x07
FP DP3          instr[30] = 0, instr[28:24] = 11111                                       FP 0x08
THREE_SAME      instr[31] = 0, instr[28:24] = 01110, instr[21] = 1, instr[10] = 1         SIMD 0x00
THREE_DIFF      instr[31] = 0, instr[28:24] = 01110, instr[21] = 1, instr[11:10] = 00     SIMD 0x01
TWO_MISC        instr[31] = 0, instr[28:24] = 01110, instr[21:17] = 10000,                SIMD 0x02
                instr[11:10] = 10
ACROSS          instr[31] = 0, instr[28:24] = 01110, instr[21:17] = 11000,                SIMD 0x03
                instr[11:10] = 10
COPY            instr[31] = 0, instr[28:21] = 01110000, instr[15] = 0, instr[10] = 1      SIMD 0x04
TABLE           instr[31] = 0, instr[29:24] = 001110, instr[21] = 0, instr[15] = 0,       SIMD 0x05
                instr[11:10] = 00
PERMUTE         instr[31] = 0, instr[29:24] = 001110, instr[21] = 0, instr[15] = 0,       SIMD 0x06
                instr[11:10] = 10
EXTRACT         instr[31] = 0, instr[29:24] = 101110, instr[21] = 0, instr[15] = 0,       SIMD 0x07
                instr[10] = 0
MODIMM          instr[31] = 0, instr[28:19] = 0111100000, instr[10] = 1                   SIMD 0x08
SHIFT_IMM       instr[31] = 0, instr[28:23] = 011110, instr[22:19] not 0000,              SIMD 0x09
                instr[10] = 1
ELEMENT         instr[31] = 0, instr[28:24] = 01111, instr[10] = 0                        SIMD 0x0A
scalar groups   instr[31:30] = 01 and the vector row with instr[28] = 1 in place of 0     SIMD 0x10
                (THREE_SAME, THREE_DIFF, TWO_MISC, PAIRWISE as ACROSS, COPY,              to 0x1A
                SHIFT_IMM, ELEMENT)
=============== ========================================================================= ========

The size field of these groups is set as listed below.

======================== =========================================================================
Group                    Size
======================== =========================================================================
FP groups                by ftype (instr[23:22]): 00 gives 2, 01 gives 3, 10 gives 4, 11 gives 1
COPY (both)              the position of the lowest set bit of imm5 (instr[20:16]), 4 when
                         instr[19:16] = 0
SHIFT_IMM (both)         the position of the highest set bit of immh (instr[22:19])
MODIMM                   by cmode (instr[15:12]) and op (instr[29]): 0xxx gives 2, 10xx gives 1,
                         110x gives 2, 1110 gives 0 (op 0) or 3 (op 1), 1111 gives 2 (op 0) or 3
                         (op 1)
TABLE, EXTRACT           0
other SIMD groups        instr[23:22]
======================== =========================================================================

S is set for FP COMPARE and FP CCMP. cond is instr[15:12] for FP CCMP and
FP CSEL. W and P are clear.

The register fields of these groups (Interface, section 2.5) follow the
A64 encoding, so that rename sees no dependency that the instruction does
not have. Three groups need a rule of their own:

* FP CCMP (FCCMP, FCCMPE) holds nzcv in instr[3:0] and writes no register,
  so rd is unused. rn and rm are instr[9:5] and instr[20:16].
* FP COMPARE (FCMP, FCMPE) compares with zero when instr[3] (bit 3 of its
  opc field) is 1. rm is then unused, and otherwise it is instr[20:16]. rd
  is unused in both forms.
* The scalar COPY group allocates only DUP (element), with op 0 and imm4
  0000. Its other encodings are not checked (section 4.1.1), and every
  register field of the group stays in the SIMD file. The general-register
  exceptions for imm4 0001, 0011, 0101 and 0111 belong to the vector COPY
  group alone, where they encode DUP (general), INS (general), SMOV and
  UMOV.

4.2 Fusion
----------

Tile n compares its own instruction with that of slot n + 1 in D1 and
raises `pair_cand` when the two form one of the patterns below, the
pattern's FUSE_EN bit is set, the row is valid and both slots are valid.
Slot 7 has no partner, so its `pair_cand` is always low. Both instructions
must be allocated.

The top ties the next-slot valid and instruction inputs of u_tile7 to 0,
so the pair detector of that instance never raises `pair_cand` and its
fused micro-op is never selected. No port of `idu_top` can show a fault in
the pair compare of u_tile7 (u_tile7.u_pair), and a mutant there is never
caught by the testbench. The same logic is tested in u_tile0 to u_tile6. The resolver in the top decides which candidates fuse
(Specification, section 2), and the fused micro-op (Interface, section 2.6)
is written by the first slot while the second writes nothing.

The patterns are listed below. First and second are the instructions of
slot n and slot n + 1.

======== ======================================================= ======================================================
FUSE_EN  First                                                   Second
======== ======================================================= ======================================================
bit 0    SUBS or ADDS, immediate, shifted or extended register,  B.cond
         with Rd = 31 (CMP, CMN), either size
bit 1    ANDS, immediate or shifted register, with Rd = 31       B.cond
         (TST), either size
bit 2    ADRP Xd with d not 31                                   ADD Xd, Xd, #imm (64-bit, immediate, not ADDS),
                                                                 Rd = Rn = d
bit 3    ADRP Xd with d not 31                                   LDR Xt, [Xd, #imm] (64-bit, unsigned offset),
                                                                 Rt = Rn = d
======== ======================================================= ======================================================

ADRP to register 31 writes the zero register while the following ADD or
LDR would use the stack pointer, so that case is excluded. In every
pattern the fused micro-op writes all that the pair writes: the flags for
the compare forms, and Xd for the address forms, whose first result is
overwritten by the second.

4.3 Cracking
------------

4.3.1 Crack classes and counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two class bits are computed from the instruction alone, by one module that
both the tile (in D1) and the top's fetch predecode use, so that the two
counts always agree. The classes are listed below. Only allocated
encodings are members.

================= ========================================================================================
Class             Members
================= ========================================================================================
pair form         every allocated encoding of the pair group of section 4.1.4 (LDP, LDPSW, LDNP, STP,
                  STNP, and their SIMD and floating-point forms), in any addressing form
writeback form    the pair group's post-index and pre-index forms (instr[24:23] = 01 or 11), and the
                  9-bit immediate group's post-index and pre-index forms (instr[11:10] = 01 or 11),
                  integer and SIMD
================= ========================================================================================

The micro-op count of an instruction is 1 + (pair form and CRACK_MODE[0])
+ (writeback form and CRACK_MODE[1]). The Advanced SIMD structure forms
with post-index are not writeback forms in this sense. They are always one
micro-op with W set.

4.3.2 Sequences
~~~~~~~~~~~~~~~

The micro-ops of each case are listed below in program order. The kinds
of micro-op are those of Interface, section 2.8. B is the register size in
bytes (4, 8 or 16). For a pair, off = SignExtend(imm7) * B, and for a
single register off = SignExtend(imm9). The access offset A is off for the
offset and pre-index forms and 0 for the post-index form, and the base
increment I is off.

============================ =========== ===================================================================
Instruction                  CRACK_MODE  Micro-ops
============================ =========== ===================================================================
pair, no writeback           0x0, 0x2    one: pair access, P set, imm = {32'b0, A}
pair, no writeback           0x1, 0x3    access of Rt at A, access of Rt2 at A + B
pair with writeback          0x0         one: pair access, P and W set, imm = {I, A}
pair with writeback          0x1         access of Rt at A, access of Rt2 at A + B with W set and
                                         imm = {I, A + B}
pair with writeback          0x2         pair access at A with W clear, base update by I
pair with writeback          0x3         access of Rt at A, access of Rt2 at A + B, base update by I
single with writeback        0x0, 0x1    one: access with W set, imm = {I, A}
single with writeback        0x2, 0x3    access at A with W clear, base update by I
============================ =========== ===================================================================

An access keeps the addressing from the unmodified base in every case, and
the base update, when there is one, is always the last micro-op. Under
CRACK_MODE 0x1 the writeback stays on the last access, which adds its own
offset to the unmodified base and writes back base + I.

4.3.3 Order of cracked load pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load pair whose first destination is also its base (LDP X0, X1, [X0])
is legal and common. Issued in the written order, the second access would
use the loaded X0. Therefore, when a general-register load pair (class
LOAD, kind LD or LDSX with P) is split under CRACK_MODE[0] and Rt equals Rn
with Rn not 31, the two accesses are swapped: the access of Rt2 (at A + B)
is issued first and the access of Rt (at A) second. The indices follow the
issue order. Under CRACK_MODE 0x1 with writeback the W then goes to the
access of Rt, with imm = {I, A}. Stores and SIMD pairs are never swapped,
and number 31 is the stack pointer as a base and the zero register as Rt,
so it never matches.

A load pair with writeback whose Rt or Rt2 equals Rn, and a load pair with
Rt equal to Rt2, are constrained unpredictable in the architecture. The
decoder applies the rules above to them unchanged, and the testbench does
not check their results.

4.4 Tile pipeline
-----------------

The decode stages of the tile are listed below. The row enters the tile
input register at F0, the capture edge, straight from the fetch pins,
together with the core copies of FUSE_EN and CRACK_MODE, which are used
for that row alone.

====== ==================================================================================
Stage  Work
====== ==================================================================================
F0     tile input register, the tile's part of the bundle input register: instruction,
       next instruction, both valid bits, bundle PC, FUSE_EN, CRACK_MODE and the slot
       number
D1     slot PC (bundle PC + 4 x slot), classifier, register fields, crack classes and
       count, swap, pair candidate; `pair_cand`, `uop_count` and `crack` leave from the
       D1 register
D2     immediates, addresses and targets, fused micro-op, cracked offsets; the top's R
       register receives `fuse_first` and `fuse_second` for the row
D3     selects the plain or fused first micro-op and writes the instruction's whole
       group as one queue entry: two micro-ops, and the base and increment of the
       base update of a writeback pair
====== ==================================================================================

The D2 register holds two complete micro-ops. The first is the plain
micro-op or the first micro-op of a crack, and the second is the fused
micro-op or the second micro-op of a crack. D3 only selects between them, so
`fuse_first` and `fuse_second`, which arrive late from the top, drive no
more than the write select and valid.

`uop_count` is 0 for an invalid slot and the count of section 4.3.1
otherwise, before fusion. `crack` is high when that count is above 1. A
slot with `fuse_second` writes nothing, and a slot with `fuse_first`
writes its fused micro-op. The F0, D1 and D2 registers have no enable and
no clock gate, so a row moves one stage per cycle and its entry is always
written at the end of D3 (Specification, section 3.2). The queue entry of a slot in D3 is
listed below. The base update of a
three-micro-op crack is stored as its base register and increment, and is
formed as micro-op index 2 where the entry is read (Specification, section
2.4).

=================== ================ ================ ======================
Slot in the row     First micro-op   Second micro-op  Base and increment
=================== ================ ================ ======================
invalid or fused    no entry
second
one micro-op        the micro-op     unused           unused
two micro-ops       index 0          index 1          unused
three micro-ops     index 0          index 1          index 2
=================== ================ ================ ======================

4.5 Cases for verification
--------------------------

The cases below exercise the rules of this section. Each gives the
micro-ops in order under the CRACK_MODE named. Registers are general
registers, "@" gives the access offset and "+=" the base increment.

================================= ======= ================================================================
Instruction                       Mode    Micro-ops
================================= ======= ================================================================
LDP X0, X1, [X0]                  0x3     LD X1 @8; LD X0 @0
LDP X0, X1, [X0]                  0x1     LD X1 @8; LD X0 @0
LDP X0, X1, [X0]                  0x2     one pair micro-op, P set
LDP X0, X1, [X0, #16]             0x3     LD X1 @24; LD X0 @16
LDP X1, X0, [X0]                  0x3     LD X1 @0; LD X0 @8 (no swap)
LDPSW X2, X3, [X2, #-8]           0x3     LDSX X3 @-4; LDSX X2 @-8, both size 2
LDP XZR, X1, [SP]                 0x3     LD XZR @0; LD X1 @8 (no swap)
LDP Q0, Q1, [X0]                  0x3     FPLOAD Q0 @0; FPLOAD Q1 @16, size 4
STP X0, X1, [X0]                  0x3     ST X0 @0; ST X1 @8
LDP X1, X2, [X0, #16]!            0x0     one micro-op, P and W, imm {16, 16}
LDP X1, X2, [X0, #16]!            0x1     LD X1 @16; LD X2 @24 with W, imm {16, 24}
LDP X1, X2, [X0, #16]!            0x2     pair @16; ADD X0 += 16
LDP X1, X2, [X0, #16]!            0x3     LD X1 @16; LD X2 @24; ADD X0 += 16
LDP X1, X2, [X0], #16             0x1     LD X1 @0; LD X2 @8 with W, imm {16, 8}
LDP X1, X2, [X0], #16             0x3     LD X1 @0; LD X2 @8; ADD X0 += 16
LDP X0, X1, [X2, #16]!            0x1     LD X0 @16; LD X1 @24 with W, imm {16, 24}
STP X29, X30, [SP, #-32]!         0x3     ST X29 @-32; ST X30 @-24; ADD SP += -32
LDR X1, [X0], #8                  0x2     LD X1 @0; ADD X0 += 8
LDR X1, [X0], #8                  0x1     one micro-op, W set, imm {8, 0}
STR X1, [X0, #-16]!               0x3     ST X1 @-16; ADD X0 += -16
================================= ======= ================================================================

The fusion cases below are written as slot n, slot n + 1, with FUSE_EN =
0xF unless the row says otherwise.

================================================ ===========================================================
Pair                                             Result
================================================ ===========================================================
CMP X1, #5; B.EQ                                 fused, CMPB_IMM
CMP X1, #5; B.EQ with FUSE_EN bit 0 clear        not fused
CMN W3, W4, LSL #2; B.NE                         fused, CMNB_SHIFT, size 2
CMP SP, X2, UXTX; B.HI                           fused, CMPB_EXT, rn is SP
SUBS X0, X1, #1; B.EQ                            not fused (Rd is not 31)
TST X2, #0xFF; B.NE                              fused, TSTB_IMM
BICS XZR, X2, X3; B.NE                           not fused (BICS is not TST)
ADRP X0, page; ADD X0, X0, #lo12                 fused, ADRADD
ADRP X0, page; ADD X1, X0, #lo12                 not fused
ADRP X0, page; ADD W0, W0, #lo12                 not fused (32-bit)
ADRP X2, page; LDR X2, [X2, #8]                  fused, ADRLDR
ADRP X2, page; LDR X3, [X2, #8]                  not fused
ADRP X2, page; LDR W2, [X2, #8]                  not fused
any pair with slot n + 1 invalid, or slot 7      not fused
================================================ ===========================================================
