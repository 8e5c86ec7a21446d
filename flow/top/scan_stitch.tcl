# ------------------------------------------------------------------------
# scan_stitch.tcl    Top's own scan chains stitched by location
# ------------------------------------------------------------------------

source flow/top/libraries.tcl
read_db $::env(TOP_BUILD)/global_place.odb
read_sdc $::env(TOP_SDC)

set block   [ord::get_db_block]
set scan    $::env(TOP_SCAN_FLOP)
set longest $::env(TOP_SCAN_MAX_LENGTH)

# ------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------

# The timer's clock at each scan flop, in functional mode: a flop behind a
# clock gate takes the clock of the gate's root.
set flops {}
foreach inst [$block getInsts] {
    if {![string match ${scan}* [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property [get_pins "[$inst getName]/CLK"] clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        error "scan_stitch: [$inst getName] is clocked by '$clocks', not by one clock"
    }
    lassign [$inst getLocation] x y
    dict lappend flops [lindex $clocks 0] [list $inst $x $y]
}

# ------------------------------------------------------------------------
# Chains by location
# ------------------------------------------------------------------------

# Every chain of the top enters and leaves at the scan pins in the middle of
# the north edge. The flops of a domain are taken in order of their bearing
# from those pins and cut into wedges of equal length. A chain runs out along
# one half of its wedge and back along the other, so that both its ends lie
# near the pins.
proc port_centre {block names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "scan_stitch: no port $name"
        }
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

set plan {}
foreach {clock first count} $::env(TOP_SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
        error "scan_stitch: no scan flops on $clock"
    }
    set members [dict get $flops $clock]
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    lassign [port_centre $block $bits] px py

    set ranked {}
    foreach member $members {
        lassign $member inst x y
        set dx [expr {$x - $px}]
        set dy [expr {$y - $py}]
        lappend ranked [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
    }
    set ranked [lsort -real -index 1 $ranked]

    set length [expr {int(ceil(double([llength $ranked]) / $count))}]
    if {$length > $longest} {
        error "scan_stitch: $clock needs chains of $length flops, over $longest"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set wedge [lrange $ranked [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        if {![llength $wedge]} {
            error "scan_stitch: chain [expr {$first + $chain}] of $clock has no flops"
        }
        set half [expr {[llength $wedge] / 2}]
        set out  [lsort -real -index 2 [lrange $wedge 0 [expr {$half - 1}]]]
        set back [lsort -real -decreasing -index 2 [lrange $wedge $half end]]
        lappend plan [list [expr {$first + $chain}] $clock [lmap member [concat $out $back] { lindex $member 0 }]]
    }
    dict unset flops $clock
}
if {[dict size $flops]} {
    error "scan_stitch: no chains for the flops of [dict keys $flops]"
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

set enable      [[$block findBTerm $::env(TOP_SCAN_ENABLE)] getNet]
set gate_master [[ord::get_db] findMaster $::env(TOP_SCAN_OUT_GATE)]
if {$gate_master eq "NULL"} {
    error "scan_stitch: no cell $::env(TOP_SCAN_OUT_GATE)"
}

set report [open $::env(TOP_BUILD)/scan_chains.txt w]
# SDFH has only QN, so each flop inverts what it shifts on: a chain of odd
# length gives its scan input back inverted.
puts $report "# chain scan_in scan_out clock length polarity"
set total 0
foreach entry $plan {
    lassign $entry bit clock members
    set scan_in  [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]

    # The RTL leaves the top's scan inputs unread.
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$bit"]
        $scan_in connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # The RTL ties scan_out low. The port takes the last flop's output
    # through an AND with scan_en, so that it stays 0 outside shift as the
    # RTL and the functional bench have it, and the tie and buffers that
    # drove it go.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable
    set old [$scan_out getNet]
    $scan_out disconnect
    set gated [odb::dbNet_create $block "scan_out_$bit"]
    $scan_out connect $gated
    [$gate findITerm Y] connect $gated
    prune_dead $old

    set polarity [expr {[llength $members] % 2 ? "inverted" : "upright"}]
    puts $report "$bit scan_in\[$bit\] scan_out\[$bit\] $clock [llength $members] $polarity"
    incr total [llength $members]
}
close $report

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

# Every synchronizer's first stage must still drive its second stage alone,
# or the crossing check fails it.
set port_nets {}
foreach bterm [$block getBTerms] {
    dict set port_nets [$bterm getNet] 1
}
set touched 0
foreach inst [$block getInsts] {
    if {![string match $::env(TOP_SCAN_PLAIN)* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    set feeds [dict exists $port_nets $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set feeds 1 }
    }
    if {$feeds} {
        puts "scan_stitch: plain flop [$inst getName] feeds a chain"
        incr touched
    }
}
if {$touched} {
    error "scan_stitch: $touched plain flops feed a chain"
}
puts "scan_stitch: $total flops in [llength $plan] chains"

# the scan-out gates join the supplies by the grid's rules
global_connect

write_db $::env(TOP_BUILD)/scan_stitch.odb
