# =============================================================================
# stop_route.tcl : global route, repair, antennas and detailed route
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set reports $build/reports
file mkdir $reports

suppress_message STA 1212
suppress_message STA 1140

read_db $build/5_cts.odb
load_corners {ss ff}
load_constraints $sdc
set_dont_use [concat $backend_dont_use $slvt_cells]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Stops route on M2 to M6 and the top takes M7. The clock stays on M4 to M6.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# Congestion sits in the SRAM row, where the read data of every bank and the
# write data of banks 2 and 3 cross the macros. M2 keeps 35% back for the
# cells' pin access beside its rails, M3 and M4 20%. M5 and M6 lose part of
# their tracks to the supply straps already and hold few pins, so they keep
# 15% and 10%.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

# With the input stages beside their banks, each round of rerouting takes
# about a minute, and 15 rounds still left 386 tracks over capacity in the
# SRAM row. The route stops after eight rounds and leaves what remains to the
# detailed router. An incremental route would otherwise run the default 50
# rounds again each time it ends, so it is held to two.
global_route -congestion_iterations 8 -allow_congestion \
    -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stop 6_grt $reports
report_clock_figures 6_grt $reports
write_db $build/6_grt_unrepaired.odb

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# One round of repair, since repair_design alone ran for more than ten
# minutes on this route. Routed, the select nets of the slots have reached
# 433 ps against the 320 ps limit, so slew and load are repaired with 20% in
# hand.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_stop 5 5
legalize
global_route -end_incremental -congestion_iterations 2 -allow_congestion \
    -congestion_report_file $reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_stop 6_grt_repair $reports
report_clock_figures 6_grt_repair $reports

# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# unless the kit gains some.
if {[check_antennas -report_file $reports/6_antenna_grt.txt]} {
    repair_antennas -iterations 3
    legalize
}

write_guides $build/6_route.guide
write_db $build/6_grt.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Routes of this stop have needed 9 to 17 iterations. The router stops after
# 20, so that a stage that does not converge still leaves a database.
detailed_route -output_drc $reports/6_route_drc.rpt -output_maze $build/6_maze.log \
    -drc_report_iter_step 10 -droute_end_iter 20 -verbose 1

check_antennas -report_file $reports/6_antenna.txt

write_db $build/6_route.odb
