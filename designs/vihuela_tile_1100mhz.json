{
  "top": "vihuela_tile",
  "files": [
    "build/eco1/src/rtl/common/clock_gate.sv",
    "build/eco1/src/rtl/tile/decompressor.sv",
    "build/eco1/src/rtl/tile/delay_line.sv",
    "build/eco1/src/rtl/tile/fail_log.sv",
    "build/eco1/src/rtl/tile/frame_writer.sv",
    "build/eco1/src/rtl/tile/mask_table.sv",
    "build/eco1/src/rtl/tile/readback_comparator.sv",
    "build/eco1/src/rtl/tile/signature_register.sv",
    "build/eco1/src/rtl/tile/sticky_fail.sv",
    "build/eco1/src/rtl/tile/tile_registers.sv",
    "build/eco1/src/rtl/tile/walking_generator.sv",
    "build/eco1/src/rtl/tile/vihuela_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "constraints/vihuela_tile_1100mhz.func.sdc"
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
