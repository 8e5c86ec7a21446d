{
  "top": "vihuela_tile",
  "files": [
    "build/power/src/rtl/common/clock_gate.sv",
    "build/power/src/rtl/tile/decompressor.sv",
    "build/power/src/rtl/tile/delay_line.sv",
    "build/power/src/rtl/tile/fail_log.sv",
    "build/power/src/rtl/tile/frame_writer.sv",
    "build/power/src/rtl/tile/mask_table.sv",
    "build/power/src/rtl/tile/readback_comparator.sv",
    "build/power/src/rtl/tile/signature_register.sv",
    "build/power/src/rtl/tile/sticky_fail.sv",
    "build/power/src/rtl/tile/tile_registers.sv",
    "build/power/src/rtl/tile/walking_generator.sv",
    "build/power/src/rtl/tile/vihuela_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "vihuela_tile_tb",
    "files": [
      "build/power/src/tb/tile/tile_fabric.sv",
      "build/power/src/tb/tile/vihuela_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/power/src/tests/cases/tile"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=walking +seed=2",
      "+test=masks +seed=3",
      "+test=overflow +seed=4",
      "+test=signature +seed=5",
      "+test=registers +seed=6",
      "+test=bubbles +seed=7",
      "+test=latency +seed=8",
      "+test=reset +seed=9",
      "+test=raise +seed=10",
      "+test=lower +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/power/src/model/vihuela_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/vihuela_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stim_latency_cycles",
    "claimed": 5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
