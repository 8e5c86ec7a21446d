{
  "top": "vihuela",
  "files": [
    "build/eco2/src/rtl/common/clock_gate.sv",
    "build/eco2/src/rtl/common/clock_mux.sv",
    "build/eco2/src/rtl/common/reset_sync.sv",
    "build/eco2/src/rtl/common/sync_cell.sv",
    "build/eco2/src/rtl/tile/decompressor.sv",
    "build/eco2/src/rtl/tile/delay_line.sv",
    "build/eco2/src/rtl/tile/fail_log.sv",
    "build/eco2/src/rtl/tile/frame_writer.sv",
    "build/eco2/src/rtl/tile/mask_table.sv",
    "build/eco2/src/rtl/tile/readback_comparator.sv",
    "build/eco2/src/rtl/tile/signature_register.sv",
    "build/eco2/src/rtl/tile/sticky_fail.sv",
    "build/eco2/src/rtl/tile/tile_registers.sv",
    "build/eco2/src/rtl/tile/vihuela_tile.sv",
    "build/eco2/src/rtl/tile/walking_generator.sv",
    "build/eco2/src/rtl/top/bist_checker.sv",
    "build/eco2/src/rtl/top/expect_loader.sv",
    "build/eco2/src/rtl/top/expect_ram.sv",
    "build/eco2/src/rtl/top/fail_collector.sv",
    "build/eco2/src/rtl/top/march_bist.sv",
    "build/eco2/src/rtl/top/ring_node.sv",
    "build/eco2/src/rtl/top/session_sequencer.sv",
    "build/eco2/src/rtl/top/stimulus_broadcast.sv",
    "build/eco2/src/rtl/top/stream_input.sv",
    "build/eco2/src/rtl/top/vihuela.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "vihuela_tb",
    "files": [
      "build/eco2/src/tb/models/fakeram7_256x256.sv",
      "build/eco2/src/tb/top/fabric_model.sv",
      "build/eco2/src/tb/top/ring_master.sv",
      "build/eco2/src/tb/top/stream_source.sv",
      "build/eco2/src/tb/top/stream_sink.sv",
      "build/eco2/src/tb/top/quiet_checker.sv",
      "build/eco2/src/tb/top/vihuela_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases/top"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=bist,bist_running +seed=4 +sram_stuck0=group[6]:156:205:1",
      "+test=scan_mode +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/vihuela_model.py",
  "macros": [
    "fakeram7_256x256",
    "vihuela_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/vihuela.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compare_bits_per_cycle",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
