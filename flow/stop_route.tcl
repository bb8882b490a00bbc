# =============================================================================
# stop_route.tcl : detailed route of the globally routed stop
# =============================================================================

# A stage of its own, so that the detailed route, about three hours on twelve
# threads, starts again from the saved global route when only it changes.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/6_grt.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# Run 14 routed in 20 iterations; runs 24 to 26 spent over an hour past the
# 40th on two to five markers. The route is bounded at 40 iterations (run 27:
# 2 markers left), and sign-off's DRC judges what is left. flow/route_clean.tcl
# is a separate target that routes the markers' nets again.
detailed_route -output_drc $reports/6_route_drc.rpt -output_maze $build/6_maze.log \
    -droute_end_iter 40 -drc_report_iter_step 10 -verbose 1
puts "detailed route: [drc_report_markers $reports/6_route_drc.rpt] markers"

check_antennas -report_file $reports/6_antenna.txt

write_db $build/6_route.odb
