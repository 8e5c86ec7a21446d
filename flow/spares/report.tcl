# ------------------------------------------------------------------------
# report.tcl    The tile's own timing report, spare flops left out
# ------------------------------------------------------------------------

# The spare flops' clocks are tied low, and the tile's report takes the
# clock arrival of every register's clock pin for its spread, so registers
# without a clock are left out of all_registers here before the tile's own
# report script runs.
rename all_registers level_all_registers

proc all_registers {args} {
    set found [level_all_registers {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    set clocked {}
    foreach pin $found {
        if {[llength [get_property $pin clocks]]} {
            lappend clocked $pin
        }
    }
    return $clocked
}

source $::env(LEVEL_REPORT)
