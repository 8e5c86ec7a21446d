# ------------------------------------------------------------------------
# arrival.tcl    Reference clock pins for the hand-off constraints
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
}

# ------------------------------------------------------------------------
# Constraints as signed off
# ------------------------------------------------------------------------

# The constraints source the sign-off's procedures, which give a reference
# pin once the clock tree is marked as built. With all corners in one
# session the pin is the one nearest the mean at every corner at once.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set handle [open $::env(HANDOFF_SDC)]
set clocks {}
foreach {call clock} [regexp -all -inline -- {at_mean_arrival\s+(\w+)} [read $handle]] {
    lappend clocks $clock
}
close $handle

# ------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------

# early and late rise of the clock at a pin
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach line [split $text \n] {
        if {[scan $line "($clock ^) r %f:%f" early late] == 2} {
            return [list $early $late]
        }
    }
    error "no rising arrival of $clock at [get_full_name $pin] at $corner"
}

set result [open $::env(HANDOFF_ARRIVALS).new w]
foreach clock [lsort -unique $clocks] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave no reference pin: $words"
    }
    set pin [lindex $words $at+1]
    puts $result "reference $clock [get_full_name $pin]"
    foreach corner $corners {
        set mean [mean_clock_arrival $clock $corner]
        lassign [rise_arrival $pin $clock $corner] early late
        puts $result [format "arrival %s %s %.3f %.3f %.3f" $clock $corner $mean $early $late]
    }
}
close $result
file rename -force $::env(HANDOFF_ARRIVALS).new $::env(HANDOFF_ARRIVALS)
