{
  "top": "dfe_lane",
  "files": [
    "build/dfe_lane_g56_r15/source/rtl/dfe_pkg.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_adapt.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_clock_gate.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_control.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_hist_ram.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_histogram.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_lane.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_raw_pipe.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_registers.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_reset_sync.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_reset_tree.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_resolver.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_ring_node.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_ring_port.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_stage.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_sync2.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_tile.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_tile_candidates.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_tile_coefficients.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_tile_correlation.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_tile_tail_sum.sv",
    "build/dfe_lane_g56_r15/source/rtl/dfe_tile_tentative.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8571,
      "target_ns": 0.8571
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_lane_tb",
    "files": [
      "build/dfe_lane_metal/source/tb/dfe_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dfe_lane_metal/source/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=ring +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=hist +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=interval +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=adapt +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=rails +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=drain +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=reset_clk +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=reset_pulse +cases=build/dfe_lane_metal/source/tests/cases",
      "+test=reset_ring +cases=build/dfe_lane_metal/source/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dfe_lane_metal/source/model/dfe_model.py",
  "macros": [
    "fakeram7_256x32",
    "dfe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_lane/g56.mk",
    "sdc": [
      "constraints/dfe_lane_g56.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
