# =============================================================================
# top_cts.tcl : fclk trunk to the stops, leaf trees, timing repair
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

read_db $build/4_place.odb
load_corners $views

read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use [concat $top_dont_use $slvt_cells]

set block [ord::get_db_block]
set db [ord::get_db]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Plan
# =============================================================================

# Stop k and stop 7 - k face each other across the spine, so each tap sits
# between their clock pins. The trunk runs from the port down the channel
# between stops 1 and 2 to its foot at the spine centre, then west through
# tap 2 to tap 1 and east through tap 3 to tap 4.
set stop_box(north) [[$block findInst u_stop_1] getBBox]
set stop_box(south) [[$block findInst u_stop_6] getBBox]
set channel_x [expr {([[[$block findInst u_stop_1] getBBox] xMax] + [[[$block findInst u_stop_2] getBBox] xMin]) / 2}]
set spine_y   [expr {([$stop_box(south) yMax] + [$stop_box(north) yMin]) / 2}]
set core      [$block getCoreArea]

array set tap_stops {1 {0 7} 2 {1 6} 3 {2 5} 4 {3 4}}
foreach t {1 2 3 4} {
    lassign $tap_stops($t) north south
    set tap_x($t) [expr {([lindex [pin_centre [[$block findInst u_stop_$north] findITerm fclk]] 0] \
        + [lindex [pin_centre [[$block findInst u_stop_$south] findITerm fclk]] 0]) / 2}]
}

# The end columns lie outside the stop rows. Each holds two turnaround
# registers, one at each end.
set west_column [expr {[[[$block findInst u_stop_0] getBBox] xMin] / 2}]
set east_column [expr {([[[$block findInst u_stop_3] getBBox] xMax] + [$core xMax]) / 2}]

# =============================================================================
# Trunk
# =============================================================================

# Each buffer of the trunk and its branches is placed by hand, with its own
# net, and the legalizer only nudges it into a row.
proc clock_buffer {name master input x y} {
    global block db
    set master [$db findMaster $master]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $net
}

set port_net [[$block findBTerm fclk] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

# Every segment of the trunk is driven by one large buffer.
set root    [clock_buffer clock_root BUFx24_ASAP7_75t_L $port_net $channel_x [expr {[$core yMax] - [dbu 2.0]}]]
set foot    [clock_buffer clock_foot BUFx24_ASAP7_75t_L $root $channel_x $spine_y]
set tap(2)  [clock_buffer clock_tap_2 BUFx24_ASAP7_75t_L $foot $tap_x(2) $spine_y]
set tap(1)  [clock_buffer clock_tap_1 BUFx24_ASAP7_75t_L $tap(2) $tap_x(1) $spine_y]
set tap(3)  [clock_buffer clock_tap_3 BUFx24_ASAP7_75t_L $foot $tap_x(3) $spine_y]
set tap(4)  [clock_buffer clock_tap_4 BUFx24_ASAP7_75t_L $tap(3) $tap_x(4) $spine_y]

# =============================================================================
# Branches
# =============================================================================

# Every stop pair hangs on a buffer of its own beside the tap, so that each
# pair can be padded to the latest. Every tap feeds the
# top's flops near it through a leaf tree, and the outer taps also feed the
# two turnaround registers of their end column, each through a buffer beside
# the tap that drives the run to the band, where the leaf tree's root stands.
#
# The stops at an inner tap are reached one trunk segment earlier, and take
# a buffer of their own beside their pins. Their branch, and the leaf tree
# beside it, make up the rest partly in wire: a buffer a quarter of the way
# to the outer tap turns the branch back to the tap. A branch of cells alone
# would match at SS only, since wire delay shrinks less than cell delay at
# FF, and would leave neighbouring stops up to 14 ps apart there.
set offset [dbu 3.0]
foreach t {1 2 3 4} {
    set feed $tap($t)
    if {$t in {2 3}} {
        set outer [expr {$t == 2 ? 1 : 4}]
        set feed [clock_buffer clock_mirror_$t BUFx24_ASAP7_75t_L $tap($t) \
            [expr {round(0.75 * $tap_x($t) + 0.25 * $tap_x($outer))}] [expr {$spine_y + $offset}]]
    }
    set stop_net($t) [clock_buffer clock_stops_$t BUFx12_ASAP7_75t_L $feed $tap_x($t) [expr {$spine_y + $offset}]]
    foreach k $tap_stops($t) {
        [[$block findInst u_stop_$k] findITerm fclk] connect $stop_net($t)
    }
    set group_net(local_$t) [clock_buffer clock_local_$t BUFx4_ASAP7_75t_L $feed $tap_x($t) [expr {$spine_y - $offset}]]
}

set band_y(north) [expr {[$core yMax] - [dbu 7.0]}]
set band_y(south) [expr {[$core yMin] + [dbu 7.0]}]
foreach {side t x} [list west 1 $west_column east 4 $east_column] {
    foreach end {north south} {
        set run [clock_buffer clock_column_${side}_$end BUFx24_ASAP7_75t_L $tap($t) \
            [expr {$tap_x($t) + ($side eq "west" ? -1 : 1) * $offset}] [expr {$spine_y + ($end eq "north" ? $offset : -$offset)}]]
        set group_net(${side}_$end) [clock_buffer clock_band_${side}_$end BUFx12_ASAP7_75t_L $run $x $band_y($end)]
    }
}

# Flops to their leaf nets: the column bands by place, every other flop to
# the nearest tap
set west_edge [[[$block findInst u_stop_0] getBBox] xMin]
set east_edge [[[$block findInst u_stop_3] getBBox] xMax]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [pin_centre $iterm] x y
    set end [expr {$y > $spine_y ? "north" : "south"}]
    if {$x < $west_edge} {
        set group west_$end
    } elseif {$x > $east_edge} {
        set group east_$end
    } else {
        set nearest 1
        foreach t {2 3 4} {
            if {abs($x - $tap_x($t)) < abs($x - $tap_x($nearest))} {
                set nearest $t
            }
        }
        set group local_$nearest
    }
    $iterm connect $group_net($group)
    lappend group_flops($group) "[$inst getName]/CLK"
}
foreach group [lsort [array names group_flops]] {
    puts [format "leaf %-12s %4d flops" $group [llength $group_flops($group)]]
}

