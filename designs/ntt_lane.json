{
  "top": "ntt_lane",
  "files": [
    "rtl/ntt_pkg.sv",
    "rtl/ntt_tower_mul_pkg.sv",
    "rtl/ntt_clock_gate.sv",
    "rtl/ntt_sram.sv",
    "rtl/ntt_tower_mul_leaf.sv",
    "rtl/ntt_tower_mul_node.sv",
    "rtl/ntt_tower_mul.sv",
    "rtl/ntt_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ntt_engine_tb",
    "files": [
      "rtl/ntt_sync.sv",
      "rtl/ntt_rst.sv",
      "rtl/ntt_in_if.sv",
      "rtl/ntt_xbar.sv",
      "rtl/ntt_rob.sv",
      "rtl/ntt_out_if.sv",
      "rtl/ntt_seq.sv",
      "rtl/ntt_regs_port.sv",
      "rtl/ntt_regs_core.sv",
      "rtl/ntt_tap.sv",
      "rtl/ntt_mbist.sv",
      "rtl/ntt_engine.sv",
      "tb/ntt_ref_pkg.sv",
      "tb/fakeram_256x128.sv",
      "tb/ntt_gate_cells.sv",
      "tb/ntt_engine_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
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
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ntt_lane.sdc"]},
  "goal": {"figure": "period_ns", "claimed": 0.9375},
  "lineage": {
    "kind": "own",
    "documents": [
      "Towards FPGA Acceleration of CKKS in Microsoft SEAL",
      "Novel polynomial basis and its application to Reed-Solomon erasure codes"
    ]
  }
}
