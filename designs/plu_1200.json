{
  "top": "plu",
  "files": [
    "rtl/plu_clock_gate.sv",
    "rtl/plu_sync.sv",
    "rtl/plu_reset_sync.sv",
    "rtl/plu_eco_and.sv",
    "rtl/plu_eco_or.sv",
    "rtl/plu_sram.sv",
    "rtl/plu_request.sv",
    "rtl/plu_grant.sv",
    "rtl/plu_write_buffer.sv",
    "rtl/plu_mode_ctrl.sv",
    "rtl/plu_bank_array.sv",
    "rtl/plu_crossbar.sv",
    "rtl/plu_ahb_slave.sv",
    "rtl/plu_round_hclk.sv",
    "rtl/plu_round_clk.sv",
    "rtl/plu_counters.sv",
    "rtl/plu_ctrl.sv",
    "rtl/plu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "plu_tb",
    "files": ["tb/plu_model.sv", "tb/plu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=modes", "+test=conflicts", "+test=writes", "+test=mode_change",
                 "+test=ahb", "+test=reset_core", "+test=reset_bus", "+test=cases", "+test=case_rounds",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/plu_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/plu_1200_func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
