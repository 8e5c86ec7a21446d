{
  "top": "vihuela",
  "files": [
    "build/power/src/rtl/common/clock_gate.sv",
    "build/power/src/rtl/common/clock_mux.sv",
    "build/power/src/rtl/common/reset_sync.sv",
    "build/power/src/rtl/common/sync_cell.sv",
    "build/power/src/rtl/tile/decompressor.sv",
    "build/power/src/rtl/tile/delay_line.sv",
    "build/power/src/rtl/tile/fail_log.sv",
    "build/power/src/rtl/tile/frame_writer.sv",
    "build/power/src/rtl/tile/mask_table.sv",
    "build/power/src/rtl/tile/readback_comparator.sv",
    "build/power/src/rtl/tile/signature_register.sv",
    "build/power/src/rtl/tile/sticky_fail.sv",
    "build/power/src/rtl/tile/tile_registers.sv",
    "build/power/src/rtl/tile/vihuela_tile.sv",
    "build/power/src/rtl/tile/walking_generator.sv",
    "build/power/src/rtl/top/bist_checker.sv",
    "build/power/src/rtl/top/expect_loader.sv",
    "build/power/src/rtl/top/expect_ram.sv",
    "build/power/src/rtl/top/fail_collector.sv",
    "build/power/src/rtl/top/march_bist.sv",
    "build/power/src/rtl/top/ring_node.sv",
    "build/power/src/rtl/top/session_sequencer.sv",
    "build/power/src/rtl/top/stimulus_broadcast.sv",
    "build/power/src/rtl/top/stream_input.sv",
    "build/power/src/rtl/top/vihuela.sv"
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
      "build/repair/src/tb/models/fakeram7_256x256.sv",
      "build/repair/src/tb/top/fabric_model.sv",
      "build/repair/src/tb/top/ring_master.sv",
      "build/repair/src/tb/top/stream_source.sv",
      "build/repair/src/tb/top/stream_sink.sv",
      "build/repair/src/tb/top/quiet_checker.sv",
      "build/repair/src/tb/top/vihuela_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/repair/src/tests/cases/top"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_tile +seed=2",
      "+test=idle +seed=3",
      "+test=bist,bist_running +seed=4 +sram_stuck0=group[6]:156:205:1",
      "+test=resets +seed=5",
      "+test=random_start +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=gaps,clear_drain +seed=7",
      "+test=backpressure,record_count +seed=8",
      "+test=two_groups,read_reset +seed=9",
      "+test=ring_writes +seed=10",
      "+test=scan_mode +seed=11",
      "+test=sram_faults +seed=12 +sram_stuck0=group[0]:0:96:0 +sram_stuck1=group[1]:200:129:1 +sram_stuck2=group[2]:57:161:0 +sram_stuck3=group[3]:131:192:1 +sram_stuck4=group[4]:66:225:0 +sram_stuck5=group[5]:255:0:1 +sram_stuck6=group[7]:18:64:1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/repair/src/model/vihuela_model.py",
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
