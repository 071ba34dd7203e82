{
  "top": "vd_slice",
  "files": [
    "rtl/vd_reset_sync.sv",
    "rtl/vd_clock_gate.sv",
    "rtl/vd_prefix_adder.sv",
    "rtl/vd_prefix_less.sv",
    "rtl/vd_sram_256x32.sv",
    "rtl/vd_input.sv",
    "rtl/vd_tables.sv",
    "rtl/vd_pattern_metric.sv",
    "rtl/vd_bmu.sv",
    "rtl/vd_acs_state.sv",
    "rtl/vd_acs.sv",
    "rtl/vd_survivor.sv",
    "rtl/vd_sample_delay.sv",
    "rtl/vd_output.sv",
    "rtl/vd_regs.sv",
    "rtl/vd_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "reg_clk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vd_slice_tb",
    "files": [
      "tb/vd_axi_master.sv",
      "tb/vd_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=extremes",
      "+test=valid_gap",
      "+test=gate_at_release",
      "+test=random_1",
      "+test=random_2",
      "+test=random_3",
      "+test=random_4",
      "+test=registers",
      "+test=resets",
      "+test=collision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/vd_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}