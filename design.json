{
  "top": "nfa_engine",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/class_ram.sv",
    "rtl/tile/tile_config.sv",
    "rtl/tile/tile_source_select.sv",
    "rtl/tile/tile_repeat.sv",
    "rtl/tile/tile_update.sv",
    "rtl/tile/tile_first_set.sv",
    "rtl/tile/tile_snapshot_queue.sv",
    "rtl/tile/tile_match.sv",
    "rtl/tile/nfa_tile.sv",
    "rtl/top/stream_converter.sv",
    "rtl/top/class_stage.sv",
    "rtl/top/event_skid.sv",
    "rtl/top/event_merge.sv",
    "rtl/top/match_queue.sv",
    "rtl/top/march_bist.sv",
    "rtl/top/core_registers.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/nfa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nfa_engine_tb",
    "files": [
      "model/nfa_model.sv",
      "tb/nfa_tb_pkg.sv",
      "tb/nfa_engine_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=halts",
      "+test=many_accepts",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=bist +sram_fault=5",
      "+test=virus"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nfa_model.sv",
  "macros": [
    "fakeram7_256x32",
    "nfa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nfa_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
