# =============================================================================
# flat_timing.tcl : flat ring_fabric slack by path class
# =============================================================================

# Run from the project root as: sta -no_init -exit scripts/flat_timing.tcl
# (or openroad -no_init -exit) with FLAT_MODE, FLAT_CORNER and the inputs of
# flat_common.tcl set. SS is timed for setup and FF for hold.

set check_name "flat timing MODE CORNER"
set check_script [info script]
source [file dirname [info script]]/flat_common.tcl

set side [expr {$flat_corner eq "ss" ? "max" : "min"}]

# =============================================================================
# Register sets
# =============================================================================

# Clock gates count with the registers, so that their enable checks fall
# into a class.
foreach level [concat top $stop_names] {
    set registers($level) {}
}
foreach cell [concat [all_registers -cells] $clock_gates] {
    lappend registers([level_of [get_full_name $cell]]) $cell
}
set stop_registers {}
foreach stop $stop_names {
    lappend stop_registers {*}$registers($stop)
}

# The turnaround registers are the top's registers on a ring link: fed by a
# stop's ring outputs or feeding a stop's ring inputs.
set link_loads {}
set link_drivers {}
foreach stop $stop_names {
    set outputs($stop) {}
    foreach pin [get_pins -quiet $stop/*] {
        set leaves [flat_pins $pin]
        set ring_out [string match {*/c*w_out_*} [get_full_name $pin]]
        set ring_in [string match {*/c*w_in_*} [get_full_name $pin]]
        foreach leaf $leaves {
            set inside [expr {[level_of [get_full_name $leaf]] eq $stop}]
            if {$inside && [$leaf is_driver]} {
                lappend outputs($stop) $leaf
            } elseif {!$inside && [level_of [get_full_name $leaf]] eq "top"} {
                if {$ring_out && [$leaf is_load]} {
                    lappend link_loads $leaf
                } elseif {$ring_in && [$leaf is_driver]} {
                    lappend link_drivers $leaf
                }
            }
        }
    }
}

# Only the registers behind a stop's output pins start paths that leave the
# stop, and the queries from them search a far smaller cone.
foreach stop $stop_names {
    set names [dict create]
    foreach cell $registers($stop) {
        dict set names [get_full_name $cell] 1
    }
    set boundary($stop) {}
    if {[llength $outputs($stop)]} {
        foreach cell [get_fanin -to $outputs($stop) -flat -startpoints_only -only_cells -trace_arcs all] {
            if {[dict exists $names [get_full_name $cell]]} {
                lappend boundary($stop) $cell
            }
        }
    }
}

set turnaround [dict create]
if {[llength $link_loads]} {
    foreach cell [get_fanout -from $link_loads -flat -endpoints_only -only_cells -trace_arcs all] {
        dict set turnaround [get_full_name $cell] 1
    }
}
if {[llength $link_drivers]} {
    foreach cell [get_fanin -to $link_drivers -flat -startpoints_only -only_cells -trace_arcs all] {
        dict set turnaround [get_full_name $cell] 1
    }
}
set turnaround_registers {}
set top_registers {}
foreach cell $registers(top) {
    if {[dict exists $turnaround [get_full_name $cell]]} {
        lappend turnaround_registers $cell
    } else {
        lappend top_registers $cell
    }
}
set all_registers [concat $stop_registers $registers(top)]
set stop_boundary {}
foreach stop $stop_names {
    lappend stop_boundary {*}$boundary($stop)
}

puts [format "registers    %d in the stops (%d behind their outputs), %d in the top (%d on the turnarounds)" \
    [llength $stop_registers] [llength $stop_boundary] [llength $registers(top)] [llength $turnaround_registers]]

# =============================================================================
# Path classes
# =============================================================================

# Each class is a list of -from/-to queries. A query keeps the worst path of
# every endpoint it reaches, and a class the worst of its queries.
set classes {inside_stop stop_to_stop turnaround top_to_stop stop_to_top top_alone io}
array set queries {}
foreach stop $stop_names {
    set others {}
    foreach other $stop_names {
        if {$other ne $stop} {
            lappend others {*}$boundary($other)
        }
    }
    lappend queries(inside_stop) [list -from $registers($stop) -to $registers($stop)]
    lappend queries(stop_to_stop) [list -from $others -to $registers($stop)]
}
set queries(turnaround) [list [list -from $turnaround_registers -to $all_registers] \
                              [list -from [concat $stop_boundary $registers(top)] -to $turnaround_registers]]
