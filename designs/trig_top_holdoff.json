{
  "top": "trig_top",
  "files": [
    "build/trig_top_holdoff/source/rtl/clock_gate.v",
    "build/trig_top_holdoff/source/rtl/sync_cell.v",
    "build/trig_top_holdoff/source/rtl/reset_sync.v",
    "build/trig_top_holdoff/source/rtl/sram_64x256.v",
    "build/trig_top_holdoff/source/rtl/carry_save_level.v",
    "build/trig_top_holdoff/source/rtl/prefix_adder.v",
    "build/trig_top_holdoff/source/rtl/last_mark_prefix.v",
    "build/trig_top_holdoff/source/rtl/tile_config.v",
    "build/trig_top_holdoff/source/rtl/poly_filter.v",
    "build/trig_top_holdoff/source/rtl/sample_scale.v",
    "build/trig_top_holdoff/source/rtl/level_compare.v",
    "build/trig_top_holdoff/source/rtl/trig_qualifier.v",
    "build/trig_top_holdoff/source/rtl/trig_tile.v",
    "build/trig_top_holdoff/source/rtl/hit_qualify.v",
    "build/trig_top_holdoff/source/rtl/recon_store.v",
    "build/trig_top_holdoff/source/rtl/hit_refine.v",
    "build/trig_top_holdoff/source/rtl/reg_port.v",
    "build/trig_top_holdoff/source/rtl/top_config.v",
    "build/trig_top_holdoff/source/rtl/trig_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "trig_top_tb",
    "files": [
      "models/fakeram7_64x256.v",
      "build/trig_top_holdoff/source/tb/model/tile_model.sv",
      "build/trig_top_holdoff/source/tb/model/top_model.sv",
      "build/trig_top_holdoff/source/tb/trig_top_tb.sv"
    ],
    "inc": [
      "build/trig_top_holdoff/source/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +reg_period_ns=2.5",
      "+test=random +seed=2 +channels=3 +rounds=2 +reg_phase_ns=7.1013",
      "+test=registers +reg_period_ns=1.25",
      "+test=resets",
      "+test=hits +reg_period_ns=2.5",
      "+test=refine +reg_period_ns=2.5",
      "+test=holdoff +reg_period_ns=2.5",
      "+test=holdoff_long +reg_period_ns=2.5",
      "+test=holdoff_resets",
      "+test=holdoff_window +seed=3 +second_seed=4 +second_reg_period_ns=2.5",
      "+test=reads +reg_period_ns=2.5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/top_model.sv",
  "macros": [
    "fakeram7_64x256",
    "trig_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trig_top/config.mk",
    "sdc": [
      "constraints/trig_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": 13
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Physical Design Exploration of Wire-Friendly Domain-Specific Processors for the Ångström Era, section II.2"
    ]
  }
}
