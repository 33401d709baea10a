{
  "top": "shell_tester",
  "files": [
    "build/eco2/src/rtl/common/clock_gate.sv",
    "build/eco2/src/rtl/common/reset_sync.sv",
    "build/eco2/src/rtl/common/sync_bit.sv",
    "build/eco2/src/rtl/tile/shell_beat_control.sv",
    "build/eco2/src/rtl/tile/shell_frame_engine.sv",
    "build/eco2/src/rtl/tile/shell_frame_multiplier.sv",
    "build/eco2/src/rtl/tile/shell_lane.sv",
    "build/eco2/src/rtl/tile/shell_reciprocal.sv",
    "build/eco2/src/rtl/tile/shell_segment.sv",
    "build/eco2/src/rtl/tile/shell_tile.sv",
    "build/eco2/src/rtl/tile/shell_tile_input.sv",
    "build/eco2/src/rtl/top/broadcast.sv",
    "build/eco2/src/rtl/top/config_port.sv",
    "build/eco2/src/rtl/top/control_ring.sv",
    "build/eco2/src/rtl/top/event_counters.sv",
    "build/eco2/src/rtl/top/frame_store.sv",
    "build/eco2/src/rtl/top/height_schedule.sv",
    "build/eco2/src/rtl/top/input_stage.sv",
    "build/eco2/src/rtl/top/pair_scheduler.sv",
    "build/eco2/src/rtl/top/result_edge.sv",
    "build/eco2/src/rtl/top/rotation_crossbar.sv",
    "build/eco2/src/rtl/top/shell_sram_256x128.sv",
    "build/eco2/src/rtl/top/shell_sram_64x256.sv",
    "build/eco2/src/rtl/top/shell_tester.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shell_tester_tb",
    "files": [
      "build/eco2/src/tb/shell_ref_pkg.sv",
      "build/eco2/src/tb/shell_bench_pkg.sv",
      "build/eco2/src/tb/shell_tester_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=levels",
      "+test=ordering",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=special",
      "+test=golden",
      "+test=arithmetic",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/shell_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "shell_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shell_tester/config.mk",
    "sdc": [
      "flow/constraints/shell_tester_func.sdc"
    ]
  },
  "goal": {
    "figure": "pair_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
