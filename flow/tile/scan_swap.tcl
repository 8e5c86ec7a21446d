# ------------------------------------------------------------------------
# scan_swap.tcl    Plain flops become scan flops
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set plain  $::env(SCAN_PLAIN_FLOP)
set scan   $::env(SCAN_FLOP)
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# The scan flop has more pins than the plain one, so odb can't swap the
# master in place: a twin takes over the pins and then the name.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![string match ${plain}* $name]} continue

    set twin [$db findMaster [string map [list $plain $scan] $name]]
    if {$twin eq "NULL"} {
        error "scan_swap: [$inst getName] ($name) has no scan twin"
    }

    set old_name [$inst getName]
    set new [odb::dbInst_create $block $twin "${old_name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable

    odb::dbInst_destroy $inst
    $new rename $old_name
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match ${scan}* [[$inst getMaster] getName]]} {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) stays a plain flop"
            incr left
        }
    }
}
puts "scan_swap: $swapped flops swapped, $left left"
if {$left} {
    error "scan_swap: $left flops have no scan twin"
}

write_db $::env(STAGE_OUT)
