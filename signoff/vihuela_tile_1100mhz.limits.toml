# ------------------------------------------------------------------------
# vihuela_tile_1100mhz.limits.toml    Tile limits, 1,100 MHz grade
# ------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 46000

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------------

# The tile's share of 2.4% at full load, which is 3% at 1.25 times full load
[limits]
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------

# compressed word at the tile pin to frame data at the fabric
[[goal]]
figure = "bench_stim_latency_cycles"
max    = 5

# outline at RTL freeze: 133.38 x 66.69 um, 2:1 at 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 8896
