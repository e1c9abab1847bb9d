{
  "top": "ribble_flp",
  "files": [
    "rtl/flp_clock_gate.sv",
    "rtl/flp_sync.sv",
    "rtl/flp_reset_sync.sv",
    "rtl/flp_clock_mux.sv",
    "rtl/flp_sram_desc.sv",
    "rtl/flp_sram_bank.sv",
    "rtl/flp_match_table.sv",
    "rtl/flp_descriptor_table.sv",
    "rtl/flp_framer.sv",
    "rtl/flp_crossbar_control.sv",
    "rtl/flp_crossbar.sv",
    "rtl/flp_queue.sv",
    "rtl/flp_bist.sv",
    "rtl/flp_ring_node.sv",
    "rtl/flp_config.sv",
    "rtl/ribble_flp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ribble_flp_tb",
    "files": [
      "macros/flp_sram_fault_pkg.sv",
      "macros/fakeram7_128x64.sv",
      "macros/fakeram7_64x256.sv",
      "model/flp_model_pkg.sv",
      "tb/ribble_flp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=tables",
      "+test=errors",
      "+test=overflow",
      "+test=bist",
      "+test=bist_fault +stuck_desc=1 +stuck_bank=5",
      "+test=alternate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/flp_model_pkg.sv",
  "macros": ["fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/ribble_flp.func.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": ["Le Gal et al., Protocol message parsing coprocessors, ACM Transactions on Embedded Computing Systems, 2014"]}
}
