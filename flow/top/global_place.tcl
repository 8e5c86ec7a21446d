# ------------------------------------------------------------------------
# global_place.tcl    First global placement of the top level
# ------------------------------------------------------------------------

source flow/top/libraries.tcl
read_db $::env(TOP_BUILD)/scan_swap.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M2-M7

# The port buffers come after the scan stitch, which rewires the top's scan
# ports.
global_placement -timing_driven -routability_driven -density 0.6

write_db $::env(TOP_BUILD)/global_place.odb
