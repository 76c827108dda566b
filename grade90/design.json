{
  "top": "cfr",
  "files": [
    "build/eco2/src/rtl/cfr.sv",
    "build/eco2/src/rtl/cfr_cancel.sv",
    "build/eco2/src/rtl/cfr_capture.sv",
    "build/eco2/src/rtl/cfr_clock_gate.sv",
    "build/eco2/src/rtl/cfr_core_regs.sv",
    "build/eco2/src/rtl/cfr_cpg.sv",
    "build/eco2/src/rtl/cfr_cpg_pool.sv",
    "build/eco2/src/rtl/cfr_delay.sv",
    "build/eco2/src/rtl/cfr_error.sv",
    "build/eco2/src/rtl/cfr_out_fifo.sv",
    "build/eco2/src/rtl/cfr_peak_detect.sv",
    "build/eco2/src/rtl/cfr_reg_bridge.sv",
    "build/eco2/src/rtl/cfr_regs.sv",
    "build/eco2/src/rtl/cfr_reset_sync.sv",
    "build/eco2/src/rtl/cfr_shaper.sv",
    "build/eco2/src/rtl/cfr_sram_256x32.sv",
    "build/eco2/src/rtl/cfr_sram_512x32.sv",
    "build/eco2/src/rtl/cfr_symbol_in.sv",
    "build/eco2/src/rtl/cfr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_dac",
      "period_ns": 11.111,
      "target_ns": 11.111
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
      "build/eco2/src/tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +period_ns=11.111",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11 +period_ns=11.111",
      "+test=reset_dac +verilator+rand+reset+2 +verilator+seed+31 +period_ns=11.111",
      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+47 +period_ns=11.111",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+23 +period_ns=11.111",
      "+test=phase +period_ns=11.111",
      "+test=peaks +period_ns=11.111",
      "+test=pulse +period_ns=11.111",
      "+test=capture +period_ns=11.111",
      "+test=capture_start +period_ns=11.111",
      "+test=coeffs +period_ns=11.111",
      "+test=fifo +period_ns=11.111"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/cfr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/grade90/config.mk",
    "sdc": [
      "constraints/grade90/cfr_func.sdc"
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
