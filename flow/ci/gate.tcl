# ------------------------------------------------------------------------
# gate.tcl    CI gate on one saved stage in one mode
# ------------------------------------------------------------------------

set stage  $::env(GATE_STAGE)
set sdc    $::env(GATE_SDC)
set mode   [lindex [split [file tail $sdc] .] end-1]
set checks $::env(GATE_CHECKS)
set legal  [expr {[info exists ::env(GATE_LEGAL)] && $::env(GATE_LEGAL)}]

foreach check $checks {
    if {$check ni {queries endpoints macros supplies}} {
        error "gate: no check called $check"
    }
}

set report [open $::env(GATE_REPORT) a]
set failed 0

proc verdict {check passed text {details {}}} {
    global report failed stage mode
    set line "[expr {$passed ? "PASS" : "FAIL"}]  [file tail $stage] $mode $check: $text"
    puts $report $line
    puts $line
    foreach detail [lrange $details 0 19] {
        puts $report "        $detail"
        puts "        $detail"
    }
    if {[llength $details] > 20} {
        puts $report "        and [expr {[llength $details] - 20}] more"
    }
    if {!$passed} { incr failed }
}

# ------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------

foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
}
if {[file extension $stage] eq ".def"} {
    foreach lef $::env(GATE_LEFS) {
        read_lef $lef
    }
    read_def $stage
} else {
    read_db $stage
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# Each object query is checked pattern by pattern while the SDC is read: a
# pattern that matches nothing is noted and the query then runs as written.
# A query with -quiet may come back empty, and so may one made inside a
# proc, such as those of the port budget helper.
set unmatched {}

proc checked_query {command args} {
    global unmatched
    if {[info level] > 2} {
        return [uplevel 1 [list ::sta::$command {*}$args]]
    }
    set options  {}
    set patterns {}
    set quiet 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -glob -- $word {
            -quiet                       { set quiet 1 }
            -filter - -of_objects - -hsc { lappend options $word [lindex $args [incr index]] }
            -*                           { lappend options $word }
            default                      { lappend patterns $word }
        }
    }
    if {!$quiet && ![llength $patterns]} {
        if {![llength [::sta::$command -quiet {*}$options]]} {
            lappend unmatched [concat $command $options]
        }
    } elseif {!$quiet} {
        # the patterns are split as the query itself splits them
        foreach pattern [string map {\\ \\\\} [lindex $patterns 0]] {
            if {![llength [::sta::$command -quiet {*}$options $pattern]]} {
                lappend unmatched [concat $command $options [list $pattern]]
            }
        }
    }
    uplevel 1 [list ::sta::$command {*}$args]
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach command $queries {
    rename ::$command ::gate_saved_$command
    proc ::$command {args} "checked_query $command {*}\$args"
}

set messages ""
set read_failed [catch {with_output_to_variable messages { read_sdc $sdc }} read_error]

foreach command $queries {
    rename ::$command {}
    rename ::gate_saved_$command ::$command
}

puts $messages
if {$read_failed} {
    verdict read 0 "read_sdc stopped: $read_error"
}

# The timer's own warning also catches an object named bare, outside a
# query.
set warned {}
foreach line [split $messages "\n"] {
    if {[string match "*not found*" $line]} {
        lappend warned [string trim $line]
    }
}

if {"queries" in $checks} {
    verdict queries [expr {!$read_failed && ![llength $unmatched] && ![llength $warned]}] \
        "patterns that match nothing [llength $unmatched], objects not found [llength $warned]" \
        [concat $unmatched $warned]
}

# check_setup also lists an endpoint that a set_max_delay alone times, such
# as a reset synchronizer's first stage. That one has a constraint, so it is
# taken off the list; any other line that the check prints is a fault.
if {"endpoints" in $checks} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    set listed {}
    set bounded 0
    foreach line [split $text "\n"] {
        if {![string match "  *" $line]} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        set bound 0
        if {$pin ne ""} {
            foreach path [find_timing_paths -to $pin -path_delay max] {
                if {[$path is_path_delay] && ![$path is_unconstrained]} { set bound 1 }
            }
        }
        if {$bound} { incr bounded } else { lappend listed $name }
    }
    if {[string trim $text] ne "" && !$bounded && ![llength $listed]} {
        set listed [split [string trim $text] "\n"]
    }
    verdict endpoints [expr {!$read_failed && ![llength $listed]}] \
        "unconstrained endpoints [llength $listed], timed by set_max_delay alone $bounded" $listed
}

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

if {"macros" in $checks} {
    set core  [$block getCoreArea]
    set rows  [$block getRows]
    if {![llength $rows]} {
        error "gate: the stage has no rows"
    }
    lassign [[lindex $rows 0] getOrigin] row_x row_y
    set site_width  [[[lindex $rows 0] getSite] getWidth]
    set site_height [[[lindex $rows 0] getSite] getHeight]
    set micron      [$block getDbUnitsPerMicron]

    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - $row_x) % $site_width || ([$box yMin] - $row_y) % $site_height} {
            lappend faults [format "%s at (%.3f, %.3f) is off the site grid" $name \
                [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    verdict macros [expr {![llength $faults]}] "faults [llength $faults] in [llength $macros] macros" $faults

    # cells can be checked for legal places only once they are legalized
    if {$legal} {
        set placement_failed [catch {check_placement -verbose} placement_error]
        verdict placement [expr {!$placement_failed}] \
            [expr {$placement_failed ? "check_placement failed: $placement_error" : "check_placement is clean"}]
    }
}

# ------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------

if {"supplies" in $checks} {
    # Before legalization the cells are off their rails, so only the grid's
    # own shapes are checked.
    set grid_options [expr {$legal ? {} : {-floorplanning}}]
    foreach net $::env(GATE_SUPPLIES) {
        set grid_failed [catch {check_power_grid -net $net {*}$grid_options} grid_error]
        verdict grid/$net [expr {!$grid_failed}] \
            [expr {$grid_failed ? "check_power_grid failed: $grid_error" : "check_power_grid is clean"}]
    }

    set loose {}
    set pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
            } elseif {[$net getSigType] ne $type || [$net getName] ni $::env(GATE_SUPPLIES)} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    verdict supply_pins [expr {$pins && ![llength $loose]}] \
        "supply pins off their supply net [llength $loose] of $pins" $loose
}

close $report
if {$failed} {
    error "gate: $failed checks failed on $stage in $mode"
}
