# ------------------------------------------------------------------------
# hold_cells.tcl    Hold cells of a top stage by endpoint group
# ------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(TOP_KEEP_CASES) 1
source flow/top/open_stage.tcl

# A hold cell is one that hold repair inserted (named hold*) or any of the
# kit's delay cells (HB*), which only hold repair takes, spare cells aside.
# Each is counted once, in the first group of the list below that one of
# its endpoints falls in.
proc is_hold_cell {inst} {
    if {[string match spare_* [$inst getName]]} {
        return 0
    }
    expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

# Endpoints lie past the hold cell's fan-out cone of buffers and gates, at
# register data pins, macro pins and ports. Large cones are cut short.
proc is_gate {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential]}
}

proc walk {inst direction} {
    set found {}
    set seen [dict create [$inst getName] 1]
    set todo [list $inst]
    while {[llength $todo] && [dict size $seen] < 400} {
        set todo [lassign $todo current]
        foreach term [$current getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {$direction eq "down" ? ![$term isOutputSignal] : ![$term isInputSignal]} {
                continue
            }
            foreach other [$net getITerms] {
                if {$direction eq "down" ? [$other isOutputSignal] : ![$other isOutputSignal]} {
                    continue
                }
                set next [$other getInst]
                if {[is_gate $next]} {
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend todo $next
                    }
                } else {
                    lappend found $other
                }
            }
            foreach port [$net getBTerms] {
                lappend found $port
            }
        }
    }
    return $found
}

proc term_clock {term} {
    set inst [$term getInst]
    foreach name {CLK clk} {
        if {[$inst findITerm $name] ne "NULL"} {
            set clocks [get_property [get_pins [$inst getName]/$name] clocks]
            if {[llength $clocks]} {
                return [get_name [lindex $clocks 0]]
            }
        }
    }
    return ""
}

# ------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------

set groups {fabric_rdata sram_pins crossings tile_inputs ports rest}
foreach group $groups {
    dict set counts $group 0
    dict set ends $group {}
}

foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    set from_fabric 0
    set source_clocks {}
    foreach start [walk $inst up] {
        if {[string match *dbBTerm* $start]} {
            if {[string match fabric_rdata* [$start getName]]} {
                set from_fabric 1
            }
        } elseif {[set clock [term_clock $start]] ne ""} {
            dict set source_clocks $clock 1
        }
    }
    set group rest
    set end_name ""
    foreach end [walk $inst down] {
        if {[string match *dbBTerm* $end]} {
            set candidate ports
            set label [$end getName]
        } else {
            set master [[$end getInst] getMaster]
            set label "[[$end getInst] getName]/[[$end getMTerm] getName]"
            if {[$master getName] eq "fakeram7_256x256"} {
                set candidate sram_pins
            } elseif {[$master getName] eq "vihuela_tile"} {
                set candidate [expr {$from_fabric ? "fabric_rdata" : "tile_inputs"}]
            } else {
                set clock [term_clock $end]
                set candidate rest
                foreach source [dict keys $source_clocks] {
                    if {$clock ne "" && $source ne $clock} {
                        set candidate crossings
                    }
                }
            }
        }
        if {$end_name eq "" || [lsearch $groups $candidate] < [lsearch $groups $group]} {
            set group $candidate
            set end_name $label
        }
    }
    dict incr counts $group
    dict lappend ends $group $end_name
}

# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

set handle [open $::env(TOP_REPORT) w]
set total 0
foreach group $groups {
    set count [dict get $counts $group]
    incr total $count
    puts $handle [format "%-14s %6d" $group $count]
}
puts $handle [format "%-14s %6d" total $total]
close $handle

# a few endpoints of each group, with their pin names stripped of bits
foreach group $groups {
    set names {}
    foreach name [dict get $ends $group] {
        dict incr names [regsub -all {\[\d+\]} $name {[*]}]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $names]
    puts "$group: [lrange $ranked 0 19]"
}
