# =============================================================================
# stop_grt.tcl : global route, repair on its parasitics and antennas
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
source $flow_dir/clock_first_route.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set reports $build/reports
file mkdir $reports

suppress_message STA 1212
suppress_message STA 1140

read_db $build/5_cts.odb
load_corners {ss ff}
load_constraints $sdc 1
set_dont_use [concat $backend_dont_use $slvt_cells]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Stops route on M2 to M6 and the top takes M7. Clock trunks stay on M5 and M6.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer

# Congestion sits in the horizontal layers of the bank channels, where the
# SRAM pins, their write stages and hold cells meet. M2 keeps 40% back for the
# cells' pin access beside its rails, M3 and M4 the platform's 25%. M5 and M6
# lose part of their tracks to the supply straps already and hold few pins, so
# they keep 15% and 10%.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

route_clock_first $reports/6_congestion.rpt
estimate_parasitics -global_routing
# The port budgets count from the mean clock arrival at the registers, which
# the constraints compute when they are read: read on the tree stage's
# estimates, they took another reference register than sign-off's on the
# extracted wires (run 36: 11.4 ps later in sign-off). They are read again on
# the global routes, and again after each repair round.
load_constraints $sdc 1
report_stop 6_grt $reports

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# Legalizing the new cells in the full bank channels moves some of them far
# enough to break paths again, so the repair runs two rounds, each inside an
# incremental global route. The few tracks that a round's new cells leave
# over are left to the detailed router. The resizer's incremental route can
# stop with GRT-0229 (an edge usage of 65533 against 2600, runs 19, 20 and
# 25). Such a round ends the repair, and the block is then routed globally
# afresh, which reads far worse (run 25: -102.7 ps against -6.0 ps after the
# round before) but lets the stage finish. A fresh global route after every
# round (run 24) read -182.3 ps and -105.6 ps.
#
# The rounds skip buffer removal. Every round that stopped with GRT-0229
# had removed buffers (runs 19, 20, 25 and 29), and a usage of 65533 or
# 65534 reads as a count gone below zero in 16 bits. Rounds without removal
# never met the error (runs 28 and 30, run 30 on the placement that stopped
# run 29) and read -0.9 and -0.1 ps at SS after round 2.
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    # A slew and capacitance margin of 20% here, meant for the 278 slew misses
    # that run 36 signed off, inserted 543 buffers in the first round (261
    # without it in run 30), left the incremental global route congested and
    # read -126.2 ps after the round, against -82.3 ps (run 45).
    set stopped [catch {
        repair_design
        repair_stop 5 5 -skip_buffer_removal
    } message]
    legalize
    if {$stopped} {
        puts "repair round $round stopped: $message"
        global_route -congestion_iterations 50 -allow_congestion \
            -congestion_report_file $reports/6_congestion_repair.rpt
    } else {
        global_route -end_incremental -allow_congestion \
            -congestion_report_file $reports/6_congestion_repair.rpt
    }
    estimate_parasitics -global_routing
    load_constraints $sdc 1
    puts [format "repair round %d: setup %.1f ps at SS, hold %.1f ps at FF" $round \
        [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
    if {$stopped || ([worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0)} {
        break
    }
}

# The hold endpoints that the rounds leave (RSZ-0064) get a delay cell each,
# with a margin of 6 ps: run 36 signed off -17.8 ps where the flow read
# -15.4 ps before the detailed route.
global_route -start_incremental
mend_hold 6
legalize
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/6_congestion_mend.rpt
estimate_parasitics -global_routing
puts [format "hold mend: setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
report_stop 6_grt_repair $reports

# ASAP7's technology LEF has no antenna rules, so the check finds nothing
# unless the kit gains some.
if {[check_antennas -report_file $reports/6_antenna_grt.txt]} {
    repair_antennas -iterations 3
    legalize
}

write_guides $build/6_route.guide
write_db $build/6_grt.odb
