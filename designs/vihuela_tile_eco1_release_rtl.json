{
  "top": "vihuela_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/tile/decompressor.sv",
    "rtl/tile/delay_line.sv",
    "rtl/tile/fail_log.sv",
    "rtl/tile/frame_writer.sv",
    "rtl/tile/mask_table.sv",
    "rtl/tile/readback_comparator.sv",
    "rtl/tile/signature_register.sv",
    "rtl/tile/sticky_fail.sv",
    "rtl/tile/tile_registers.sv",
    "rtl/tile/walking_generator.sv",
    "rtl/tile/vihuela_tile.sv"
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
      "build/eco1/src/tb/tile/tile_fabric.sv",
      "build/eco1/src/tb/tile/vihuela_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/tile"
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
  "model": "build/eco1/src/model/vihuela_model.py",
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
