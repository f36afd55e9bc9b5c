{
  "top": "jce_top",
  "files": [
    "build/jce2_rev/src/rtl/jce_sync.sv",
    "build/jce2_rev/src/rtl/jce_clock_gate.sv",
    "build/jce2_rev/src/rtl/jce_sram_256x128.sv",
    "build/jce2_rev/src/rtl/jce_sram_256x64.sv",
    "build/jce2_rev/src/rtl/jce_window.sv",
    "build/jce2_rev/src/rtl/jce_fetch.sv",
    "build/jce2_rev/src/rtl/jce_escape.sv",
    "build/jce2_rev/src/rtl/jce_compact.sv",
    "build/jce2_rev/src/rtl/jce_caster.sv",
    "build/jce2_rev/src/rtl/jce_pow5_table.sv",
    "build/jce2_rev/src/rtl/jce_timestamp.sv",
    "build/jce2_rev/src/rtl/jce_result.sv",
    "build/jce2_rev/src/rtl/jce_regs.sv",
    "build/jce2_rev/src/rtl/jce_reg_port.sv",
    "build/jce2_rev/src/rtl/jce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "jce_tb",
    "files": [
      "build/jce2_rev/src/tb/jce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strings",
      "+test=numbers",
      "+test=timestamps",
      "+test=errors",
      "+test=stalls",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=mixed",
      "+test=random",
      "+test=revision"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/jce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_float_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "JCE_N_CASTERS=2"
  ]
}
