# ------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl

set block    [ord::get_db_block]
set scan     $::env(SCAN_FLOP)
set chains   $::env(SCAN_CHAINS)
set longest  $::env(SCAN_MAX_LENGTH)

# ------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------

# The port that clocks a flop, through clock gates, buffers and inverters.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK" || $pin eq "A"} { lappend inputs $iterm }
            }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match ${scan}* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}

# ------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------

# Each domain gets chains in proportion to its flops. A chain takes a column
# of flops, down its west half and up its east half, so that it starts and
# ends near the north edge where the scan pins are.
set total 0
dict for {root members} $flops { incr total [llength $members] }
if {[dict size $flops] > $chains} {
    error "scan_stitch: [dict size $flops] clock domains for $chains chains"
}

set plan {}
set given 0
set domains [lsort [dict keys $flops]]
foreach root $domains {
    set count [llength [dict get $flops $root]]
    set share [expr {$root eq [lindex $domains end] ? $chains - $given : max(1, int(round(double($chains) * $count / $total)))}]
    incr given $share
    set members [lsort -integer -index 1 [dict get $flops $root]]
    set length [expr {int(ceil(double($count) / $share))}]
    if {$length > $longest} {
        error "scan_stitch: $root needs chains of $length flops, over $longest"
    }
    for {set column 0} {$column < $share} {incr column} {
        set part [lrange $members [expr {$column * $length}] [expr {($column + 1) * $length - 1}]]
        if {![llength $part]} continue
        set half [expr {[llength $part] / 2}]
        set west [lsort -integer -decreasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
        set east [lsort -integer -index 2 [lrange $part $half end]]
        lappend plan [list $root [concat $west $east]]
    }
}

# ------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes the buffers and ties that drive only this net, and their own
# inputs' nets once those drive nothing.
proc prune_dead {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set inputs {}
    if {$driver ne ""} {
        set cell [[$driver getMaster] getName]
        if {![string match TIE* $cell] && ![string match BUF* $cell] && ![string match INV* $cell]} return
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { prune_dead $input }
}

set enable      [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
if {$gate_master eq "NULL"} {
    error "scan_stitch: no cell $::env(SCAN_OUT_GATE)"
}

set report [open $::env(TILE_DIR)/scan_chains.txt w]
# SDFH has only QN, so each flop inverts what it shifts on: a chain of odd
# length gives its scan input back inverted.
puts $report "# chain scan_in scan_out clock length polarity"
set index 0
foreach entry $plan {
    lassign $entry root members
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: chain $index has no scan_in or scan_out port"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # The RTL ties scan_out low. The port takes the last flop's output
    # through an AND with scan_en, so that it stays 0 outside shift as in the
    # RTL and the functional bench, and the tie and buffers that drove it go.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    $gate setLocation {*}[[lindex $members end 0] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    set old [$scan_out getNet]
    $scan_out disconnect
    set gated [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $gated
    [$gate findITerm Y] connect $gated
    prune_dead $old

    set polarity [expr {[llength $members] % 2 ? "inverted" : "upright"}]
    puts $report "$index scan_in\[$index\] scan_out\[$index\] $root [llength $members] $polarity"
    incr index
}
close $report

if {$index != $chains} {
    error "scan_stitch: $index chains stitched, $chains ports"
}
puts "scan_stitch: $total flops in $index chains"

# the scan-out gates join the supplies by the power grid's rules
global_connect

write_db $::env(STAGE_OUT)
