# ------------------------------------------------------------------------
# route.tcl    Tie nets routed with every released wire held
# ------------------------------------------------------------------------

# The router moves the wires of routed nets to make way, so the session
# works on a scratch copy read from DEF, where every net but the tie nets
# is made special with its shapes as special wires. The router then leaves
# them as they are, and only the tie nets' wiring is taken from this run.
source $::env(SPARES_PNR_HOOKS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Released wires held
# ------------------------------------------------------------------------

set ties {}
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[regexp {^spare_c[0-9]+_tie_} [$net getName]]} {
        lappend ties $net
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    lappend held $net
}
puts "spares route: [llength $held] nets held, [llength $ties] tie nets to route"

# ------------------------------------------------------------------------
# Tie nets
# ------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route
set route_options [list -bottom_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ROUTE_LAYERS) -] 1]]
# A tie net joins the nested input pins of the AOI21 and OAI21 (B around
# A1 and A2). With stubs of M1 out of the pins, the router joined them
# through one another's shapes, 23 rings in the tile that the wiring check
# counts as faults, so the vias are kept inside the pins.
detailed_route {*}$route_options -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $::env(ROUTE_DRC) -verbose 1
set left [spares_finish_route]
if {$left} {
    error "spares route: $left markers left"
}

set unrouted {}
foreach net $ties {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "spares route: tie nets without wires: [join $unrouted {, }]"
}

# Only the tie nets' wiring is kept, and some held shapes have no DEF form
# as special wires, so they are dropped before the DEF is written.
foreach net $held {
    odb::dbNet_destroySWires $net
}
write_def $::env(STAGE_OUT)
