{
  "top": "asu_lane",
  "files": [
    "build/revc/src/rtl/asu_lane.sv",
    "build/revc/src/rtl/asu_lane_config.sv",
    "build/revc/src/rtl/asu_selector.sv",
    "build/revc/src/rtl/asu_counter.sv",
    "build/revc/src/rtl/asu_prefix_adder.sv",
    "build/revc/src/rtl/asu_clock_gate.sv",
    "build/revc/src/rtl/asu_ram_256x128.sv",
    "build/revc/src/rtl/asu_ram_256x64.sv",
    "build/revc/src/rtl/asu_regfile_128x64.sv"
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
    "top": "asu_tb",
    "files": [
      "build/revc/src/rtl/asu_pool.sv",
      "build/revc/src/rtl/asu_pool_request.sv",
      "build/revc/src/rtl/asu_pool_pair.sv",
      "build/revc/src/rtl/asu_pool_bank.sv",
      "build/revc/src/rtl/asu_pool_clear_reg.sv",
      "build/revc/src/rtl/asu_pool_return.sv",
      "build/revc/src/rtl/asu_pool_cfg.sv",
      "build/revc/src/rtl/asu.sv",
      "build/revc/src/rtl/asu_top_match_reg.sv",
      "build/revc/src/rtl/asu_top_action_reg.sv",
      "build/revc/src/rtl/asu_ahb_slave.sv",
      "build/revc/src/rtl/asu_cfg_ctrl.sv",
      "build/revc/src/rtl/asu_sync.sv",
      "build/revc/src/rtl/asu_reset_sync.sv",
      "build/revc/src/model/asu_model.sv",
      "build/revc/src/tb/asu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=selection",
      "+test=counters",
      "+test=pool",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=short_reset",
      "+test=member_write",
      "+test=saturation",
      "+test=saturation_flag"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "build/revc/src/model/asu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/asu_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
