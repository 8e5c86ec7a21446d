# ------------------------------------------------------------------------
# scan_swap.tcl    Top's own flops become scan flops
# ------------------------------------------------------------------------

read_db $::env(TOP_BUILD)/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set plain  $::env(TOP_SCAN_PLAIN)
set scan   $::env(TOP_SCAN_FLOP)
set enable [[$block findBTerm $::env(TOP_SCAN_ENABLE)] getNet]
lassign $::env(TOP_SYNC_STAGES) first_stage second_stage

# ------------------------------------------------------------------------
# Synchronizer flops
# ------------------------------------------------------------------------

# The two kit flops of every synchronizer stay plain. A first stage is known
# by its name and must drive its own second stage's D pin and nothing else.
set synchronizers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "*.$first_stage" $name] || ![string match ${plain}* [[$inst getMaster] getName]]} {
        continue
    }
    set second [$block findInst "[string range $name 0 end-[string length $first_stage]]$second_stage"]
    if {$second eq "NULL"} {
        error "scan_swap: $name has no $second_stage beside it"
    }
    set loads {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$loads ne [list "[$second getName]/D"]} {
        error "scan_swap: $name drives $loads, not only [$second getName]/D"
    }
    lappend synchronizers $inst $second
}
if {![llength $synchronizers]} {
    error "scan_swap: no synchronizer flops found"
}
puts "scan_swap: [expr {[llength $synchronizers] / 2}] synchronizers stay plain"

# ------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------

# The scan flop has more pins than the plain one, so odb can't swap the
# master in place: a twin takes over the pins and then the name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ${plain}* $name] || $inst in $synchronizers} continue

    set twin [$db findMaster [string map [list $plain $scan] $name]]
    if {$twin eq "NULL"} {
        error "scan_swap: [$inst getName] ($name) has no scan twin"
    }

    set old_name [$inst getName]
    set new [odb::dbInst_create $block $twin "${old_name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$new findITerm SE] connect $enable

    odb::dbInst_destroy $inst
    $new rename $old_name
    incr swapped
}

# every other register must now be a scan flop
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || $inst in $synchronizers} continue
    if {[string match ${scan}* [$master getName]] || [string match ICG* [$master getName]]} continue
    puts "scan_swap: [$inst getName] ([$master getName]) stays a plain flop"
    incr left
}
puts "scan_swap: $swapped flops swapped, $left left"
if {$left} {
    error "scan_swap: $left flops have no scan twin"
}

# The new flops' supply pins join the grid's nets.
global_connect

write_db $::env(TOP_BUILD)/scan_swap.odb
