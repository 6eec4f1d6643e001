{
  "top": "xcorr_top",
  "files": [
    "rtl/xcorr_pkg.sv",
    "rtl/xcorr_sync.sv",
    "rtl/xcorr_clkgate.sv",
    "rtl/xcorr_sram.sv",
    "rtl/xcorr_input.sv",
    "rtl/xcorr_input_distribution.sv",
    "rtl/xcorr_corr_pair.sv",
    "rtl/xcorr_corr.sv",
    "rtl/xcorr_xbar.sv",
    "rtl/xcorr_bank.sv",
    "rtl/xcorr_table.sv",
    "rtl/xcorr_sched.sv",
    "rtl/xcorr_engine.sv",
    "rtl/xcorr_tracker.sv",
    "rtl/xcorr_regport.sv",
    "rtl/xcorr_regs.sv",
    "rtl/xcorr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcorr_tb",
    "files": [
      "tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/xcorr_model.sv",
      "tb/xcorr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=freeze +seed=2",
      "+test=resets +seed=3",
      "+test=config +seed=4",
      "+test=table +seed=5",
      "+test=framing +seed=6",
      "+test=registers +seed=7",
      "+test=tracker +seed=8",
      "+test=modes +seed=9",
      "+test=dir_mask +seed=10",
      "+test=reset_access +seed=11",
      "+test=second_freeze +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xcorr_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "xcorr_corr"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/xcorr_top/config.mk",
    "sdc": [
      "constraints/xcorr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
