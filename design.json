{
  "top": "dfe_lane",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/dfe_adapt.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_control.sv",
    "rtl/dfe_hist_ram.sv",
    "rtl/dfe_histogram.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_raw_pipe.sv",
    "rtl/dfe_registers.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_reset_tree.sv",
    "rtl/dfe_resolver.sv",
    "rtl/dfe_ring_node.sv",
    "rtl/dfe_ring_port.sv",
    "rtl/dfe_stage.sv",
    "rtl/dfe_sync2.sv",
    "rtl/dfe_tile.sv",
    "rtl/dfe_tile_candidates.sv",
    "rtl/dfe_tile_coefficients.sv",
    "rtl/dfe_tile_correlation.sv",
    "rtl/dfe_tile_tail_sum.sv",
    "rtl/dfe_tile_tentative.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9033,
      "target_ns": 0.9033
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
      "tb/dfe_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=hist",
      "+test=adapt",
      "+test=rails",
      "+test=drain",
      "+test=reset_clk",
      "+test=reset_pulse",
      "+test=reset_ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "fakeram7_256x32",
    "dfe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_lane/config.mk",
    "sdc": [
      "constraints/dfe_lane.func.sdc"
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
