# ------------------------------------------------------------------------
# vihuela_1100mhz.limits.toml    Top limits, 1,100 MHz grade
# ------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000

[timing]
max_delay_ns = 0.909

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------

# SoC streams
[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# fabric frame interface
[[timing.port]]
name      = ["fabric_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# register ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# other ports in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------------

# The top's share of 2.4% at full load, which is 3% at 1.25 times full load
[limits]
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------

# compare phase and load phase of one session
[[goal]]
figure = "bench_compare_bits_per_cycle"
min    = 2048

[[goal]]
figure = "bench_load_cycles"
max    = 4096

# die at RTL freeze: 1,133.892 x 168.480 um, from the tile row, channels, SRAM band and strips
[[goal]]
figure = "die_area_um2"
max    = 191040
