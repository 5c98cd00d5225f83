{
  "top": "ntt_engine",
  "files": [
    "build/eco/stall_count/src/rtl/ntt_pkg.sv",
    "build/eco/stall_count/src/rtl/ntt_tower_mul_pkg.sv",
    "build/eco/stall_count/src/rtl/ntt_sync.sv",
    "build/eco/stall_count/src/rtl/ntt_rst.sv",
    "build/eco/stall_count/src/rtl/ntt_clock_gate.sv",
    "build/eco/stall_count/src/rtl/ntt_sram.sv",
    "build/eco/stall_count/src/rtl/ntt_tower_mul_leaf.sv",
    "build/eco/stall_count/src/rtl/ntt_tower_mul_node.sv",
    "build/eco/stall_count/src/rtl/ntt_tower_mul.sv",
    "build/eco/stall_count/src/rtl/ntt_lane.sv",
    "build/eco/stall_count/src/rtl/ntt_in_if.sv",
    "build/eco/stall_count/src/rtl/ntt_xbar.sv",
    "build/eco/stall_count/src/rtl/ntt_rob.sv",
    "build/eco/stall_count/src/rtl/ntt_out_if.sv",
    "build/eco/stall_count/src/rtl/ntt_seq.sv",
    "build/eco/stall_count/src/rtl/ntt_regs_port.sv",
    "build/eco/stall_count/src/rtl/ntt_regs_core.sv",
    "build/eco/stall_count/src/rtl/ntt_tap.sv",
    "build/eco/stall_count/src/rtl/ntt_mbist.sv",
    "build/eco/stall_count/src/rtl/ntt_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "rp_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rp_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ntt_engine_tb",
    "files": ["build/eco/stall_count/src/tb/ntt_ref_pkg.sv",
              "build/eco/stall_count/src/tb/fakeram_256x128.sv",
              "build/eco/stall_count/src/tb/ntt_gate_cells.sv",
              "build/eco/stall_count/src/tb/ntt_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=stalls +seed=1",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=twiddles",
      "+test=bist",
      "+test=tap",
      "+test=macros",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram_256x128", "ntt_lane"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ntt_engine.sdc"]},
  "goal": {"figure": "bench_column_cycles", "claimed": 3934},
  "lineage": {
    "kind": "own",
    "documents": [
      "Towards FPGA Acceleration of CKKS in Microsoft SEAL",
      "Novel polynomial basis and its application to Reed-Solomon erasure codes"
    ]
  }
}
