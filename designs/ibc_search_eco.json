{
  "top": "ibc_search",
  "files": [
    "build/eco/tree/rtl/ibc_pkg.sv",
    "build/eco/tree/rtl/ibc_lane.sv",
    "build/eco/tree/rtl/ibc_lane_address.sv",
    "build/eco/tree/rtl/ibc_lane_cost.sv",
    "build/eco/tree/rtl/ibc_lane_gather.sv",
    "build/eco/tree/rtl/ibc_lane_original.sv",
    "build/eco/tree/rtl/ibc_lane_satd.sv",
    "build/eco/tree/rtl/ibc_lane_setup.sv",
    "build/eco/tree/rtl/ibc_lane_window.sv",
    "build/eco/tree/rtl/ibc_sram_128x64.sv",
    "build/eco/tree/rtl/ibc_clock_gate.sv",
    "build/eco/tree/rtl/ibc_broadcast.sv",
    "build/eco/tree/rtl/ibc_candidate.sv",
    "build/eco/tree/rtl/ibc_compare.sv",
    "build/eco/tree/rtl/ibc_fifo.sv",
    "build/eco/tree/rtl/ibc_map.sv",
    "build/eco/tree/rtl/ibc_prediction.sv",
    "build/eco/tree/rtl/ibc_registers.sv",
    "build/eco/tree/rtl/ibc_reset_sync.sv",
    "build/eco/tree/rtl/ibc_return.sv",
    "build/eco/tree/rtl/ibc_search.sv",
    "build/eco/tree/rtl/ibc_sequencer.sv",
    "build/eco/tree/rtl/ibc_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibc_search_tb",
    "files": [
      "build/eco/tree/model/ibc_model_pkg.sv",
      "build/eco/tree/tb/ibc_stimulus_pkg.sv",
      "build/eco/tree/tb/ibc_search_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=review",
      "+test=writes",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=registers",
      "+test=latency",
      "+test=workload",
      "+test=random +seed=1",
      "+test=eco"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/model/ibc_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "ibc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibc_search/config.mk",
    "sdc": [
      "constraints/ibc_search.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
