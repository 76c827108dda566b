{
  "top": "cfr",
  "files": [
    "build/r16/src/rtl/cfr.sv",
    "build/r16/src/rtl/cfr_cancel.sv",
    "build/r16/src/rtl/cfr_capture.sv",
    "build/r16/src/rtl/cfr_clock_gate.sv",
    "build/r16/src/rtl/cfr_core_regs.sv",
    "build/r16/src/rtl/cfr_cpg.sv",
    "build/r16/src/rtl/cfr_cpg_pool.sv",
    "build/r16/src/rtl/cfr_delay.sv",
    "build/r16/src/rtl/cfr_error.sv",
    "build/r16/src/rtl/cfr_out_fifo.sv",
    "build/r16/src/rtl/cfr_peak_detect.sv",
    "build/r16/src/rtl/cfr_reg_bridge.sv",
    "build/r16/src/rtl/cfr_regs.sv",
    "build/r16/src/rtl/cfr_reset_sync.sv",
    "build/r16/src/rtl/cfr_revision.sv",
    "build/r16/src/rtl/cfr_shaper.sv",
    "build/r16/src/rtl/cfr_sram_256x32.sv",
    "build/r16/src/rtl/cfr_sram_512x32.sv",
    "build/r16/src/rtl/cfr_symbol_in.sv",
    "build/r16/src/rtl/cfr_sync.sv",
    "build/r16/src/rtl/cfr_tie.sv"
  ],
  "inc": [],
  "defines": {
    "CFR_GRADE": 75
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_dac",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dac_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfr_tb",
    "files": [
      "build/r16/src/tb/cfr_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CFR_GRADE": 75,
      "CFR_METAL": 0
    },
    "data": [
      "build/r16/src/tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_dac +verilator+rand+reset+2 +verilator+seed+31",
      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+47",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+23",
      "+test=phase",
      "+test=peaks",
      "+test=pulse",
      "+test=capture",
      "+test=capture_start",
      "+test=coeffs",
      "+test=fifo"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r16/src/model/cfr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/r16/config.mk",
    "sdc": [
      "constraints/cfr_func.sdc"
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
