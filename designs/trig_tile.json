{
  "top": "trig_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/carry_save_level.v",
    "rtl/prefix_adder.v",
    "rtl/last_mark_prefix.v",
    "rtl/tile_config.v",
    "rtl/poly_filter.v",
    "rtl/sample_scale.v",
    "rtl/level_compare.v",
    "rtl/trig_qualifier.v",
    "rtl/trig_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trig_tile_tb",
    "files": [
      "tb/model/tile_model.sv",
      "tb/trig_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=gaps",
      "+test=sums",
      "+test=scaling",
      "+test=widths",
      "+test=machines",
      "+test=reconfig",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/trig_tile/config.mk",
    "sdc": [
      "constraints/trig_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Physical Design Exploration of Wire-Friendly Domain-Specific Processors for the Ångström Era, section II.2"
    ]
  }
}