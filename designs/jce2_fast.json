{
  "top": "jce_top",
  "files": [
    "rtl/jce_sync.sv",
    "rtl/jce_clock_gate.sv",
    "rtl/jce_sram_256x128.sv",
    "rtl/jce_sram_256x64.sv",
    "rtl/jce_window.sv",
    "rtl/jce_fetch.sv",
    "rtl/jce_escape.sv",
    "rtl/jce_compact.sv",
    "rtl/jce_caster.sv",
    "rtl/jce_pow5_table.sv",
    "rtl/jce_timestamp.sv",
    "rtl/jce_result.sv",
    "rtl/jce_regs.sv",
    "rtl/jce_reg_port.sv",
    "rtl/jce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.855,
      "target_ns": 0.855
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
      "build/jce2_fast/src/tb/jce_tb.sv"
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
    "JCE_N_CASTERS=2",
    "JCE_REVISION"
  ]
}
