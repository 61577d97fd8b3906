{
  "top": "asu_lane",
  "files": [
    "rtl/asu_lane.sv",
    "rtl/asu_lane_config.sv",
    "rtl/asu_selector.sv",
    "rtl/asu_counter.sv",
    "rtl/asu_prefix_adder.sv",
    "rtl/asu_clock_gate.sv",
    "rtl/asu_ram_256x128.sv",
    "rtl/asu_ram_256x64.sv",
    "rtl/asu_regfile_128x64.sv"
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
      "rtl/asu_pool.sv",
      "rtl/asu_pool_request.sv",
      "rtl/asu_pool_pair.sv",
      "rtl/asu_pool_bank.sv",
      "rtl/asu_pool_clear_reg.sv",
      "rtl/asu_pool_return.sv",
      "rtl/asu_pool_cfg.sv",
      "rtl/asu.sv",
      "rtl/asu_top_match_reg.sv",
      "rtl/asu_top_action_reg.sv",
      "rtl/asu_ahb_slave.sv",
      "rtl/asu_cfg_ctrl.sv",
      "rtl/asu_sync.sv",
      "rtl/asu_reset_sync.sv",
      "model/asu_model.sv",
      "tb/asu_tb.sv"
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
      "+test=member_write"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/asu_model.sv",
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