{
  "top": "prse_small_case",
  "files": [
    "tests/cases/rtl_random/prse_small_case.sv",
    "tests/cases/rtl_random/prse_small_products.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tests/cases/rtl_random/config.mk",
    "sdc": [
      "tests/cases/rtl_random/prse_small_case.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
