# =============================================================================
# stop_pdn.tcl : tap cells and power grid of the ring stop
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set reports $build/reports

read_db $build/2_floorplan.odb

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# The kit allows 30 um from any cell to a tap. Alternate rows take a tap
# every 50 um, offset by 25 um, so each well meets one every 25 um. Every row
# ends in a cap, the short rows beside the SRAMs too.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply pins
# of the stop, which the top joins from M7. The M5 straps stand 5.4 um apart.
# At 2.7 um (run 39), meant for the static drop of 0.558% against 0.5% at a
# clock buffer midway between two straps (runs 32 and 36), the via stacks to
# the M2 rails took 4.6% of M3's tracks and 2.5% of M4's, the new placement
# asked 11% more of M3, and the global route ended with 287 edges over
# capacity (GRT-0116) after its 50 iterations.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins are horizontal M4 bars, joined where the M5 straps
# cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/3_pdn.odb
