# =============================================================================
# stop_cts.tcl : clock tree, SRAM clock taps and timing repair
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

read_db $build/4_place.odb
read_lef [kit_lef SLVT]
load_corners {ss ff}

source $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_dont_use [concat $backend_dont_use $slvt_cells]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, and M5 (19 ohm/um) stands for them.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Slot spreading
# -----------------------------------------------------------------------------

# About 1,100 wires cross the inner edge of a slot region (ring input and
# output, eject and inject data), and the horizontal layers need about 24 um
# of height for them at full use. A slot that the placement packs into a band
# over 75% full overflows global routing there, so its cells are spread in
# their vertical order to 55% over a span centred on the slot's ring pins.
proc spread_slot {block group prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set width [expr {double([$box getDX])}]
    set band [expr {4.0 * $dbu}]

    set cells {}
    set total 0.0
    array set filled {}
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set y [lindex [$inst getLocation] 1]
        set index [expr {int(($y - [$box yMin]) / $band)}]
        set filled($index) [expr {[info exists filled($index)] ? $filled($index) + $area : $area}]
        lappend cells [list $y $area $inst]
        set total [expr {$total + $area}]
    }
    set densest 0.0
    foreach index [array names filled] {
        set densest [expr {max($densest, $filled($index) / ($width * $band))}]
    }
    if {$densest <= 0.75} {
        puts [format "spread_slot: %s densest band %.0f%%, kept" [$group getName] [expr {100 * $densest}]]
        return
    }

    set pins {}
    foreach bterm [$block getBTerms] {
        if {[string match ${prefix}_in_* [$bterm getName]] || [string match ${prefix}_out_* [$bterm getName]]} {
            lappend pins [[lindex [$bterm getBPins] 0] getBBox]
        }
    }
    set center [expr {[tcl::mathop::+ {*}[lmap pin $pins {expr {([$pin yMin] + [$pin yMax]) / 2.0}}]] / [llength $pins]}]
    set span [expr {$total / ($width * 0.55)}]
    set low [expr {max([$box yMin], min($center - $span / 2, [$box yMax] - $span))}]

    set done 0.0
    foreach cell [lsort -real -index 0 $cells] {
        lassign $cell y area inst
        set x [lindex [$inst getLocation] 0]
        $inst setLocation $x [expr {round($low + $span * ($done + $area / 2) / $total)}]
        set done [expr {$done + $area}]
    }
    puts [format "spread_slot: %s densest band %.0f%%, spread over %.1f um from %.1f um" \
        [$group getName] [expr {100 * $densest}] [expr {$span / $dbu}] [expr {$low / $dbu}]]
}

foreach group [$block getGroups] {
    spread_slot $block $group [dict get {clockwise cw counterclockwise ccw} [$group getName]]
}
legalize

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of the flops. Their clock pins are taken off the net here and
# tapped from the register tree once it is built.
set clock_net [[$block findBTerm fclk] getNet]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# The platform's dummy load inverter has no master in the database, so no
# dummy loads are used.
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L \
    -repair_clock_nets -dont_use_dummy_load

legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock gate and SRAM taps
# -----------------------------------------------------------------------------

# The tree builder balances the gated branches by its own delay model, which
# left them up to 30 ps off the ungated flops. Each clock gate whose flops sit
# more than 5 ps off the ungated mean is moved to another net of the tree,
# directly or through a buffer of its own. Each SRAM always gets a buffer
# beside its clock pin, fed where the plan's 30 ps ahead of the flops
# comes nearest. Arrivals are read late at SS.
proc late_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Flops below a net, through buffers and, when asked, through clock gates
proc tree_flops {net through_gates} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops "[$inst getName]/CLK"
        } elseif {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
            lappend flops {*}[tree_flops [[output_iterm $inst] getNet] $through_gates]
        }
    }
    return $flops
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Pins of the ungated tree above the leaves, with their arrival and place
proc tap_pins {block clock_net} {
    set nets [list $clock_net]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(clkbuf|delaybuf)_.*_fclk(_regs)?$} $name] && ![string match clkbuf_leaf* $name]} {
            lappend nets [[output_iterm $inst] getNet]
        }
    }
    set taps {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match clock_feed* [$inst getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            set time [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
            lappend taps [list $net $x $y $time]
        }
    }
    return $taps
}

