{
  "top": "duffel_mcs",
  "files": [
    "build/eco/src/rtl/mcs_sync.sv",
    "build/eco/src/rtl/mcs_clock_gate.sv",
    "build/eco/src/rtl/mcs_sram_256x64.sv",
    "build/eco/src/rtl/mcs_rf_64x64.sv",
    "build/eco/src/rtl/mcs_hint.sv",
    "build/eco/src/rtl/mcs_filter_bank.sv",
    "build/eco/src/rtl/mcs_filter.sv",
    "build/eco/src/rtl/mcs_accuracy.sv",
    "build/eco/src/rtl/mcs_regs.sv",
    "build/eco/src/rtl/mcs_reg_cdc.sv",
    "build/eco/src/rtl/mcs_ingress.sv",
    "build/eco/src/rtl/mcs_queue.sv",
    "build/eco/src/rtl/mcs_picker.sv",
    "build/eco/src/rtl/mcs_cmd_out.sv",
    "build/eco/src/rtl/mcs_cancel.sv",
    "build/eco/src/rtl/duffel_mcs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "duffel_mcs_tb",
    "files": ["build/eco/src/tb/duffel_mcs_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=meet +cases=build/eco/src/tests/cases",
      "+test=cancel_stall +cases=build/eco/src/tests/cases",
      "+test=one_sub +cases=build/eco/src/tests/cases",
      "+test=filter +cases=build/eco/src/tests/cases",
      "+test=rowhit_band +cases=build/eco/src/tests/cases",
      "+test=accuracy +cases=build/eco/src/tests/cases",
      "+test=random +cases=build/eco/src/tests/cases",
      "+test=review +cases=build/eco/src/tests/cases",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/mcs_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/duffel_mcs_func.sdc"]
  },
  "goal": {"figure": "bench_accept_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Prefetch-Aware DRAM Controllers (Lee, Mutlu, Narasiman, Patt), slides Adaptive Prefetch Scheduling (APS) and Adaptive Prefetch Dropping (APD)"]}
}
