{
  "top": "vihuela",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/tile/decompressor.sv",
    "rtl/tile/delay_line.sv",
    "rtl/tile/fail_log.sv",
    "rtl/tile/frame_writer.sv",
    "rtl/tile/mask_table.sv",
    "rtl/tile/readback_comparator.sv",
    "rtl/tile/signature_register.sv",
    "rtl/tile/sticky_fail.sv",
    "rtl/tile/tile_registers.sv",
    "rtl/tile/vihuela_tile.sv",
    "rtl/tile/walking_generator.sv",
    "rtl/top/bist_checker.sv",
    "rtl/top/expect_loader.sv",
    "rtl/top/expect_ram.sv",
    "rtl/top/fail_collector.sv",
    "rtl/top/march_bist.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/session_sequencer.sv",
    "rtl/top/stimulus_broadcast.sv",
    "rtl/top/stream_input.sv",
    "rtl/top/vihuela.sv"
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
      "tb/models/fakeram7_256x256.sv",
      "tb/top/fabric_model.sv",
      "tb/top/ring_master.sv",
      "tb/top/stream_source.sv",
      "tb/top/stream_sink.sv",
      "tb/top/quiet_checker.sv",
      "tb/top/vihuela_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_tile +seed=2",
      "+test=idle +seed=3",
      "+test=bist +seed=4 +sram_stuck0=group[6]:156:205:1",
      "+test=resets +seed=5",
      "+test=random_start +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=gaps +seed=7",
      "+test=backpressure,record_count +seed=8",
      "+test=two_groups +seed=9",
      "+test=ring_writes +seed=10",
      "+test=scan_mode +seed=11",
      "+test=sram_faults +seed=12 +sram_stuck0=group[0]:0:96:0 +sram_stuck1=group[1]:200:129:1 +sram_stuck2=group[2]:57:161:0 +sram_stuck3=group[3]:131:192:1 +sram_stuck4=group[4]:66:225:0 +sram_stuck5=group[5]:255:0:1 +sram_stuck6=group[7]:18:64:1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vihuela_model.py",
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
