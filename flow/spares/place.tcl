# ------------------------------------------------------------------------
# place.tcl    Spare clusters into the routed and filled layout
# ------------------------------------------------------------------------

read_db $::env(STAGE_IN)
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------
# Fill under the spares
# ------------------------------------------------------------------------

set removed 0
foreach entry $spare_fill {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spares: fill cell $name is not in the layout"
    }
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        error "spares: $name is no fill cell"
    }
    odb::dbInst_destroy $inst
    incr removed
}

# ------------------------------------------------------------------------
# Released cells locked
# ------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set name [$inst getName]
    set status($name) [$inst getPlacementStatus]
    set place($name)  [$inst getLocation]
    $inst setPlacementStatus LOCKED
}

# ------------------------------------------------------------------------
# Spares and their tie nets
# ------------------------------------------------------------------------

# Every input of a spare is held low by its cluster's TIELO, the flop's
# clock, data and scan pins too, so that the flop is never clocked and
# stays off the chains. Outputs are left open.
set orients {N R0 FS MX S R180 FN MY}
foreach entry $spare_clusters {
    set cluster [lindex $entry 0]
    set net [odb::dbNet_create $block ${cluster}_tie_lo]
    $net setSigType SIGNAL
    set tie($cluster) $net
}

set spares {}
foreach entry $spare_cells {
    lassign $entry name master_name x y orient cluster
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "spares: $name is in the layout already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
        set kind [$mterm getSigType]
        if {$kind eq "POWER" || $kind eq "GROUND"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie($cluster)
        } elseif {[string match TIELO* $master_name]} {
            $iterm connect $tie($cluster)
        }
    }
    lappend spares $inst
}
global_connect

# ------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------

# The plan puts every spare on free sites already, so the legalizer is
# expected to move none of them.
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists status($name)]} continue
    $inst setPlacementStatus $status($name)
    if {[$inst getLocation] ne $place($name)} {
        error "spares: released cell $name moved"
    }
}
set moved 0
foreach entry $spare_cells {
    lassign $entry name master_name x y
    if {[[$block findInst $name] getLocation] ne [list $x $y]} {
        incr moved
    }
}
check_placement -verbose

# ------------------------------------------------------------------------
# Supplies and dont_touch
# ------------------------------------------------------------------------

foreach inst $spares {
    foreach pin {VDD VSS} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "spares: [$inst getName]/$pin is not connected"
        }
    }
    $inst setDoNotTouch 1
}
foreach {cluster net} [array get tie] {
    $net setDoNotTouch 1
}

puts "spares: [llength $spares] cells in [llength $spare_clusters] clusters, $removed fill cells removed,\
    $moved spares moved by the legalizer"
write_db  $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
