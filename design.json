{
  "top": "prefilter",
  "files": [
    "rtl/record_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/bitmap_ram.sv",
    "rtl/popcount_16.sv",
    "rtl/popcount_256.sv",
    "rtl/find_first_set.sv",
    "rtl/engine_bitmap.sv",
    "rtl/engine_capture.sv",
    "rtl/engine_column_counters.sv",
    "rtl/engine_sequencer.sv",
    "rtl/engine_extractor.sv",
    "rtl/engine.sv",
    "rtl/sync_cell.sv",
    "rtl/config_crossing.sv",
    "rtl/snapshot_crossing.sv",
    "rtl/event_counters.sv",
    "rtl/ring_station.sv",
    "rtl/ring_registers.sv",
    "rtl/dispatcher.sv",
    "rtl/spine_stage.sv",
    "rtl/merge_node.sv",
    "rtl/prefilter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prefilter_tb",
    "files": [
      "tb/prefilter_tb_pkg.sv",
      "tb/prefilter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=corners",
      "+test=framing",
      "+test=one_engine",
      "+test=enables",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=both_resets",
      "+test=stalls",
      "+test=rotation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/prefilter_model.py",
  "macros": [
    "fakeram_256x64",
    "engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prefilter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_region",
    "claimed": 256.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
