{
  "top": "ecs_top",
  "files": [
    "rtl/ecs_sram_256x32.sv",
    "rtl/ecs_sram_256x64.sv",
    "rtl/ecs_clock_gate.sv",
    "rtl/ecs_sync.sv",
    "rtl/ecs_reset_sync.sv",
    "rtl/ecs_status_intake.sv",
    "rtl/ecs_flow_bank.sv",
    "rtl/ecs_finish_pipe.sv",
    "rtl/ecs_slot_map.sv",
    "rtl/ecs_wheel.sv",
    "rtl/ecs_credit_emitter.sv",
    "rtl/ecs_regs.sv",
    "rtl/ecs_apb_bridge.sv",
    "rtl/ecs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ecs_tb",
    "files": ["tb/ecs_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/workload.mem",
      "tests/cases/activation.mem",
      "tests/cases/pacing.mem",
      "tests/cases/xoff.mem",
      "tests/cases/backpressure.mem",
      "tests/cases/spill.mem",
      "tests/cases/overload.mem",
      "tests/cases/status.mem",
      "tests/cases/workload_bank.mem",
      "tests/cases/blocked.mem",
      "tests/cases/retries.mem"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=activation",
      "+test=pacing",
      "+test=xoff",
      "+test=backpressure",
      "+test=spill",
      "+test=overload",
      "+test=status",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=early"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ecs_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/ecs_func.sdc", "flow/ecs_drivers.sdc"]},
  "goal": {"figure": "bench_credits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Understanding crossbar fabrics and the iSLIP algorithm", "What is VOQ and why you should care? Part 3"]}
}
