# ------------------------------------------------------------------------
# spares_pnr.tcl    laypnr commands of the spare stage
# ------------------------------------------------------------------------

# laypnr's detailed_route leaves rings of wire on a net that joins nested
# pins, and reports them apart from its violations:
#     [INFO DRT-9951] Not counted as violations: 23 loops, ...
# finish_route opens rings and mends the markers left, and returns what
# remains; check_wiring counts rings as faults.
proc spares_finish_route {} {
    finish_route
}

proc spares_check_wiring {} {
    check_wiring -verbose
}
