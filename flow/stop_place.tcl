# =============================================================================
# stop_place.tcl : placement, scan stitching and timing of the stop
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set reports $build/reports
file mkdir $reports

read_db $build/3_pdn.odb
foreach lib [corner_libs ss] {
    read_liberty $lib
}
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer

# Scan flops may be resized, plain flops never come back.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFHQN* SDFL* ICG*}

set density 0.60

# Buffers added by repair join no unit region, and the legalizer would push
# those that lie inside one out of it. Each joins the region it lies in.
proc join_regions {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [lindex [$region getGroups] 0]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region $regions {
            lassign $region x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "join_regions: $joined cells joined a unit region"
}

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------

# A first placement without chains gives the flop positions for the order.
global_placement -density $density
source $flow_dir/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -density $density -timing_driven

# Port buffers, the clock aside. The scan enable is under case analysis,
# which buffer_ports would skip.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement

# The scan enable is constant in both modes, so its tree is buffered for
# slew and load with the constant lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Cells left in a halo or over an SRAM move up to the band above it.
join_regions
detailed_placement -max_displacement {30 60}

# -----------------------------------------------------------------------------
# Slot spreading
# -----------------------------------------------------------------------------

# About 1,100 wires cross the inner edge of a slot region (ring input and
# output, eject and inject data), and the horizontal layers need about 24 um
# of height for them at full use. A slot that the placement packs into a band
# over 75% full overflows global routing there, so its cells are spread in
# their vertical order to 42% over a span centred on the slot's ring pins,
# the density at which the clockwise slot places itself. With the ring pins
# at the top of the band, run 55 (42%) was the one of three placements whose
# two repair rounds both finished without congesting the global route; at
# 50%, run 54's first round stopped in legalization and run 56's rounds
# congested the corner. This is done ahead of timing repair and the clock
# tree, which then see the slot where it stays.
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
    set span [expr {$total / ($width * 0.42)}]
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

set block [ord::get_db_block]
foreach group [$block getGroups] {
    set rings {clockwise cw counterclockwise ccw}
    if {[dict exists $rings [$group getName]]} {
        spread_slot $block $group [dict get $rings [$group getName]]
    }
}
join_regions
detailed_placement -max_displacement {30 60}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Legalization after repair costs the port paths up to 20 ps, so the repair
# aims 20 ps above zero.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_last_gasp

join_regions
detailed_placement -max_displacement {30 60}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set counts [dict create cells 0 flops 0 clock_gates 0 taps 0 buffers 0 macros 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {$name eq $tap_cell} {
        dict incr counts taps
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
        dict incr counts cells
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        if {[string match SDF* $name]} { dict incr counts flops }
        if {[string match ICG* $name]} { dict incr counts clock_gates }
        if {[string match BUF* $name]} { dict incr counts buffers }
        if {[string match *_SL $name]} { dict incr counts slvt }
    }
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

set stream [open $reports/4_place_summary.txt w]
puts $stream [format "%-24s %12d" "standard cells" [dict get $counts cells]]
puts $stream [format "%-24s %12d" "  scan flops" [dict get $counts flops]]
puts $stream [format "%-24s %12d" "  clock gates" [dict get $counts clock_gates]]
puts $stream [format "%-24s %12d" "  buffers" [dict get $counts buffers]]
puts $stream [format "%-24s %12d" "  SLVT" [dict get $counts slvt]]
puts $stream [format "%-24s %12d" "taps" [dict get $counts taps]]
puts $stream [format "%-24s %12d" "macros" [dict get $counts macros]]
puts $stream [format "%-24s %12.1f um2" "cell area" [dict get $areas cells]]
puts $stream [format "%-24s %12.1f um2" "tap area" [dict get $areas taps]]
puts $stream [format "%-24s %12.1f um2" "macro area" [dict get $areas macros]]
puts $stream [format "%-24s %12.1f um2" "core area" $core_area]
puts $stream [format "%-24s %12.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
puts $stream [format "%-24s %12.1f ps" "WNS (SS)" [worst_slack -max]]
puts $stream [format "%-24s %12.1f ps" "TNS (SS)" [total_negative_slack -max]]
close $stream
puts [exec cat $reports/4_place_summary.txt]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/4_place_paths.txt
report_checks -path_delay max -from [all_registers] -to [all_registers] \
    -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 \
    > $reports/4_place_paths_internal.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.txt
report_tns
report_wns

write_def $build/4_place.def
write_db $build/4_place.odb
