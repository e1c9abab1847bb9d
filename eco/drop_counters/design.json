{
  "top": "ribble_flp",
  "files": [
    "build/ribble_flp_drops/src/rtl/flp_clock_gate.sv",
    "build/ribble_flp_drops/src/rtl/flp_sync.sv",
    "build/ribble_flp_drops/src/rtl/flp_reset_sync.sv",
    "build/ribble_flp_drops/src/rtl/flp_clock_mux.sv",
    "build/ribble_flp_drops/src/rtl/flp_sram_desc.sv",
    "build/ribble_flp_drops/src/rtl/flp_sram_bank.sv",
    "build/ribble_flp_drops/src/rtl/flp_match_table.sv",
    "build/ribble_flp_drops/src/rtl/flp_descriptor_table.sv",
    "build/ribble_flp_drops/src/rtl/flp_framer.sv",
    "build/ribble_flp_drops/src/rtl/flp_crossbar_control.sv",
    "build/ribble_flp_drops/src/rtl/flp_crossbar.sv",
    "build/ribble_flp_drops/src/rtl/flp_queue.sv",
    "build/ribble_flp_drops/src/rtl/flp_bist.sv",
    "build/ribble_flp_drops/src/rtl/flp_ring_node.sv",
    "build/ribble_flp_drops/src/rtl/flp_config.sv",
    "build/ribble_flp_drops/src/rtl/ribble_flp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ribble_flp_tb",
    "files": [
      "macros/flp_sram_fault_pkg.sv",
      "macros/fakeram7_128x64.sv",
      "macros/fakeram7_64x256.sv",
      "build/ribble_flp_drops/src/model/flp_model_pkg.sv",
      "build/ribble_flp_drops/src/tb/ribble_flp_tb.sv"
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
  "model": "build/ribble_flp_drops/src/model/flp_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ribble_flp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Le Gal et al., Protocol message parsing coprocessors, ACM Transactions on Embedded Computing Systems, 2014"
    ]
  }
}