set queries(top_to_stop) [list [list -from $top_registers -to $stop_registers]]
set queries(stop_to_top) [list [list -from $stop_boundary -to $top_registers]]
set queries(top_alone)   [list [list -from $top_registers -to $top_registers]]
set queries(io)          [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]

array set label {
    inside_stop  "inside a stop"
    stop_to_stop "stop to stop across a ring link"
    turnaround   "through a turnaround"
    top_to_stop  "top to stop"
    stop_to_top  "stop to top"
    top_alone    "top alone"
    io           "I/O paths"
    unclassified "paths in no class"
}

proc path_line {slack start end} {
    return [format "%9.1f  %s -> %s" $slack $start $end]
}

set started [clock seconds]
foreach class $classes {
    set ends($class) [dict create]
    set worst($class) {}
    set worst_report($class) ""
    foreach query $queries($class) {
        set empty 0
        foreach {flag objects} $query {
            if {![llength $objects]} {
                set empty 1
            }
        }
        if {$empty} {
            continue
        }
        set path_ends [find_timing_paths {*}$query -path_delay $side \
            -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $path_ends]} {
            continue
        }
        set first [lindex $path_ends 0]
        set first_slack [get_property $first slack]
        if {$worst($class) eq "" || $first_slack < $worst($class)} {
            set worst($class) $first_slack
            sta::redirect_string_begin
            sta::report_path_ends [list $first]
            set worst_report($class) [sta::redirect_string_end]
        }
        foreach path_end $path_ends {
            set slack [get_property $path_end slack]
            set end [get_full_name [get_property $path_end endpoint]]
            if {![dict exists $ends($class) $end] || $slack < [lindex [dict get $ends($class) $end] 0]} {
                dict set ends($class) $end [list $slack [get_full_name [get_property $path_end startpoint]]]
            }
        }
    }
}

# Every failing endpoint must fall into a class.
set all_ends [find_timing_paths -path_delay $side -group_path_count 10000000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max 0]
set unclassified [dict create]
foreach path_end $all_ends {
    if {[get_property $path_end slack] >= 0} {
        continue
    }
    set end [get_full_name [get_property $path_end endpoint]]
    set covered 0
    foreach class $classes {
        if {[dict exists $ends($class) $end] && [lindex [dict get $ends($class) $end] 0] < 0} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        dict set unclassified $end [list [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]]]
    }
}
puts "path search  [expr {[clock seconds] - $started}] s"

# =============================================================================
# Report
# =============================================================================

set kind [expr {$side eq "max" ? "setup" : "hold"}]
puts ""
puts "$kind slack by path class, ps"
puts [format "%-14s %10s %8s %10s %12s" class endpoints failing worst TNS]
foreach class [concat $classes unclassified] {
    if {$class eq "unclassified"} {
        set class_ends $unclassified
    } else {
        set class_ends $ends($class)
    }
    set failing 0
    set tns 0.0
    set listed {}
    dict for {end value} $class_ends {
        lassign $value slack start
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
        lappend listed [list $slack $start $end]
    }
    set listed [lsort -real -index 0 $listed]
    set summary($class) [list [dict size $class_ends] $failing $tns $listed]
    set shown [expr {[llength $listed] ? [format %.1f [lindex $listed 0 0]] : "-"}]
    puts [format "%-14s %10d %8d %10s %12.1f" $class [dict size $class_ends] $failing $shown $tns]
}

puts ""
puts "worst paths by class"
foreach class [concat $classes unclassified] {
    set listed [lindex $summary($class) 3]
    if {![llength $listed]} {
        continue
    }
    puts "$class ($label($class))"
    foreach entry [lrange $listed 0 [expr {$path_count - 1}]] {
        puts [path_line {*}$entry]
    }
}

foreach class $classes {
    if {$worst_report($class) eq ""} {
        continue
    }
    puts ""
    puts "worst path, $class"
    puts -nonewline $worst_report($class)
}

puts ""
foreach class [concat $classes unclassified] {
    lassign $summary($class) count failing tns listed
    if {![llength $listed]} {
        if {$class eq "unclassified"} {
            item $class 1 "$label($class): every failing endpoint falls into a class"
        } else {
            item $class 1 "$label($class): no constrained paths in this mode"
        }
        continue
    }
    lassign [lindex $listed 0] slack start end
    item $class [expr {$failing == 0}] [format "%s: worst %.1f ps, TNS %.1f ps, %d of %d endpoints failing (%s)" \
        $label($class) $slack $tns $failing $count $end]
}
finish
