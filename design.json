{
  "top": "facc",
  "files": [
    "rtl/facc_clock_gate.sv",
    "rtl/facc_sync.sv",
    "rtl/facc_reset_sync.sv",
    "rtl/facc_pair_port.sv",
    "rtl/facc_import.sv",
    "rtl/facc_bank_queue.sv",
    "rtl/facc_convert.sv",
    "rtl/facc_sram.sv",
    "rtl/facc_rmw.sv",
    "rtl/facc_bank.sv",
    "rtl/facc_fence.sv",
    "rtl/facc_drain.sv",
    "rtl/facc_mbist.sv",
    "rtl/facc_csr_sync.sv",
    "rtl/facc_ahb.sv",
    "rtl/facc_core_regs.sv",
    "rtl/facc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "facc_tb",
    "files": ["model/fakeregfile_128x64.sv", "model/facc_model.sv", "tb/facc_ahb_pkg.sv", "tb/facc_stimulus.sv", "tb/facc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=quarter",
      "+test=idle",
      "+test=convert",
      "+test=directed",
      "+test=drain",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=bist",
      "+test=bist +sram_fault=gen_bank[2].u_bank.gen_lane[1]"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/facc_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/facc.sdc"]},
  "goal": {"figure": "bench_updates_per_bank_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