# A gate's feed buffer stands beside its tap, so the tree net gains one input
# pin and the buffer drives the run to the gate. An SRAM's stands beside its
# clock pin, since the pin's 25 fF needs a short run, and its tap is sought
# within 30 um.
proc feed {block clock_input tap buffered} {
    lassign $tap net x y
    set current [$clock_input getNet]
    set buffer NULL
    if {$current ne "NULL" && [string match clock_feed_* [$current getName]]} {
        set buffer [[driver_iterm $current] getInst]
    }
    if {$buffered} {
        if {$buffer eq "NULL"} {
            set index [incr ::clock_feeds]
            set master [expr {[[[$clock_input getInst] getMaster] isBlock] ? $::sram_feed_master : $::feed_master}]
            set buffer [odb::dbInst_create $block $master clock_feed_buf_$index]
            set feed_net [odb::dbNet_create $block clock_feed_$index]
            $feed_net setSigType CLOCK
            if {$current ne "NULL"} {
                $clock_input disconnect
            }
            $clock_input connect $feed_net
            [$buffer findITerm Y] connect $feed_net
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        set inst [$clock_input getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [sram_feed_location $block $inst $clock_input] x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    } else {
        $clock_input disconnect
        if {$buffer ne "NULL"} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $current
        }
        $clock_input connect $net
    }
}

proc sram_feed_location {block inst iterm} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [pin_center $iterm] x y
    set box [$inst getBBox]
    set offset [expr {round(3.0 * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $offset - [$::sram_feed_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    return [list $x $y]
}

# A run from a gate's feed buffer is taken at 0.1 ps a micron, and every
# micron of it costs 0.05 ps in the choice. A gate may also join a tap
# directly when it lies within 15 um.
proc best_tap {taps wanted feed_delay location is_sram} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $location mover_x mover_y
    set best {}
    foreach tap $taps {
        lassign $tap net x y arrival
        set distance [expr {(abs($x - $mover_x) + abs($y - $mover_y)) / double($dbu)}]
        if {$is_sram && $distance > 30.0} {
            continue
        }
        foreach buffered {0 1} {
            if {!$buffered && ($is_sram || $distance > 15.0)} {
                continue
            }
            set run [expr {$buffered && !$is_sram ? 0.1 * $distance : 0.0}]
            set time [expr {$arrival + ($buffered ? $feed_delay : 0.0) + $run}]
            set score [expr {abs($time - $wanted) + 0.05 * $distance}]
            if {$best eq {} || $score < [lindex $best 0]} {
                set best [list $score $tap $buffered $time]
            }
        }
    }
    return [lrange $best 1 end]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set feed_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_feeds 0
set sram_advance [expr {30.0 * 1.05}]
set tolerance 5.0

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set ungated [tree_flops $clock_net 0]

# First guesses of a feed buffer's own delay, replaced by measured ones
set feed_delays {}
foreach mover [concat $gates $srams] {
    dict set feed_delays [$mover getName] [expr {[[$mover getMaster] isBlock] ? 25.0 : 20.0}]
}

for {set pass 0} {$pass < 2} {incr pass} {
    set ungated_mean [mean_arrival $ungated]
    set taps [tap_pins $block $clock_net]
    puts [format "pass %d: %d ungated flops, mean %.1f ps" $pass [llength $ungated] $ungated_mean]

    set moved {}
    foreach mover [concat $gates $srams] {
        set name [$mover getName]
        set is_sram [[$mover getMaster] isBlock]
        set input [$mover findITerm [expr {$is_sram ? "clk" : "CLK"}]]
        if {$is_sram} {
            set offset [expr {$pass ? [late_arrival $name/clk] - ($ungated_mean - $sram_advance) : 1e3}]
        } else {
            set offset [expr {[mean_arrival [tree_flops [[output_iterm $mover] getNet] 1]] - $ungated_mean}]
        }
        if {abs($offset) <= $tolerance} {
            puts [format "  %-44s %+6.1f ps, kept" $name $offset]
            continue
        }
        set wanted [expr {$is_sram ? $ungated_mean - $sram_advance : [late_arrival $name/CLK] - $offset}]
        lassign [best_tap $taps $wanted [dict get $feed_delays $name] [pin_center $input] $is_sram] \
            tap buffered time
        if {$is_sram && !$pass} {
            puts [format "  %-44s fed from %s" $name [[lindex $tap 0] getName]]
        } else {
            puts [format "  %-44s %+6.1f ps, fed from %s%s" $name $offset [[lindex $tap 0] getName] \
                [expr {$buffered ? " through a buffer" : ""}]]
        }
        feed $block $input $tap $buffered
        if {$buffered} {
            lappend moved [list $name $input [[$input getNet] getName] [lindex $tap 1] [lindex $tap 2]]
        }
    }

    legalize
    estimate_parasitics -placement

    # A buffer's measured delay, less a gate's run, replaces the guess
    foreach entry $moved {
        lassign $entry name input feed_name x y
        set buffer [[driver_iterm [$block findNet $feed_name]] getInst]
        lassign [pin_center $input] pin_x pin_y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set run [expr {[[[$input getInst] getMaster] isBlock] ? 0.0 : 0.1 * $distance}]
        set delay [expr {[late_arrival "$name/[[$input getMTerm] getName]"] \
            - [late_arrival "[$buffer getName]/A"] - $run}]
        dict set feed_delays $name $delay
    }
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the flops once the tree exists.
set ::clock_tree_built 1
source $sdc
estimate_parasitics -placement

puts [format "after the tree: setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_cts_setup_before_repair.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_cts_hold_before_repair.txt

repair_stop 10 10
legalize
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc clock_summary {stream srams} {
    foreach corner {ss ff} {
        set times {}
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            lappend times [expr {$corner eq "ss" ? $late : $early}]
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $stream [format "%-4s flops %5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
            $corner [llength $times] $mean [lindex $times 0] [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
        foreach sram $srams {
            set pin [get_pins [$sram getName]/clk]
            set time [get_property $pin [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]]
            puts $stream [format "     %-44s %6.1f ps  (%+.1f)" [$sram getName] $time [expr {$time - $mean}]]
        }
    }
}

set stream [open $reports/5_cts_clock.txt w]
puts $stream "Clock arrivals, late at SS and early at FF"
clock_summary $stream $srams
close $stream
puts [exec cat $reports/5_cts_clock.txt]
report_clock_skew -digits 1 >> $reports/5_cts_clock.txt

report_stop 5_cts $reports
write_db $build/5_cts.odb