# =============================================================================
# Leaf trees
# =============================================================================

# Only the leaf nets and pclk are built by the tree builder, so the trunk
# keeps its shape. Its own clock net repair is left off, since it buffers
# the trunk's long segments as well. It moves each leaf net's root buffer to
# the middle of its flops.
set leaf_nets [list pclk]
foreach group [array names group_net] {
    lappend leaf_nets [$group_net($group) getName]
}
clock_tree_synthesis -clk_nets $leaf_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
    -dont_use_dummy_load -apply_ndr none

# The tree builder lumps the sparse scan retiming flops along the spine into
# leaf nets up to 100 um long, whose far pins saw 102 ps of clock slew at TT.
# Flops more than 25 um from their leaf buffer get a repeater halfway to
# them, one for each group of pins within 20 um of each other. A buffer
# beside the flops, at the end of the long wire, made them 40 ps later than
# the rest of their branch.
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [pin_centre $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [pin_centre $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu 25.0]} {
            lappend far [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set group {}
    foreach sink [concat [lsort -integer -index 0 $far] {{}}] {
        if {[llength $group] && ([llength $sink] == 0 || [lindex $sink 0] - [lindex $group end 0] > [dbu 20.0]
                || abs([lindex $sink 1] - [lindex $group 0 1]) > [dbu 20.0])} {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
            set x [expr {round(($x + $driver_x) / 2)}]
            set y [expr {round(($y + $driver_y) / 2)}]
            insert_buffer -net [$net getName] -load_pins [lmap item $group {lindex $item 2}] \
                -buffer_cell BUFx8_ASAP7_75t_L -buffer_name clock_split_$split_count \
                -net_name clock_split_net_$split_count -location [list [microns $x] [microns $y]]
            incr split_count
            set group {}
        }
        if {[llength $sink]} {
            lappend group $sink
        }
    }
}
puts "split $split_count groups of far leaf pins"

detailed_placement
check_placement -verbose
set_propagated_clock [all_clocks]

# The branches are balanced on global-route parasitics. Placement estimates
# put the stops 20 ps early, since the trunk leaves the M6 that they assume
# in the channel, and the bands up to 18 ps apart.
# The clock nets are routed first, as in the route stage
# (clock_first_route.tcl), so that the balance sees the same clock routes.
route_clock_first $reports/5_cts_congestion.rpt
estimate_parasitics -global_routing

# =============================================================================
# Balance
# =============================================================================

# Arrivals are read late at SS. Every stop pin is brought to the latest of
# them, and at least to the planned 220 ps. Every leaf tree of the top is
# brought to that arrival plus the stop's own insertion from its view, so
# the top's flops and the stops' flops are clocked together. Delay comes
# from a chain of buffers in front of the branch's first buffer.
proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc stop_arrival {t} {
    global tap_stops
    return [mean_arrival [lmap k $tap_stops($t) {string cat u_stop_$k/fclk}]]
}

# Puts count buffers in series in front of a branch buffer, beside it
set pad_count 0
proc pad {branch count master} {
    global block pad_count pads
    set load $branch
    lassign [[$block findInst $branch] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set input [[[$block findInst $load] findITerm A] getNet]
        set buffer [insert_buffer -net [$input getName] -load_pins [list $load/A] -buffer_cell $master \
            -buffer_name clock_pad_$pad_count -location [list [microns $x] [microns $y]]]
        set load [get_full_name $buffer]
        dict lappend pads $branch $load
        incr pad_count
    }
}

set insertion [view_insertion [string map {@ SS} $views]]
set pad_master BUFx4_ASAP7_75t_L
set pad_delay 26.0
set pads {}

# Each branch with its late arrival now, and the arrival that it must reach
proc branches {} {
    global group_flops pad_targets
    lassign $pad_targets stop_target flop_target
    set found {}
    foreach t {1 2 3 4} {
        lappend found [list clock_stops_$t [stop_arrival $t] $stop_target]
    }
    foreach group [lsort [array names group_flops]] {
        set branch [expr {[string match local_* $group] ? "clock_$group" : "clock_band_$group"}]
        lappend found [list $branch [mean_arrival $group_flops($group)] $flop_target]
    }
    return $found
}

# The stop taps are trimmed against both corners: the padded inner taps
# gain delay in cells, and the outer taps carry theirs in the trunk's wire,
# which speeds up less from SS to FF. A stop tap's error is the larger of
# its offset from the target at SS and its offset at FF from the tap that
# set the target, read early at FF.
proc stop_arrival_ff {t} {
    global tap_stops
    set sum 0.0
    foreach k $tap_stops($t) {
        set sum [expr {$sum + [get_property [get_pins u_stop_$k/fclk] arrival_min_rise]}]
    }
    return [expr {$sum / [llength $tap_stops($t)]}]
}

proc branch_error {branch target} {
    global stop_ff_reference
    set error [expr {abs([branch_arrival $branch] - $target)}]
    if {[regexp {^clock_stops_(\d)$} $branch -> t]} {
        set error [expr {max($error, abs([stop_arrival_ff $t] - [stop_arrival_ff $stop_ff_reference]))}]
    }
    return $error
}

proc branch_arrival {branch} {
    global group_flops
    if {[regexp {^clock_stops_(\d)$} $branch -> t]} {
        return [stop_arrival $t]
    }
    regsub {^clock_(band_)?} $branch {} group
    return [mean_arrival $group_flops($group)]
}

# The first pass stays short of each target. The second adds one more pad
# buffer where the trim below can take back what it overshoots: about 40%
# of a pad buffer's delay for each pad buffer of the branch, and a few
# picoseconds from the branch buffer.
proc balance_pass {last} {
    global pad_master pad_delay pads
    foreach item [branches] {
        lassign $item branch arrival target
        set short [expr {$target - $arrival}]
        set count [expr {max(0, int(floor($short / $pad_delay)))}]
        if {$last} {
            set total [expr {[llength [expr {[dict exists $pads $branch] ? [dict get $pads $branch] : {}}]] + $count + 1}]
            if {($count + 1) * $pad_delay - $short <= 0.42 * $total * $pad_delay + 5.0} {
                incr count
            }
        }
        puts [format "  %-22s %6.1f ps, target %6.1f, %2d pad buffers" $branch $arrival $target $count]
        pad $branch $count $pad_master
    }
}

# The last step resizes single buffers of each branch to close the
# remainder, first the branch buffer, then its pad buffers from the last. A
# BUFx4 is the slowest of the buffers tried, and the others save 3 to 11 ps
# each. A swapped master leaves its nets without parasitics, so each trial
# swaps one buffer in every branch at once and is timed on a fresh estimate.
proc trim_pass {} {
    global block db pads
    set pad_masters  {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8}
    set stop_masters {BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
    for {set position 0} {$position < 8} {incr position} {
        set trials {}
        foreach item [branches] {
            lassign $item branch arrival target
            set candidates [concat [list $branch] [lreverse [expr {[dict exists $pads $branch] ? [dict get $pads $branch] : {}}]]]
            set error [branch_error $branch $target]
            if {$position >= [llength $candidates] || $error < 1.5} continue
            set inst [$block findInst [lindex $candidates $position]]
            set masters [expr {[string match clock_stops_* [$inst getName]] ? $stop_masters : $pad_masters}]
            dict set trials $branch [list $inst $target $error [$inst getMaster] $masters]
        }
        if {![dict size $trials]} break
        for {set index 0} {$index < 5} {incr index} {
            dict for {branch trial} $trials {
                lassign $trial inst target error best masters
                if {$index < [llength $masters]} {
                    $inst swapMaster [$db findMaster [lindex $masters $index]_ASAP7_75t_L]
                }
            }
            estimate_parasitics -global_routing
            dict for {branch trial} $trials {
                lassign $trial inst target error best masters
                if {$index >= [llength $masters]} continue
                set now [branch_error $branch $target]
                if {$now < $error - 0.3} {
                    dict set trials $branch [list $inst $target $now [$inst getMaster] $masters]
                }
            }
        }
        dict for {branch trial} $trials {
            lassign $trial inst target error best masters
            $inst swapMaster $best
        }
        estimate_parasitics -global_routing
    }
    foreach item [branches] {
        lassign $item branch arrival target
        puts [format "  %-22s %6.1f ps after trimming, target %6.1f, error %4.1f ps" $branch $arrival $target \
            [branch_error $branch $target]]
    }
}

set stop_target $stop_pin_target
set stop_ff_reference 1
foreach t {1 2 3 4} {
    if {[stop_arrival $t] > [stop_arrival $stop_ff_reference]} {
        set stop_ff_reference $t
    }
    set stop_target [expr {max($stop_target, [stop_arrival $t])}]
}
set pad_targets [list $stop_target [expr {$stop_target + $insertion}]]

foreach pass {0 1} {
    puts "balance pass $pass"
    global_route -start_incremental
    balance_pass $pass
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts "trim pass"
trim_pass
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set stream [open $reports/5_cts_clock.txt w]
puts $stream [format "Targets at SS: %.1f ps at the stop pins, %.1f ps at the flops" {*}$pad_targets]
puts $stream "Balanced on global-route parasitics\n"
clock_report $stream $views
close $stream
puts [exec cat $reports/5_cts_clock.txt]

# =============================================================================
# Timing repair
# =============================================================================

# Port budgets count from the mean arrival at the flops once the tree exists.
# The repair works on placement estimates, as the resizer refuses global-route
# parasitics once the branches have been edited outside the router.
load_constraints $sdc
estimate_parasitics -placement
# The budgets' reference register is picked on the parasitics in force when
# the constraints are read, so they are read again on the estimates (the
# stop's run 36 read its reference 11.4 ps apart from sign-off's when it was
# picked without parasitics).
load_constraints $sdc
estimate_parasitics -placement

puts [format "after the tree: setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
report_checks -corner ss -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_cts_setup_before_repair.txt
report_checks -corner ff -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_cts_hold_before_repair.txt

# Setup is repaired in the functional mode, with the stops' port budgets
# (apply_stop_budgets in top_common.tcl). Hold is repaired with scan_en
# free, so that the shift paths into SE are padded as well. Buffer removal
# is skipped so that the scan repeaters keep their path along the spine.
set_dont_use $slvt_cells
repair_design -slew_margin 10
repair_setup_budgeted $views -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_hold 10
set_case_analysis 0 [get_ports scan_en]

# The scan_en tree itself is timed in the shift mode, at 10 ns. Its hold is
# mended there, as in the functional mode its paths have no setup slack at
# 909 ps and the hold repair above leaves them.
load_shift_constraints $shift
puts [format "scan_en in shift mode: setup %.1f ps at SS, hold %.1f ps at FF" \
    [scan_enable_slack max] [scan_enable_slack min]]
pad_scan_enable 10.0
scan_enable_report $reports/5_cts_scan_enable.txt
load_constraints $sdc

if {[worst_slack -corner ss -max] < 0.0} {
    unset_dont_use $slvt_cells
    repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
    set_dont_use $slvt_cells
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

set stream [open $reports/5_cts_clock.txt a]
puts $stream "\nAfter repair, on placement estimates"
clock_report $stream $views
close $stream

report_top 5_cts $reports
write_db $build/5_cts.odb
