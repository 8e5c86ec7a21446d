# ------------------------------------------------------------------------
# vihuela_tile_spares.toml    Sign-off of the tile with its spare cells
# ------------------------------------------------------------------------

include = "signoff/vihuela_tile.limits.toml"
design  = "$design"

# The function is release 1.1's, so the design and the netlist that
# equivalence compares with are ECO 1's. The layout and GDS come from
# make spares-tile.
[vars]
design = "designs/vihuela_tile_eco1.json"

[files]
synth = "build/eco1/synth/synth.v"
def   = "build/spares/vihuela_tile/final.def"
gds   = "build/spares/vihuela_tile/vihuela_tile.gds"

# ------------------------------------------------------------------------
# Frozen layout and the spares
# ------------------------------------------------------------------------

[frozen]
start  = "build/eco1/vihuela_tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the spare clusters are new cells on former fill sites, each input tied to its cluster's TIELO and each output open, so they join no released net"

# 18 clusters of 15 cells and nothing else added, removed or moved, and
# only the 18 tie nets routed. Sign-off counts 252 of the 270 spares as
# added: it leaves out the 18 TIEHI cells, whose output is open, so that
# they join no net.
[[goal]]
figure = "cells_added"
min    = 252
max    = 252

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 18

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
