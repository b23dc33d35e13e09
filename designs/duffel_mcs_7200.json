{
  "top": "duffel_mcs",
  "files": [
    "rtl/mcs_sync.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_sram_256x64.sv",
    "rtl/mcs_rf_64x64.sv",
    "rtl/mcs_hint.sv",
    "rtl/mcs_filter_bank.sv",
    "rtl/mcs_filter.sv",
    "rtl/mcs_accuracy.sv",
    "rtl/mcs_regs.sv",
    "rtl/mcs_reg_cdc.sv",
    "rtl/mcs_ingress.sv",
    "rtl/mcs_queue.sv",
    "rtl/mcs_picker.sv",
    "rtl/mcs_cmd_out.sv",
    "rtl/mcs_cancel.sv",
    "rtl/duffel_mcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "duffel_mcs_tb",
    "files": [
      "tb/duffel_mcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=meet+reg_drop",
      "+test=cancel_stall+reg_reads",
      "+test=one_sub+reg_c0_write+reg_c0_read",
      "+test=filter+rowhit_band",
      "+test=accuracy+reg_policy+reg_interval",
      "+test=random",
      "+test=review",
      "+test=reg_counters",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/mcs_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/duffel_mcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Prefetch-Aware DRAM Controllers (Lee, Mutlu, Narasiman, Patt), slides Adaptive Prefetch Scheduling (APS) and Adaptive Prefetch Dropping (APD)"
    ]
  }
}
