# ------------------------------------------------------------------------
# vihuela_tile_power.toml    Sign-off of the tile of release 1.4
# ------------------------------------------------------------------------

include = "signoff/vihuela_tile.limits.toml"
design  = "$design"

# The tile is implemented again from ECO 1's RTL with the power patch, and
# carries release 1.3's spare clusters. The layout and GDS come from make
# power-tile; -D build=... judges a trial layout.
[vars]
design = "designs/vihuela_tile_power.json"
build  = "build/power/spares/vihuela_tile"

[files]
synth = "build/power/vihuela_tile/synth.v"
def   = "$build/final.def"
gds   = "$build/vihuela_tile.gds"

# ------------------------------------------------------------------------
# Frozen interface
# ------------------------------------------------------------------------

# The tile drops into the released top: release 1.3's ports, pins, pin
# order and outline.
[frozen]
start  = "build/spares/vihuela_tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Power and IR drop over the longest burst of the workload run, 512 random
# words in a row, each decompressed, written and compared.
[power]
from_ns = "compare_start_ns"
to_ns   = "compare_end_ns"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vihuela_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vihuela_tile.shift.sdc"]

# ------------------------------------------------------------------------
# Port budgets (derived in doc/constraints.rst)
# ------------------------------------------------------------------------

# control, stimulus and register port, from the top's registers nearby
[[timing.port]]
name      = ["rst", "select", "stim_*", "reg_req", "reg_write", "reg_addr*", "reg_wdata*", "drain_ready"]
modes     = ["func", "shift"]
input_ns  = [0.030, 0.150]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = ["reg_rdata*", "drain_valid", "drain_data*", "drain_last", "busy"]
modes     = ["func", "shift"]
output_ns = [-0.010, 0.100]
load_ff   = 10

# expected slice from the SRAM's read bus
[[timing.port]]
name      = ["expect_slice*"]
modes     = ["func", "shift"]
input_ns  = [0.046, 0.260]
driver    = "BUFx2_ASAP7_75t_R"

# frame interface through the top's port buffers
[[timing.port]]
name      = ["frame_*"]
modes     = ["func", "shift"]
input_ns  = [0.010, 0.450]
output_ns = [0.010, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# scan ports through the top's port buffers
[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.010, 0.550]
output_ns = [0.010, 0.550]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.010, 4.050]
output_ns = [0.010, 4.050]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# the clock port
[[timing.port]]
name      = ["clk"]
driver    = "BUFx2_ASAP7_75t_R"

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after the first global placement; the RTL ties scan_out low"
