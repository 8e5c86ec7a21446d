# ------------------------------------------------------------------------
# vihuela_spares.toml    Sign-off of the top level with its spares
# ------------------------------------------------------------------------

include  = ["signoff/vihuela.limits.toml", "signoff/vihuela.power.toml", "$macros"]
design   = "$design"

# The top's DEF holds some 400,000 instances with its fillers, so every
# tool of the run gets three times its usual time.
patience = 3

# The spare tile's views, GDS and whole run
[vars]
design      = "designs/vihuela_eco1.json"
tile_views  = "build/spares/vihuela_tile/views"
tile_gds    = "build/spares/vihuela_tile/vihuela_tile.gds"
tile_report = "build/signoff_tile_spares_whole/report.json"

# Power and IR drop are taken over the full-load compare of the workload run.
# The one-tile and idle reports name another run and its window.
power_run   = "test=workload,seed=1"
power_from  = "compare_start_ns"
power_to    = "compare_end_ns"

# Power of the SRAMs and tiles, with every SRAM reading. The idle report takes
# signoff/vihuela.macros_idle.toml, and the one-tile report keeps this one,
# which overstates the seven idle groups.
macros      = "signoff/vihuela.macros_full.toml"

# The function is release 1.1's, so equivalence compares with the top's
# synthesis of release 1.0, which ECO 1 left as it was.
[files]
synth = "build/vihuela/synth.v"
def   = "build/spares/vihuela/final.def"
gds   = "build/spares/vihuela/final.gds"

# ------------------------------------------------------------------------
# Frozen layout and the spares
# ------------------------------------------------------------------------

[frozen]
start  = "build/eco1/vihuela/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*"]
reason = "the spare clusters are new cells on former fill sites, each input tied to its cluster's TIELO and each output open, so they join no released net"

# 61 clusters of 15 cells and nothing else added, removed or moved, and
# only the 61 tie nets routed. Sign-off counts 854 of the 915 spares as
# added, leaving out the 61 TIEHI cells, whose output is open.
[[goal]]
figure = "cells_added"
min    = 854
max    = 854

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 61

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# The supply bumps are in signoff/vihuela.power.toml.
[power]
workload = "$power_run"
from_ns  = "$power_from"
to_ns    = "$power_to"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The tile's own whole run on the same GDS and RTL, which levels needs
[[macro]]
name   = "vihuela_tile"
lef    = "$tile_views/vihuela_tile.lef"
gds    = "$tile_gds"
lib    = { slow = "$tile_views/vihuela_tile_SS.lib", typical = "$tile_views/vihuela_tile_TT.lib", fast = "$tile_views/vihuela_tile_FF.lib" }
report = "$tile_report"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vihuela.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vihuela.shift.sdc"]

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*.request", "*.acknowledge"]
reason = "ring node handshake: the request into core_clk and the acknowledge back into ring_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*.tile_rst", "u_core_reset.u_sync.u_second"]
reason = "each ring node sees its target's reset (a tile's rst, or the core reset for node 8) through a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["*.hold_write", "*.hold_addr", "*.hold_wdata", "*.read_hold"]
reason = "the ring side holds the access fields from before it raises the request until the result is collected, and the core side loads them at the start of an access, after the request's synchronizer, or in the target's reset, when reg_req is held at 0. In this release the core side also loads the read data at every edge of the target's reset, so a read cut by a core reset can be answered DONE with the reset value, a fault that release 1.5 mends"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "outside resets, asserted and released through the two-flop synchronizers of reset_sync"

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan chains are swapped and stitched in the layout; the tiles' chains arrive stitched in their views"
