{
  "top": "plu",
  "files": [
    "build/a1/rtl/plu_clock_gate.sv",
    "build/a1/rtl/plu_sync.sv",
    "build/a1/rtl/plu_reset_sync.sv",
    "build/a1/rtl/plu_eco_and.sv",
    "build/a1/rtl/plu_eco_or.sv",
    "build/a1/rtl/plu_sram.sv",
    "build/a1/rtl/plu_request.sv",
    "build/a1/rtl/plu_grant.sv",
    "build/a1/rtl/plu_write_buffer.sv",
    "build/a1/rtl/plu_write_force.sv",
    "build/a1/rtl/plu_mode_ctrl.sv",
    "build/a1/rtl/plu_bank_array.sv",
    "build/a1/rtl/plu_crossbar.sv",
    "build/a1/rtl/plu_ahb_slave.sv",
    "build/a1/rtl/plu_round_hclk.sv",
    "build/a1/rtl/plu_round_clk.sv",
    "build/a1/rtl/plu_counters.sv",
    "build/a1/rtl/plu_ctrl.sv",
    "build/a1/rtl/plu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "plu_tb",
    "files": [
      "build/a1/tb/plu_model.sv",
      "build/a1/tb/plu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=a1",
      "+test=forced +revision=a1",
      "+test=cases +revision=a1",
      "+test=writes +revision=a1",
      "+test=conflicts +revision=a1",
      "+test=modes +revision=a1",
      "+test=mode_change +revision=a1",
      "+test=ahb +revision=a1",
      "+test=reset_core +revision=a1",
      "+test=reset_bus +revision=a1",
      "+test=random +seed=1 +revision=a1",
      "+test=case_rounds +revision=a1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/a1/tb/plu_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/plu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
