{
  "top": "ibc_lane",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/ibc_lane.sv",
    "rtl/ibc_lane_address.sv",
    "rtl/ibc_lane_cost.sv",
    "rtl/ibc_lane_gather.sv",
    "rtl/ibc_lane_original.sv",
    "rtl/ibc_lane_satd.sv",
    "rtl/ibc_lane_setup.sv",
    "rtl/ibc_lane_window.sv",
    "rtl/ibc_sram_128x64.sv",
    "rtl/ibc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ibc_search_tb",
    "files": [
      "rtl/ibc_broadcast.sv",
      "rtl/ibc_candidate.sv",
      "rtl/ibc_compare.sv",
      "rtl/ibc_fifo.sv",
      "rtl/ibc_map.sv",
      "rtl/ibc_prediction.sv",
      "rtl/ibc_registers.sv",
      "rtl/ibc_reset_sync.sv",
      "rtl/ibc_return.sv",
      "rtl/ibc_search.sv",
      "rtl/ibc_sequencer.sv",
      "rtl/ibc_write_buffer.sv",
      "model/ibc_model_pkg.sv",
      "tb/ibc_stimulus_pkg.sv",
      "tb/ibc_search_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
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
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ibc_model_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ibc_lane/config.mk",
    "sdc": [
      "constraints/ibc_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
