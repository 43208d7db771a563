{
  "top": "kainji_eq",
  "files": [
    "rtl/acs_stage.sv",
    "rtl/acs_step.sv",
    "rtl/ann_queue.sv",
    "rtl/branch_unit.sv",
    "rtl/burst_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/csa_tree.sv",
    "rtl/dec_output.sv",
    "rtl/delay_line.sv",
    "rtl/delay_pipe.sv",
    "rtl/delay_ram.sv",
    "rtl/ffe.sv",
    "rtl/ffe_lane.sv",
    "rtl/kainji_eq.sv",
    "rtl/lms_lane.sv",
    "rtl/mlse.sv",
    "rtl/pkt_decoder.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/smp_input.sv",
    "rtl/tap_store_ram.sv",
    "rtl/tap_update.sv",
    "rtl/trainer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kainji_eq_tb",
    "files": [
      "tb/kainji_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_idle",
      "+test=reset_traffic",
      "+test=reset_repeat",
      "+test=collisions",
      "+test=limits",
      "+test=lanes",
      "+test=gaps",
      "+test=return",
      "+test=absent",
      "+test=registers",
      "+test=soft_scale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kainji_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_symbols_per_advance",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
