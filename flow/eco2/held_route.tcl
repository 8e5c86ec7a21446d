# ------------------------------------------------------------------------
# held_route.tcl    Route changed nets with every other wire held
# ------------------------------------------------------------------------

# The session starts from the DEF, since the router stops on special wires
# made in a database read from a saved stage.
source flow/top/lef.tcl
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc read_lines {path} {
    set handle [open $path]
    set lines {}
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend lines [string trim $line]
        }
    }
    close $handle
    return $lines
}

# wire shapes of a net: layer, box, and whether it is a via
proc wire_shapes {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend found [list via $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend found [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

proc top_via_level {via} {
    set level 0
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            set level [expr {max($level, [$layer getRoutingLevel])}]
        }
    }
    return $level
}

proc above_top {net} {
    foreach shape [wire_shapes $net] {
        lassign $shape kind object
        set level [expr {$kind eq "via" ? [top_via_level $object] : [$object getRoutingLevel]}]
        if {$level > $::top_level} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------

# A changed net within the top layer is routed as it stands, and the
# router keeps its wires where they still serve. One with wire above the
# top layer would be drawn again from its pins, so a net that only loses
# pins is held as it is (the trim before this session took its stubs), and
# one that gains pins is tapped.
set round [expr {[info exists ::env(TAP_ROUND)] ? $::env(TAP_ROUND) : 1}]
set gains {}
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
    foreach line [read_lines $::env(TAPS)] {
        set pins [lassign $line number name]
        if {$number == $round} {
            dict set gains $name $pins
        }
    }
}

# After the first round, only the nets tapped again are routed.
set names [read_lines $::env(ROUTE_NETS)]
if {$round > 1} {
    set names [dict keys $gains]
}

set routed {}
set tapped {}
set kept {}
foreach name $names {
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "held_route: no net $name"
    }
    if {![above_top $net]} {
        if {$round == 1} {
            dict set routed [$net getName] replace
        }
    } elseif {[dict exists $gains $name]} {
        dict set routed [$net getName] add
        lappend tapped [list $net [dict get $gains $name]]
    } else {
        lappend kept $name
    }
}

# ------------------------------------------------------------------------
# Taps on nets that gain pins
# ------------------------------------------------------------------------

# A tapped net keeps every wire it has, as special shapes of its own, and
# only its new pins stay on it, with a block pin drawn over its own wire as
# the target of the new branch. Its old pins leave it for the session, so
# that the router does not look for ways into them under those shapes. The
# branch is then added to the net's wires.
proc gap {x y box} {
    lassign $box x1 y1 x2 y2
    expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}
}

foreach entry $tapped {
    lassign $entry net pins
    set points {}
    set new_terms {}
    foreach pin_name $pins {
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin
        set inst [$block findInst [db_name $inst_name]]
        if {$inst eq "NULL"} {
            error "held_route: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
            error "held_route: $pin_name is not on [$net getName]"
        }
        set box [$iterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend new_terms $iterm
    }
    if {[llength [$net getBTerms]]} {
        error "held_route: [$net getName] is on a port"
    }

    # the straight segment up to the top layer nearest to all new pins
    set best ""
    foreach shape [wire_shapes $net] {
        lassign $shape kind layer x1 y1 x2 y2
        if {$kind ne "wire"} {
            continue
        }
        set level [$layer getRoutingLevel]
        if {$level < 2 || $level > $top_level || max($x2 - $x1, $y2 - $y1) < 4 * min($x2 - $x1, $y2 - $y1)} {
            continue
        }
        set cost 0
        foreach point $points {
            set cost [expr {$cost + [gap {*}$point [list $x1 $y1 $x2 $y2]]}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $layer $x1 $y1 $x2 $y2]
        }
    }
    if {$best eq ""} {
        error "held_route: [$net getName] has no wire of its own up to $::env(TOP_LAYER)"
    }
    lassign $best cost layer x1 y1 x2 y2

    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_terms $iterm] < 0} {
            $iterm disconnect
        }
    }
    set term [odb::dbBTerm_create $net eco2_tap_[$net getId]]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    puts "held_route: [llength $new_terms] pins of [$net getName] tap [$layer getName] at\
        [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]"
}

# ------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------

# Every other net becomes special, its wires and vias taken over one for
# one as special shapes, so that the router neither moves nor draws them.
# A tapped net keeps its wires so too, but stays a signal net.
set held_count 0
set shape_count 0
foreach net [$block getNets] {
    set mode [expr {[dict exists $routed [$net getName]] ? [dict get $routed [$net getName]] : "hold"}]
    if {[$net isSpecial] || $mode eq "replace"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $net] {
            lassign $shape kind object x1 y1 x2 y2
            if {$kind eq "via"} {
                set box [$object getBBox]
                odb::dbSBox_create $special $object [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
            }
            incr shape_count
        }
        odb::dbWire_destroy $wire
    }
    if {$mode eq "hold"} {
        $net setSpecial
        incr held_count
    }
}
puts "held_route: $held_count nets held with $shape_count shapes, [dict size $routed] routed,\
    [llength $tapped] of them tapped, [llength $kept] changed nets held above $::env(TOP_LAYER)"

# ------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------

if {[dict size $routed]} {
    set_routing_layers -signal M2-$::env(TOP_LAYER)
    global_route
    detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_LAYER) \
        -output_drc $::env(DRC_REPORT) -verbose 1
    set handle [open $::env(DRC_REPORT)]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
    puts "held_route: $markers markers up to $::env(TOP_LAYER), with those of the taps against their own wires"
} else {
    close [open $::env(DRC_REPORT) w]
    puts "held_route: nothing to route in round $round"
}

# what the splice takes of each changed net
set handle [open [file rootname $::env(OUT_DEF)].nets w]
dict for {name mode} $routed {
    puts $handle "$mode [string map {\\ {}} $name]"
}
foreach name $kept {
    puts $handle "keep $name"
}
close $handle
write_def $::env(OUT_DEF)
