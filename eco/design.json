{
  "top": "kainji_eq",
  "files": [
    "build/eco/src/rtl/acs_stage.sv",
    "build/eco/src/rtl/acs_step.sv",
    "build/eco/src/rtl/ann_queue.sv",
    "build/eco/src/rtl/branch_unit.sv",
    "build/eco/src/rtl/burst_ctrl.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/csa_tree.sv",
    "build/eco/src/rtl/dec_output.sv",
    "build/eco/src/rtl/delay_line.sv",
    "build/eco/src/rtl/delay_pipe.sv",
    "build/eco/src/rtl/delay_ram.sv",
    "build/eco/src/rtl/ffe.sv",
    "build/eco/src/rtl/ffe_lane.sv",
    "build/eco/src/rtl/kainji_eq.sv",
    "build/eco/src/rtl/lms_lane.sv",
    "build/eco/src/rtl/mlse.sv",
    "build/eco/src/rtl/pkt_decoder.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/smp_input.sv",
    "build/eco/src/rtl/tap_store_ram.sv",
    "build/eco/src/rtl/tap_update.sv",
    "build/eco/src/rtl/trainer.sv"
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
      "build/eco/src/tb/kainji_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=reset_idle +cases=build/eco/src/tests/cases",
      "+test=reset_traffic +cases=build/eco/src/tests/cases",
      "+test=reset_repeat +cases=build/eco/src/tests/cases",
      "+test=collisions +cases=build/eco/src/tests/cases",
      "+test=limits +cases=build/eco/src/tests/cases",
      "+test=lanes +cases=build/eco/src/tests/cases",
      "+test=gaps +cases=build/eco/src/tests/cases",
      "+test=return +cases=build/eco/src/tests/cases",
      "+test=absent +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=soft_scale +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/kainji_model.py",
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
