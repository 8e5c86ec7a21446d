# ------------------------------------------------------------------------
# top_edit.tcl    ECO 2 pin changes on the spare base's top
# ------------------------------------------------------------------------

read_db $::env(STAGE_IN)
source $::env(ECO2_PLAN)

set block [ord::get_db_block]

# The database escapes the brackets that netlists leave bare.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# ------------------------------------------------------------------------
# Pin changes
# ------------------------------------------------------------------------

# Each pin must still be on the net that the plan read from the netlist, so
# a database that differs from it stops the stage before any change.
set instances [llength [$block getInsts]]
set created 0
set touched {}
set held_nets {}
foreach entry $eco2_changes {
    lassign $entry inst_name master pin before after
    set inst [$block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "top_edit: no instance $inst_name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "top_edit: $inst_name is [[$inst getMaster] getName], the plan has $master"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set present [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
    if {$present ne $before} {
        error "top_edit: $inst_name/$pin is on $present, the plan has $before"
    }

    # Spares are dont_touch in the base, and keep it once they are wired.
    if {![dict exists $touched $inst]} {
        dict set touched $inst [$inst isDoNotTouch]
    }
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
        if {![dict exists $held_nets $net]} {
            dict set held_nets $net [$net isDoNotTouch]
        }
        $net setDoNotTouch 0
        $iterm disconnect
    }
    set target [$block findNet [db_name $after]]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $after]
        $target setSigType SIGNAL
        incr created
    }
    $iterm connect $target
}
dict for {inst flag} $touched {
    $inst setDoNotTouch $flag
}
dict for {net flag} $held_nets {
    $net setDoNotTouch $flag
}

# A hold pad's data net loses its wires, since both its ends move.
foreach name $eco2_redrawn {
    set net [$block findNet [db_name $name]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

if {[llength [$block getInsts]] != $instances} {
    error "top_edit: the instance count changed"
}
puts "top_edit: [llength $eco2_changes] pins changed on [dict size $touched] instances, $created new nets"

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
