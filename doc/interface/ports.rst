.. ============================================================================
.. ports.rst
.. Ports of the top level and the decode tile
.. ============================================================================

1 Ports
=======

The decoder has one core clock domain (`clk`), one APB clock domain
(`pclk`) and a test mode in which `clk` clocks every flop. Every input of a
clock domain is sampled on the rising edge of its clock.

1.1 Top level
-------------

The ports of `idu_top` are listed below. Port delays are the
specification's budgets, taken from the mean clock arrival at the port
registers.

================== ===== ====== ======= =====================================================
Port               Dir   Width  Clock   Description
================== ===== ====== ======= =====================================================
clk                in    1      --      Core clock, 1.176 ns
rst_n              in    1      async   Core reset, active low
fetch_valid        in    1      clk     Bundle valid, input delay 470 ps
fetch_ready        out   1      clk     Bundle accepted when high with fetch_valid, output delay 590 ps
fetch_instr        in    256    clk     Slot n in bits 32n+31 to 32n, input delay 470 ps
fetch_pc           in    48     clk     PC of slot 0, slot n at fetch_pc + 4n, input delay 470 ps
fetch_slot_valid   in    8      clk     Per-slot valid bits, input delay 470 ps
rename_valid       out   1      clk     Rename slots valid, output delay 590 ps
rename_ready       in    1      clk     Rename takes the slots, input delay 530 ps
rename_slot_valid  out   8      clk     Valid bit of each rename slot, output delay 590 ps
rename_uop         out   896    clk     Slot n in bits 112n+111 to 112n, output delay 590 ps
pclk               in    1      --      APB clock, 10 ns, asynchronous to clk
presetn            in    1      async   APB reset, active low
apb_psel           in    1      pclk    APB3 select, input delay 4 ns
apb_penable        in    1      pclk    APB3 enable, input delay 4 ns
apb_pwrite         in    1      pclk    APB3 write, input delay 4 ns
apb_paddr          in    12     pclk    APB3 byte address, input delay 4 ns
apb_pwdata         in    32     pclk    APB3 write data, input delay 4 ns
apb_prdata         out   32     pclk    APB3 read data, output delay 4 ns
apb_pready         out   1      pclk    APB3 ready, output delay 4 ns
apb_pslverr        out   1      pclk    APB3 error, output delay 4 ns
scan_en            in    1      clk     Scan shift enable
test_mode          in    1      static  Test clocking and reset bypass
scan_in            in    32     clk     Scan chain inputs
scan_out           out   32     clk     Scan chain outputs
================== ===== ====== ======= =====================================================

A bundle is transferred at a rising edge of `clk` at which `fetch_valid`
and `fetch_ready` are both high. Once offered, a bundle must be held, with
`fetch_valid` high and every fetch input unchanged, until it is
transferred, because the decision to accept it is taken a cycle ahead from
the predecoded charge of the bundle on the pins (Specification, section
3.3). Fetch may withdraw nothing it has offered.

`fetch_ready` leaves from flops and is decided in the cycle before it is
seen. It is low in core reset and until the core copies of the APB
registers are reloaded after it (Specification, section 5.3.5), low in the
cycle after the core copies are loaded, even with the values they held, and
otherwise high exactly when the admission bounds of Specification, section
3.3 hold. With rename always ready, bundles of eight plain instructions are
accepted in every cycle. Nothing inside the block stops an accepted bundle.

A bundle transferred at edge e reaches the rename output register at edge
e + 4 at the earliest, so with the queues empty its first micro-ops are
shown with `rename_valid` in the cycle after that edge. A bundle of 16
micro-ops then completes at edge e + 5 and one of 24 at edge e + 6. Every
micro-op is loaded into the rename output register by edge e + 8 whenever
`rename_ready` is high in every cycle from edge e up to the edge that loads
it (Specification, section 3).

1.2 Decode tile
---------------

The ports of `idu_tile` are listed below. The tile is placed eight times
(instances `u_tile0` to `u_tile7`, instance n decodes slot n), so its slot
number is an input tied at the top. The broadcast inputs come from the
fetch pins, each slot valid bit through one AND in the top, and the tile's
input register is its share of the bundle input register. Every other
input comes from a top flop, and every output leaves from a tile flop or
the queue's read-pointer mux behind one. The boundary budgets are given in Specification, section 6.

================== ===== ====== =====================================================
Port               Dir   Width  Description
================== ===== ====== =====================================================
clk                in    1      Core clock
rst_n              in    1      Core reset, synchronous, active low, pipelined once in the tile
slot_index         in    3      Slot number n, tied at the top
instr              in    32     Instruction of slot n, from the fetch pins
instr_valid        in    1      Slot n valid, low without a transfer
next_instr         in    32     Instruction of slot n+1 (pair detection)
next_valid         in    1      Slot n+1 valid, low for slot 7
bundle_pc          in    48     PC of slot 0 of the bundle, from the fetch pins
fuse_en            in    4      Core copy of FUSE_EN, registered with the row
crack_mode         in    2      Core copy of CRACK_MODE, registered with the row
pair_cand          out   1      Slot n and n+1 form a fusible pair (D1)
uop_count          out   2      Micro-ops of slot n before fusion, 0 when invalid (D1)
crack              out   1      Slot n cracks into more than one micro-op (D1)
fuse_first         in    1      Slot n is the first of a fused pair (R register)
fuse_second        in    1      Slot n is the second of a fused pair (R register)
take_pop           in    2      Oldest entries popped this cycle, 0 to 2 (window flop)
take_load          in    1      The rename output register loads this cycle
cand0_uop0         out   112    First micro-op of the oldest entry
cand0_uop1         out   112    Its second micro-op
cand0_base         out   5      Base register of its base update
cand0_increment    out   12     Increment of its base update
cand1_uop0         out   112    First micro-op of the second oldest entry
cand1_uop1         out   112    Its second micro-op
cand1_base         out   5      Base register of its base update
cand1_increment    out   12     Increment of its base update
scan_en            in    1      Scan shift enable
test_mode          in    1      Test mode
scan_in            in    4      Scan chain inputs
scan_out           out   4      Scan chain outputs
================== ===== ====== =====================================================
