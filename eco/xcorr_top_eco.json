{
  "top": "xcorr_top",
  "files": [
    "build/eco/src/rtl/xcorr_pkg.sv",
    "build/eco/src/rtl/xcorr_sync.sv",
    "build/eco/src/rtl/xcorr_clkgate.sv",
    "build/eco/src/rtl/xcorr_sram.sv",
    "build/eco/src/rtl/xcorr_input.sv",
    "build/eco/src/rtl/xcorr_input_distribution.sv",
    "build/eco/src/rtl/xcorr_corr_pair.sv",
    "build/eco/src/rtl/xcorr_corr.sv",
    "build/eco/src/rtl/xcorr_xbar.sv",
    "build/eco/src/rtl/xcorr_bank.sv",
    "build/eco/src/rtl/xcorr_table.sv",
    "build/eco/src/rtl/xcorr_sched.sv",
    "build/eco/src/rtl/xcorr_engine.sv",
    "build/eco/src/rtl/xcorr_tracker.sv",
    "build/eco/src/rtl/xcorr_regport.sv",
    "build/eco/src/rtl/xcorr_regs.sv",
    "build/eco/src/rtl/xcorr_top.sv"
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
      "build/eco/src/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/eco/src/tb/xcorr_model.sv",
      "build/eco/src/tb/xcorr_tb.sv"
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
      "+test=dir_mask +seed=10"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/tb/xcorr_model.sv",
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
