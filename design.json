{
  "top": "dunoon_mpp",
  "files": [
    "rtl/mpp_pkg.sv",
    "rtl/dunoon_mpp.sv",
    "rtl/mpp_clock_gate.sv",
    "rtl/mpp_cost_unit.sv",
    "rtl/mpp_error_flags.sv",
    "rtl/mpp_forward_convert.sv",
    "rtl/mpp_input_buffer.sv",
    "rtl/mpp_inverse_convert.sv",
    "rtl/mpp_lane.sv",
    "rtl/mpp_path.sv",
    "rtl/mpp_predictor.sv",
    "rtl/mpp_rate_port.sv",
    "rtl/mpp_regroup.sv",
    "rtl/mpp_row_memory.sv",
    "rtl/mpp_sequencer.sv",
    "rtl/mpp_source_port.sv"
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
    "sync": true
  },
  "bench": {
    "top": "dunoon_mpp_tb",
    "files": [
      "tests/bench/dunoon_mpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=arith",
      "+test=random",
      "+test=workload",
      "+test=errors",
      "+test=reset",
      "+test=slice128",
      "+test=slice4096",
      "+test=overlap",
      "+test=rows",
      "+test=source",
      "+test=bank",
      "+test=dropped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
