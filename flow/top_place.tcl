# =============================================================================
# top_place.tcl : ring_fabric placement of the top's own cells
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/top_common.tcl

set pdn      $::env(TOP_PDN_DB)
set result   $::env(TOP_PLACE_DB)
set reports  $::env(TOP_REPORTS)
set sdc      $::env(TOP_SDC)
set stop_lib $::env(STOP_LIB_SS)

file mkdir $reports

# =============================================================================
# Read
# =============================================================================

read_db $pdn

foreach lib [corner_libs ss] {
    read_liberty $lib
}
read_liberty $stop_lib

# SLVT is read for Vt swaps on binding paths only. New cells stay LVT.
foreach lib [kit_libs SS SLVT] {
    read_liberty $lib
}

read_sdc $sdc
source $platform_dir/setRC.tcl

# scan_en is left free until timing repair, so that its port and net are
# buffered and repaired for shift as well.
unset_case_analysis [get_ports scan_en]

set_dont_use $dont_use_cells

# The stop views give their input pins no transition limit, so the cells'
# own 320 ps is set on the whole design. Without it a long wire may end at a
# stop pin with any slew.
set_max_transition 320 [current_design]

# =============================================================================
# Scan flops
# =============================================================================

source $flow_dir/top_scan_swap.tcl

# =============================================================================
# Port buffers and ties
# =============================================================================

# Every switching port gets its own buffer in the edge rows. Clock ports are
# left to the tree.
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

repair_tie_fanout -separation 5.0 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 5.0 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# =============================================================================
# Global placement
# =============================================================================

global_placement -density 0.60 -pad_left 1 -pad_right 1

# The detailed placer keeps every region as an exclusive fence, and repair
# buffers join no group. The regions have done their work once the global
# placement has put each group in place, so they are dropped here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# =============================================================================
# Scan chains
# =============================================================================

source $flow_dir/top_scan_stitch.tcl

# The clocks are ideal until the tree is built. The planned arrivals stand in
# for it: 220 ps from the port to every stop's clock pin, and the top's own
# registers matched to the stops' flops, so the clock takes the pin arrival
# plus the stop's own insertion from its view. With an ideal clock, OpenSTA
# takes the view's clock tree path off both edges at a stop, so the stop
# pins see the planned arrival without a latency of their own.
set view_insertion [view_insertion $stop_lib]
set_clock_latency [expr {$stop_pin_target + $view_insertion}] [get_clocks fclk]
puts [format "stop view insertion %.1f ps, top registers at %.1f ps" $view_insertion \
    [expr {$stop_pin_target + $view_insertion}]]

# =============================================================================
# Scan repeaters
# =============================================================================

# The stops' scan chains run from their pins over the channel between stops 1
# and 2, down that channel and along the spine, to each stop's south edge.
# Their repeaters are put on that path, about 100 um apart. Left to the
# repair, they follow straight lines over the stops and are then pushed to
# the stop edges, which leaves long unbuffered ends.
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set stop_1 [[$block findInst u_stop_1] getBBox]
set stop_2 [[$block findInst u_stop_2] getBBox]
set stop_6 [[$block findInst u_stop_6] getBBox]
set channel_x [expr {([$stop_1 xMax] + [$stop_2 xMin]) / 2}]
set spine_y   [expr {([$stop_6 yMax] + [$stop_1 yMin]) / 2}]
set repeater_step [ord::microns_to_dbu 100.0]
set repeater_count 0

# Points every repeater_step along the path from a port buffer down the
# channel and along the spine to a stop pin, in that order.
proc spine_path {port_x port_y stop_x stop_y} {
    global channel_x spine_y repeater_step
    set corners [list [list $port_x $port_y] [list $channel_x $port_y] \
                      [list $channel_x $spine_y] [list $stop_x $spine_y] [list $stop_x $stop_y]]
    set points {}
    set left $repeater_step
    for {set i 0} {$i < [llength $corners] - 1} {incr i} {
        lassign [lindex $corners $i] ax ay
        lassign [lindex $corners [expr {$i + 1}]] bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        set done 0
        while {$length - $done >= $left} {
            set done [expr {$done + $left}]
            set f [expr {double($done) / $length}]
            lappend points [list [expr {round($ax + $f * ($bx - $ax))}] [expr {round($ay + $f * ($by - $ay))}]]
            set left $repeater_step
        }
        set left [expr {$left - ($length - $done)}]
    }
    return $points
}

