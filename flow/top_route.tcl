# =============================================================================
# top_route.tcl : global route, repair, antennas and detailed route
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/top_common.tcl
source $flow_dir/clock_first_route.tcl

set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set sdc     $::env(TOP_SDC)
set views   $::env(STOP_VIEWS)
set shift   $::env(TOP_SHIFT_SDC)
file mkdir $reports

suppress_message STA 1212
suppress_message STA 1140

read_db $build/5_cts.odb
load_corners $views
load_constraints $sdc
set_dont_use [concat $top_dont_use $slvt_cells]

# =============================================================================
# Global route
# =============================================================================

# Signals route on M2 to M7, and M1 serves pin access only. The clock keeps
# to M6 and M7, whose resistance is two thirds of M5's, since the stop pins
# at the far taps are only 290 ps from the port at the 595 ps that any flop
# may take, less the stops' own latest 306 ps. M8 and M9 carry the supply
# mesh alone.
set_routing_layers -signal M2-M7 -clock M6-M7

# Run 38's one router marker sat on a stop input net that left its M4 pin on
# the first M3 track outside the stop's east edge and dropped to M2 on that
# track: the via's M2 pad lay 13 nm from the stop's M2 obstruction, which
# covers the stop up to its edge. A 30 nm M2 strip along the edges only moved
# the marker to the strip (run 44). The first M3 track outside each stop's
# east and west edges is therefore blocked, up to the spacing of the second,
# so that vias there land one track further out. The ring pins on those edges
# are on M4, and the north and south edges, whose pins are on M3, keep their
# tracks.
set block [ord::get_db_block]
set m3 [[$block getTech] findLayer M3]
set m3_grid [$block findTrackGrid $m3]
lassign [$m3_grid getGridPatternX 0] track_origin track_count track_step
set m3_half [expr {[$m3 getWidth] / 2}]
set m3_space [$m3 getSpacing]
set blocked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ring_stop"} {
        continue
    }
    set box [$inst getBBox]
    # First legal M3 track east of the edge, and the one after it
    set east [$box xMax]
    set first [expr {$track_origin + $track_step * int(ceil(double($east + $m3_space + $m3_half - $track_origin) / $track_step))}]
    set second [expr {$first + $track_step}]
    odb::dbObstruction_create $block $m3 $east [$box yMin] [expr {$second - $m3_half - $m3_space}] [$box yMax]
    # First legal M3 track west of the edge, and the one before it
    set west [$box xMin]
    set first [expr {$track_origin + $track_step * int(floor(double($west - $m3_space - $m3_half - $track_origin) / $track_step))}]
    set second [expr {$first - $track_step}]
    odb::dbObstruction_create $block $m3 [expr {$second + $m3_half + $m3_space}] [$box yMin] $west [$box yMax]
    incr blocked 2
}
puts "stop edges: first M3 track blocked on $blocked edges"

route_clock_first $reports/6_congestion.rpt
estimate_parasitics -global_routing
# The budgets' reference register is picked on the parasitics in force when
# the constraints are read: read again on the global route.
load_constraints $sdc
estimate_parasitics -global_routing
report_top 6_grt $reports

set stream [open $reports/6_grt_clock.txt w]
clock_report $stream $views
close $stream

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

# Nets longer than 80 um get repeaters on every run. The north input-port
# buffers drive the spine logic 133 um away, and the routed wires of such
# nets came out far slower than their global routes: run 17 signed off four
# slews of up to 368 ps against 320 ps, and a slew margin of 25% on the
# global-route parasitics left another such net at 390 ps.
repair_design -slew_margin 25 -max_wire_length 80
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_slew.rpt
estimate_parasitics -global_routing

# Setup with the stops' port budgets (apply_stop_budgets in top_common.tcl),
# on the global-route parasitics
global_route -start_incremental
repair_setup_budgeted $views -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_budgets.rpt
estimate_parasitics -global_routing

for {set round 1} {$round <= 2} {incr round} {
    if {[worst_slack -corner ss -max] >= 0.0 && [worst_slack -corner ff -min] >= 0.0} {
        break
    }
    repair_design -slew_margin 25 -max_wire_length 80
    set_dont_use $slvt_cells
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
    unset_case_analysis [get_ports scan_en]
    repair_hold 5
    set_case_analysis 0 [get_ports scan_en]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
    estimate_parasitics -global_routing
    puts [format "repair round %d: setup %.1f ps at SS, hold %.1f ps at FF" $round \
        [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
}

# The scan_en tree in the shift mode, as after the clock tree
load_shift_constraints $shift
puts [format "scan_en in shift mode: setup %.1f ps at SS, hold %.1f ps at FF" \
    [scan_enable_slack max] [scan_enable_slack min]]
if {[scan_enable_slack min] < 5.0} {
    global_route -start_incremental
    pad_scan_enable 5.0
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_congestion_scan.rpt
    estimate_parasitics -global_routing
}
scan_enable_report $reports/6_grt_scan_enable.txt
load_constraints $sdc

# Hold at the stops' input pins, which the resizer leaves, in up to three
# rounds on global-route parasitics. With VIEW_OCV = 1 the cells are chosen
# by trial, with margins of 8 ps for hold at FF and 6 ps for setup at SS,
# which left about 4 ps after the cells were legalized (run 70).
source $flow_dir/view_ocv.tcl
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    if {[view_ocv_enabled]} {
        set padded [pad_stop_inputs_trial 8.0 6.0]
    } else {
        set padded [pad_stop_inputs 5.0]
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/6_congestion_pad.rpt
    estimate_parasitics -global_routing
    puts [format "stop pin padding round %d: %d cells, setup %.1f ps at SS, hold %.1f ps at FF" \
        $round $padded [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
    if {$padded == 0} {
        break
    }
}
report_top 6_grt_repair $reports

# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# unless the kit gains some.
if {[check_antennas -report_file $reports/6_antenna_grt.txt]} {
    repair_antennas -iterations 3
    detailed_placement
}

write_guides $build/6_route.guide

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $reports/6_route_drc.rpt -output_maze $build/6_maze.log \
    -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/6_antenna.txt

write_db $build/6_route.odb

# =============================================================================
# Marker passes
# =============================================================================

# Run 38's route left one M2 spacing marker beside u_stop_4, which sign-off's
# routing check failed. A second detailed route in this session would route
# every net again (run 37), so the nets of the markers left, and every net
# near them, are routed again with every other wire held, up to three
# passes. The result is kept when it has fewer markers.
source $flow_dir/held_passes.tcl
set markers [drc_report_markers $reports/6_route_drc.rpt]
puts "detailed route: $markers markers"
if {$markers > 0} {
    set held_lefs [list $tech_lef [kit_lef LVT] [kit_lef RVT] [kit_lef SLVT] $::env(STOP_LEF)]
    set held_layers M2-M7
    set held_clock_layers M6-M7
    set held_work $build/6_route_held
    set held_drc_prefix $reports/6_route_drc
    lassign [held_marker_passes $build/6_route.odb $reports/6_route_drc.rpt 3] \
        database after passes nets
    puts "marker passes: $passes passes, $nets nets routed again, $markers markers before and $after after"
    if {$after < $markers} {
        file copy -force $database $build/6_route.odb
        file copy -force ${held_drc_prefix}_markers$passes.rpt $reports/6_route_drc_final.rpt
    }
}
