# =============================================================================
# damage_floorplan.tcl : bad copy of the placed stop for the floorplan check
# =============================================================================

# Run as: openroad -exit -no_init tests/cases/damage_floorplan.tcl with
# DAMAGE_IN and DAMAGE_OUT set. Turns bank 1 to MY, moves the cw_in_valid pin
# to the north edge and cuts one scan chain at one flop's scan input.

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_lef $tech_lef
foreach vt $logic_vts {
    read_lef [kit_lef $vt]
}
read_lef $sram_lef
read_db $::env(DAMAGE_IN)

set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank[^0-9]*1[^0-9]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm cw_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 240}] \
    [expr {[$die xMax] / 2 + 24}] [$die yMax]

set cut 0
foreach inst [$block getInsts] {
    if {!$cut && [string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        set cut 1
    }
}

write_db $::env(DAMAGE_OUT)
