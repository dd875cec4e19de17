{
  "top": "fulmar_rzf",
  "files": [
    "rtl/rzf_pkg.sv",
    "rtl/rzf_clock_gate.sv",
    "rtl/rzf_sync.sv",
    "rtl/rzf_reset_sync.sv",
    "rtl/rzf_sram_256x64.sv",
    "rtl/rzf_sram_256x32.sv",
    "rtl/rzf_lane.sv",
    "rtl/rzf_tree.sv",
    "rtl/rzf_recip.sv",
    "rtl/rzf_update.sv",
    "rtl/rzf_seq.sv",
    "rtl/rzf_chin.sv",
    "rtl/rzf_wout.sv",
    "rtl/rzf_regs.sv",
    "rtl/fulmar_rzf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fulmar_rzf_tb",
    "files": [
      "tb/fulmar_rzf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=3",
      "+test=freeze",
      "+test=start_stalls",
      "+test=registers",
      "+test=resets +seed=5",
      "+test=reset_sweep +seed=7",
      "+test=corner_a",
      "+test=corner_b"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rzf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
