# =============================================================================
# damage_vt.tcl : bad copy of a database with too much SLVT
# =============================================================================

# Run as: openroad -exit -no_init tests/cases/damage_vt.tcl with DAMAGE_IN and
# DAMAGE_OUT set. Every second logic cell that is not a flop or clock gate
# becomes its SLVT twin, about 40% of the standard cells.

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_db $::env(DAMAGE_IN)
read_lef -library [kit_lef SLVT]

set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set turn 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_L$} $name -> base] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $base]} {
        continue
    }
    if {[incr turn] % 2} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "damage_vt: $swapped cells swapped to SLVT"

write_db $::env(DAMAGE_OUT)
