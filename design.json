{
  "top": "lielupe_ce",
  "files": [
    "rtl/lielupe_pkg.sv",
    "rtl/solve_program_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/cfg_regs.sv",
    "rtl/dmrs_in.sv",
    "rtl/gold_seq.sv",
    "rtl/ls_unit.sv",
    "rtl/rb_buffer.sv",
    "rtl/cov_unit.sv",
    "rtl/tracker.sv",
    "rtl/front_end.sv",
    "rtl/isqrt_unit.sv",
    "rtl/solve_regfile.sv",
    "rtl/solve_lane.sv",
    "rtl/solve_seq.sv",
    "rtl/solve_field_round.sv",
    "rtl/solve_record.sv",
    "rtl/solve_engine.sv",
    "rtl/weight_buffer.sv",
    "rtl/pass_through.sv",
    "rtl/lielupe_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.034,
      "target_ns": 2.034
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lielupe_ce_tb",
    "files": [
      "tb/lielupe_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=axi",
      "+test=config",
      "+test=contention",
      "+test=errors",
      "+test=inflight",
      "+test=resets_core",
      "+test=resets_cfg",
      "+test=saturation",
      "+test=resets_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets_cfg +power_up=alone +verilator+rand+reset+2 +verilator+seed+6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lielupe_model.h",
  "macros": [
    {
      "name": "fakeram_256x128"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
