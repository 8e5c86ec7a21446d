# ------------------------------------------------------------------------
# sdc_check.tcl    Hand-off constraints read by plain OpenSTA
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# ------------------------------------------------------------------------
# Wires and constraints
# ------------------------------------------------------------------------

# Every message of these reads is kept. A warning means a name that
# matches nothing and an error an unknown command or a bad argument, and
# either fails the check.
proc quiet_read {result what command} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $command} message]
    set messages [sta::redirect_string_end]
    foreach line [split $messages \n] {
        if {[string trim $line] ne ""} {
            puts $result "message $what: $line"
        }
    }
    if {$failed} {
        puts $result "message $what: $message"
    }
    return $failed
}

set result [open $::env(HANDOFF_RESULT).new w]
set failed 0
if {$::env(HANDOFF_SPEF) ne ""} {
    set failed [quiet_read $result wires [list read_spef $::env(HANDOFF_SPEF)]]
}
if {!$failed} {
    set failed [quiet_read $result constraints [list read_sdc $::env(HANDOFF_SDC)]]
}

# ------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------

if {!$failed} {
    puts $result [format "setup %.2f" [sta::worst_slack -max]]
    puts $result [format "hold %.2f" [sta::worst_slack -min]]
    report_checks -path_delay max -format full_clock_expanded -digits 2 > $::env(HANDOFF_RESULT).paths
    report_checks -path_delay min -format full_clock_expanded -digits 2 >> $::env(HANDOFF_RESULT).paths
}
close $result
file rename -force $::env(HANDOFF_RESULT).new $::env(HANDOFF_RESULT)
