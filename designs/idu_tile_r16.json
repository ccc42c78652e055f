{
  "top": "idu_tile",
  "files": ["build/r16/src/rtl/idu_clock_gate.sv", "build/r16/src/rtl/idu_crack_class.sv", "build/r16/src/rtl/idu_dec_*.sv", "build/r16/src/rtl/idu_uop_queue.sv", "build/r16/src/rtl/idu_tile.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "idu_tb",
            "files": ["build/r16/src/rtl/idu_top*.sv", "build/r16/src/rtl/idu_config*.sv", "build/r16/src/rtl/idu_apb*.sv", "build/r16/src/rtl/idu_clock_reset.sv",
                      "build/r16/src/rtl/idu_reset_sync.sv", "build/r16/src/rtl/idu_sync.sv", "build/r16/src/rtl/idu_clock_mux.sv",
                      "build/r16/src/model/idu_model.sv", "build/r16/src/tb/idu_asm.sv", "build/r16/src/tb/idu_stim.sv", "build/r16/src/tb/idu_tb.sv", "build/r16/src/tb/idu_tb_registers.svh"],
            "inc": [], "data": [], "seconds": 40, "timescale": "1ns/1ps",
            "instance": "dut.u_tile4",
            "plusargs": ["+test=workload", "+test=latency", "+test=nocrack", "+test=decode +seed=11", "+test=fusion +seed=12", "+test=crack +seed=13", "+test=stall +seed=14", "+test=config +seed=15", "+test=reset_core +seed=16", "+test=reset_apb +seed=17", "+test=reset_both +seed=18", "+test=random +seed=19"]},
  "spec": "doc/specification.rst",
  "model": "build/r16/src/model/idu_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/settings.tcl", "sdc": ["constraints/idu_tile_func.sdc"]},
  "goal": {"figure": "power_mw", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
