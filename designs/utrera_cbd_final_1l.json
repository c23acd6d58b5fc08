{
  "top": "utrera_cbd",
  "files": [
    "rtl/cbd_sync.sv",
    "rtl/cbd_reset_sync.sv",
    "rtl/cbd_clock_gate.sv",
    "rtl/cbd_macro_clock_gate.sv",
    "rtl/cbd_sram_library.sv",
    "rtl/cbd_sram_gather.sv",
    "rtl/cbd_input_fifo.sv",
    "rtl/cbd_unpacker.sv",
    "rtl/cbd_page_sequencer.sv",
    "rtl/cbd_page_library.sv",
    "rtl/cbd_gather_buffer.sv",
    "rtl/cbd_lane_datapath.sv",
    "rtl/cbd_lane.sv",
    "rtl/cbd_outlier_path.sv",
    "rtl/cbd_output_buffer.sv",
    "rtl/cbd_ring_core_registers.sv",
    "rtl/cbd_ring_node.sv",
    "rtl/utrera_cbd.sv"
  ],
  "inc": [],
  "defines": {
    "CBD_OUTLIERS": 1,
    "CBD_LANES": 1,
    "CBD_MACRO_GATES": 1
  },
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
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
    "top": "utrera_cbd_tb",
    "files": [
      "tb/cbd_model_pkg.sv",
      "tb/utrera_cbd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=stall",
      "+test=groups",
      "+test=fill",
      "+test=malformed",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cbd_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/utrera_cbd_func.sdc"
    ],
    "clock_tree": "builder"
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
