{
  "top": "prse",
  "files": [
    "rtl/prse_pkg.sv",
    "rtl/prse.sv",
    "rtl/prse_apb.sv",
    "rtl/prse_back.sv",
    "rtl/prse_clock_gate.sv",
    "rtl/prse_collect.sv",
    "rtl/prse_core_control.sv",
    "rtl/prse_correlator.sv",
    "rtl/prse_dispatch.sv",
    "rtl/prse_egress.sv",
    "rtl/prse_estimate_store.sv",
    "rtl/prse_front.sv",
    "rtl/prse_grid.sv",
    "rtl/prse_grid_reader.sv",
    "rtl/prse_ingress.sv",
    "rtl/prse_lane.sv",
    "rtl/prse_lane_adder.sv",
    "rtl/prse_lane_mac.sv",
    "rtl/prse_lane_multiplier.sv",
    "rtl/prse_lane_pivot.sv",
    "rtl/prse_profile.sv",
    "rtl/prse_reciprocal.sv",
    "rtl/prse_reference.sv",
    "rtl/prse_reset_sync.sv",
    "rtl/prse_secded_decoder.sv",
    "rtl/prse_secded_encoder.sv",
    "rtl/prse_sram_2048x39.sv",
    "rtl/prse_sram_256x128.sv",
    "rtl/prse_sram_256x32.sv",
    "rtl/prse_sync.sv",
    "rtl/prse_toggle_receiver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prse_tb",
    "files": [
      "tb/prse_tb_fault_pkg.sv",
      "tb/prse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=occasions",
      "+test=resets +verilator+rand+reset+2",
      "+test=resets +seed=6",
      "+test=framing",
      "+test=grid_errors",
      "+test=stalls",
      "+test=profile",
      "+test=registers",
      "+test=tap_restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prse_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/prse_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_rate_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
