{
  "top": "galium_vdsp8",
  "files": [
    "rtl/galium_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/regfile.sv",
    "rtl/acc_file.sv",
    "rtl/mac_lane.sv",
    "rtl/datapath.sv",
    "rtl/scheduler.sv",
    "rtl/decode.sv",
    "rtl/frame_tracker.sv",
    "rtl/port_arbiter.sv",
    "rtl/bank_arbiter.sv",
    "rtl/op_store.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/load_port.sv",
    "rtl/cfg_port.sv",
    "rtl/core_regs.sv",
    "rtl/galium_vdsp8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.69,
      "target_ns": 40.69
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galium_vdsp_tb",
    "files": [
      "tb/galium_vdsp_tb.sv"
    ],
    "inc": [],
    "defines": {
      "GALIUM_DUT": "galium_vdsp8"
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +case=random1",
      "+test=random +case=random2",
      "+test=backpressure",
      "+test=discard",
      "+test=load",
      "+test=regport",
      "+test=conflict",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/galium_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/galium_vdsp8_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
