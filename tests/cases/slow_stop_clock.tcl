# =============================================================================
# slow_stop_clock.tcl : bad top database with one stop clocked late
# =============================================================================

# Run as: openroad -exit -no_init tests/cases/slow_stop_clock.tcl with
# DAMAGE_IN and DAMAGE_OUT set, and DAMAGE_STOP naming the stop (u_stop_5 by
# default). Moves that stop's clock pin behind a delay cell placed at the pin.

read_db $::env(DAMAGE_IN)

set stop_name [expr {[info exists ::env(DAMAGE_STOP)] ? $::env(DAMAGE_STOP) : "u_stop_5"}]
set block [ord::get_db_block]
set slow_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]

set stop [$block findInst $stop_name]
set clock_pin [$stop findITerm fclk]
set clock_net [$clock_pin getNet]

set slow [odb::dbInst_create $block $slow_cell ${stop_name}_slow_clock]
set late [odb::dbNet_create $block ${stop_name}_late_fclk]
$clock_pin disconnect
[$slow findITerm A] connect $clock_net
[$slow findITerm Y] connect $late
$clock_pin connect $late

set box [$clock_pin getBBox]
$slow setLocation [$box xMin] [$box yMin]
$slow setPlacementStatus PLACED

write_db $::env(DAMAGE_OUT)
