# ------------------------------------------------------------------------
# tile_eco.tcl    Patched cones into the routed tile
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open_stage.tcl
source $::env(ECO_CONE)

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix eco1_

# ------------------------------------------------------------------------
# Registers and their anchor
# ------------------------------------------------------------------------

# Routed registers carry the suffix that synthesis gave their type, which
# the patched netlist may name differently.
foreach inst [$block getInsts] {
    if {[$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        set base [string map {\\ {}} [lindex [split [$inst getName] "\$"] 0]]
        set register($base) $inst
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchor_x 0
set anchor_y 0
foreach entry $eco_registers {
    lassign $entry base d_net
    if {![info exists register($base)]} {
        error "tile_eco: register $base is not in the routed tile"
    }
    lassign [center $register($base)] x y
    set anchor_x [expr {$anchor_x + $x / [llength $eco_registers]}]
    set anchor_y [expr {$anchor_y + $y / [llength $eco_registers]}]
}
puts "tile_eco: anchor at [expr {$anchor_x / 1000.0}] [expr {$anchor_y / 1000.0}] um"

# ------------------------------------------------------------------------
# Leaves of the cones
# ------------------------------------------------------------------------

# The database escapes the brackets that netlists leave bare.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Of the routed nets equal to a leaf, the one driven nearest the anchor is
# joined. Nets on ports are left alone, since their budgets are the top's.
proc nearest_net {names} {
    global block anchor_x anchor_y
    set best NULL
    set best_distance 0
    foreach name $names {
        set net [$block findNet [db_name $name]]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [center $driver] x y
        set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "tile_eco: none of the nets [lrange $names 0 3] is in the routed tile"
    }
    return $best
}

proc leaf_net {leaf} {
    global block register prefix
    lassign $leaf kind name pin
    switch $kind {
        net {
            set net [$block findNet $prefix$name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $prefix$name]
            }
            return $net
        }
        old {
            return [nearest_net $name]
        }
        register {
            set net [[$register($name) findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "tile_eco: $name/$pin drives no net"
            }
            return $net
        }
        port {
            return [nearest_net [list $name]]
        }
        default {
            error "tile_eco: leaf $leaf is not handled"
        }
    }
}

# ------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------

set touched {}
set added 0
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "tile_eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $prefix$name]
    foreach {pin leaf} $pins {
        set net [leaf_net $leaf]
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    $inst setLocation [expr {int($anchor_x)}] [expr {int($anchor_y)}]
    $inst setPlacementStatus PLACED
    incr added
}

# ------------------------------------------------------------------------
# Next-state pins and the gates that no longer drive anything
# ------------------------------------------------------------------------

set dead {}
foreach entry $eco_registers {
    lassign $entry base d_net
    set d_pin [$register($base) findITerm D]
    set old_net [$d_pin getNet]
    $d_pin disconnect
    $d_pin connect [$block findNet $prefix$d_net]
    lappend touched $prefix$d_net
    lappend dead $old_net
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
while {[llength $dead]} {
    set net [lindex $dead 0]
    set dead [lrange $dead 1 end]
    if {[load_count $net] || [$net isSpecial]} {
        lappend touched [$net getName]
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [$driver findITerm CLK] eq "NULL"} {
        foreach iterm [$driver getITerms] {
            set input_net [$iterm getNet]
            if {[$iterm isInputSignal] && $input_net ne "NULL"} {
                lappend dead $input_net
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
global_connect

puts "tile_eco: $added cells added, [llength $removed] removed ([join $removed {, }])"
set touched [lsort -unique $touched]
write_db $::env(ECO_DIR)/eco_edit.odb

# ------------------------------------------------------------------------
# Legal places for the new cells
# ------------------------------------------------------------------------

# The fillers give way and every released cell is locked, so that the
# placer moves only the new cells into the gaps next to their registers.
remove_fillers
set moved_before {}
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} continue
    set status([$inst getName]) [$inst getPlacementStatus]
    set place([$inst getName]) [$inst getLocation]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists status($name)]} continue
    $inst setPlacementStatus $status($name)
    if {[$inst getLocation] ne $place($name)} {
        error "tile_eco: released cell $name moved"
    }
}
check_placement -verbose
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
        lassign [$inst getLocation] x y
        puts "tile_eco: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
}
write_db $::env(ECO_DIR)/eco_place.odb

# ------------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. The global router
# keeps every other guide, and the detailed router routes what has none.
global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "tile_eco: [llength $touched] nets rerouted ([join $touched {, }])"
set touched_file [open $::env(ECO_DIR)/touched.txt w]
puts $touched_file [join $touched "\n"]
close $touched_file

set route_options [list -bottom_routing_layer M1 -top_routing_layer $::env(TOP_LAYER)]
detailed_route {*}$route_options -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
