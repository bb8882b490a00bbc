# =============================================================================
# damage_hold.tcl : bad copy of a database with too many hold cells
# =============================================================================

# Run as: openroad -exit -no_init tests/cases/damage_hold.tcl with DAMAGE_IN
# and DAMAGE_OUT set. Puts a delay cell in front of the D pin of every scan
# flop, about 13% of the cell area. The cells take the names of the flow's
# five hold-repair steps in turn, under 3% each, so the share goes over 10%
# only when the steps are summed.

read_db $::env(DAMAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_L]

set prefixes {hold mend_hold_ fix_hold_ stop_hold_ scan_hold_}
set number 900000
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set d [$inst findITerm D]
    set net [$d getNet]
    if {$net eq "NULL"} {
        continue
    }
    incr number
    set prefix [lindex $prefixes [expr {$number % [llength $prefixes]}]]
    set hold [odb::dbInst_create $block $delay_cell $prefix$number]
    set delayed [odb::dbNet_create $block damage_net_$number]
    $d disconnect
    [$hold findITerm A] connect $net
    [$hold findITerm Y] connect $delayed
    $d connect $delayed
    set box [$inst getBBox]
    $hold setLocation [$box xMin] [$box yMin]
    $hold setPlacementStatus PLACED
}
puts "damage_hold: [expr {$number - 900000}] delay cells inserted"

write_db $::env(DAMAGE_OUT)