# Each new repeater takes over the load nearest to it, starting at the load
# end of the net.
proc chain_repeaters {net loads points} {
    global repeater_count buffer_cell
    foreach point $points {
        set repeater [insert_buffer -net [$net getName] -load_pins $loads \
            -buffer_cell [lindex $buffer_cell 0] -buffer_name scan_repeater_$repeater_count \
            -location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]]
        incr repeater_count
        set loads [list [get_full_name $repeater]/A]
    }
}

for {set k 0} {$k < 8} {incr k} {
    set stop [$block findInst u_stop_$k]
    foreach iterm [$stop getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match scan_in* $pin] && ![string match scan_out* $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # Each stop chain end runs between its flop under the port and its
        # flop at the stop.
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                set flop [$other getInst]
            }
        }
        if {[string match scan_in* $pin]} {
            set end [$flop findITerm D]
            set loads [list [$flop getName]/D [$flop getName]/SI]
        } else {
            set end [$flop findITerm QN]
        }
        set net [$end getNet]

        foreach other [$net getITerms] {
            if {[$other getInst] ne $flop} {
                set port_flop [$other getInst]
            }
        }
        lassign [centre [$end getBBox]] stop_x stop_y
        lassign [centre [$port_flop getBBox]] port_x port_y
        set points [spine_path $port_x $port_y $stop_x $stop_y]
        if {[string match scan_in* $pin]} {
            chain_repeaters $net $loads [lreverse $points]
        } else {
            chain_repeaters $net [list [$port_flop getName]/D [$port_flop getName]/SI] $points
        }
    }
}
puts "scan repeaters: $repeater_count"

estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

# Links and spine nets run up to 400 um. Repeaters every 150 um keep their
# delay near linear.
repair_design -max_wire_length 150 -slew_margin 10

# Timing repair and the reports judge the functional mode, as sign-off does.
# Free, scan_en would reach every scan flop of a stop within one fclk cycle.
# Buffer removal is skipped so that the scan repeaters keep their path.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -skip_buffer_removal

# =============================================================================
# Detailed placement
# =============================================================================

# Repeaters that the repair put over a stop are moved to its edge here. The
# second repair mends what that costs, and a last slew repair follows the
# second legalization.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

set stream [open $reports/place_area.txt w]
set core [ord::dbu_to_microns [[$block getCoreArea] dx]]
set core [expr {$core * [ord::dbu_to_microns [[$block getCoreArea] dy]]}]
array set area {macro 0.0 tap 0.0 cell 0.0}
array set count {macro 0 tap 0 cell 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set kind tap
    } else {
        set kind cell
    }
    set area($kind) [expr {$area($kind) + $size}]
    incr count($kind)
}
set free [expr {$core - $area(macro)}]
puts $stream [format "%-32s %12.1f um2" core $core]
foreach kind {macro tap cell} {
    puts $stream [format "%-32s %12.1f um2 %8d instances" $kind $area($kind) $count($kind)]
}
puts $stream [format "%-32s %12.1f %%" "utilization, all over core" \
    [expr {100.0 * ($area(macro) + $area(tap) + $area(cell)) / $core}]]
puts $stream [format "%-32s %12.1f %%" "top cells and taps over free area" \
    [expr {100.0 * ($area(tap) + $area(cell)) / $free}]]
close $stream

proc worst_slack {args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return "-"
    }
    return [sta::format_time [[lindex $ends 0] slack] 1]
}

set stream [open $reports/place_timing.txt w]
puts $stream [format "%-28s %10s" "path class" "slack ps"]
foreach {label selection} {
    "slice inputs"          {-from [get_ports {slice_*}]}
    "slice_ready"           {-to [get_ports {slice_ready*}]}
    "client and credit out" {-to [get_ports {client_*}]}
    "client_ready"          {-from [get_ports {client_ready*}]}
    "scan inputs"           {-from [get_ports {scan_in* scan_en}]}
    "scan outputs"          {-to [get_ports {scan_out*}]}
    "APB"                   {-from [get_ports {apb_*}]}
    "ring links"            {-to [get_pins {u_stop_*/cw_in_* u_stop_*/ccw_in_*}]}
    "turnaround inputs"     {-through [get_pins {u_stop_*/cw_out_* u_stop_*/ccw_out_*}]}
    "spine to stops"        {-to [get_pins {u_stop_*/rst_n u_stop_*/age* u_stop_*/cfg_*}]}
    "stops to spine"        {-through [get_pins {u_stop_*/status_*}]}
} {
    puts $stream [format "%-28s %10s" $label [worst_slack {*}[eval list $selection]]]
}
puts $stream ""
close $stream

report_worst_slack -max -digits 1 >> $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/place_electrical.txt

write_db $result

# =============================================================================
# Picture
# =============================================================================

save_image -resolution 0.2 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    $reports/place.png
