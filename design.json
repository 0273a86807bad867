{
  "top": "iba",
  "files": [
    "rtl/iba_clock_gate.sv",
    "rtl/iba_reset_sync.sv",
    "rtl/iba_sram_data.sv",
    "rtl/iba_sram_link.sv",
    "rtl/iba_freemap.sv",
    "rtl/iba_admission.sv",
    "rtl/iba_ingress.sv",
    "rtl/iba_queue.sv",
    "rtl/iba_scheduler.sv",
    "rtl/iba_staging.sv",
    "rtl/iba_lanes.sv",
    "rtl/iba_config.sv",
    "rtl/iba_bist.sv",
    "rtl/iba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iba_tb",
    "files": [
      "model/iba_model.sv",
      "tb/iba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=four_ports",
      "+test=single_queue",
      "+test=pause",
      "+test=admission",
      "+test=config",
      "+test=reset",
      "+test=bist",
      "+test=short_packets",
      "+test=lanes",
      "+test=fairness",
      "+test=port_shares+port_caps+lane_rates+pool_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iba_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_four_port_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
