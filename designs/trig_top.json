{
  "top": "trig_top",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_64x256.v",
    "rtl/carry_save_level.v",
    "rtl/prefix_adder.v",
    "rtl/last_mark_prefix.v",
    "rtl/tile_config.v",
    "rtl/poly_filter.v",
    "rtl/sample_scale.v",
    "rtl/level_compare.v",
    "rtl/trig_qualifier.v",
    "rtl/trig_tile.v",
    "rtl/hit_qualify.v",
    "rtl/recon_store.v",
    "rtl/hit_refine.v",
    "rtl/reg_port.v",
    "rtl/top_config.v",
    "rtl/trig_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tb/model/tile_model.sv",
      "tb/model/top_model.sv",
      "tb/trig_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +reg_period_ns=2.5",
      "+test=random +seed=2 +channels=3 +rounds=2 +reg_phase_ns=7.1013 +period_ns=0.8889",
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
