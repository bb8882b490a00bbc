# =============================================================================
# clock_figures.tcl : flat fclk insertion, skew and stop arrivals
# =============================================================================

# Run from the project root as: sta -no_init -exit scripts/clock_figures.tcl
# with the inputs of flat_common.tcl set. The clocks are always propagated
# here, treed or not. Arrivals are late, derated, and count from the fclk port.

set check_name "clock figures"
set check_script [info script]
set flat_clocks propagated
source [file dirname [info script]]/flat_common.tcl

set insertion_limit 595.0
set skew_limit      100.0
set stop_pin_window 10.0

# Port registers may sit this far from the mean: 5% of the period or 30 ps,
# whichever is larger.
set port_share 0.05
set port_floor 30.0

# The reset inputs are asynchronous, bounded by set_max_delay without
# latency, and have no reference register.
set asynchronous_inputs {frst_n prst_n}

# =============================================================================
# Arrivals
# =============================================================================

# Latency of the named clock's edges that reach the pin rising (or at the
# register's active edge), in seconds, or "" where the clock does not reach.
proc arrival {pin side {clock fclk} {edge rise}} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return ""
    }
    set found ""
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {[lindex $key 0] eq $clock} {
            set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
        }
    }
    return $found
}

proc sink_edge {pin} {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    return [expr {$edge eq "" ? "rise" : $edge}]
}

proc stats {values} {
    if {![llength $values]} {
        return {0 0 0 0}
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

sta::worst_slack_cmd max
set port_time [arrival [sta::get_port_pin [get_ports fclk]] max]
if {$port_time eq ""} {
    item fclk_port 0 "fclk reaches no register from its port"
    finish
}

# Registers and SRAMs clocked by fclk, with their late arrivals from the port
set sinks {}
set unreached 0
array set times {}
foreach pin [all_registers -clock fclk -clock_pins] {
    set time [arrival $pin max fclk [sink_edge $pin]]
    if {$time eq ""} {
        incr unreached
        continue
    }
    set time [sta::time_sta_ui [expr {$time - $port_time}]]
    set name [get_full_name $pin]
    set level [level_of $name]
    set kind [expr {[get_property [$pin instance] ref_name] eq "fakeram7_64x256" ? "sram" : "flop"}]
    lappend times($level,$kind) $time
    lappend sinks [list $time $name]
}
if {![llength $sinks]} {
    item sinks 0 "no fclk register or SRAM clock pin has an arrival"
    finish
}
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin

# =============================================================================
# Stop clock pins
# =============================================================================

# The stop's pin lies on a wire between the top's driver and the stop's first
# clock cell, so both ends are given.
set stop_rows {}
set stop_side {}
foreach stop $stop_names {
    set outside ""
    set inside ""
    set hierarchical_pin [get_pins $stop/fclk]
    foreach leaf [flat_pins $hierarchical_pin] {
        set time [arrival $leaf max]
        if {$time eq ""} {
            continue
        }
        set time [sta::time_sta_ui [expr {$time - $port_time}]]
        if {[level_of [get_full_name $leaf]] eq $stop} {
            if {[$leaf is_load] && ($inside eq "" || $time < $inside)} {
                set inside $time
            }
        } elseif {[$leaf is_driver]} {
            set outside $time
        }
    }
    if {$outside eq ""} {
        set outside 0.0
    }
    if {$inside eq ""} {
        set inside $outside
    }
    lappend stop_side [list $inside $stop]
    lappend stop_rows [list $stop $outside $inside]
}

# =============================================================================
# Port registers
# =============================================================================

proc port_registers {clock} {
    global asynchronous_inputs
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $asynchronous_inputs} {
            lappend inputs $port
        }
    }
    set cells [dict create]
    foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs enabled] {
        dict set cells [get_full_name $cell] $cell
    }
    foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled] {
        dict set cells [get_full_name $cell] $cell
    }
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $cells [get_full_name [$pin instance]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Port budgets count from the mean of the midway latencies, as in the SDC.
set registers_by_clock [::clock_arrival::latencies]
foreach clock {fclk pclk} {
    set midway [dict create]
    if {[dict exists $registers_by_clock $clock]} {
        dict for {pin corners} [dict get $registers_by_clock $clock] {
            set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
            dict set midway [get_full_name $pin] $time
            if {$clock eq "fclk" && [get_property [$pin instance] ref_name] ne "fakeram7_64x256"} {
                lappend stop_midway([level_of [get_full_name $pin]]) $time
            }
        }
    }
    set mean($clock) [lindex [stats [dict values $midway]] 2]
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set window($clock) [expr {max($port_share * $period, $port_floor)}]
    set port_worst($clock) {0.0 none}
    set port_count($clock) 0
    foreach pin [port_registers $clock] {
        set name [get_full_name $pin]
        if {![dict exists $midway $name]} {
            continue
        }
        incr port_count($clock)
        set off [expr {[dict get $midway $name] - $mean($clock)}]
        if {abs($off) > abs([lindex $port_worst($clock) 0])} {
            set port_worst($clock) [list $off $name]
        }
    }
}

# =============================================================================
# Report
# =============================================================================

puts ""
puts [format "fclk arrivals from the port, ps (port itself at %s ps after the clock edge)" [ps $port_time]]
puts [format "%-10s %-5s %7s %8s %8s %8s" level kind count min mean max]
foreach level [concat top $stop_names] {
    foreach kind {flop sram} {
        if {![info exists times($level,$kind)]} {
            continue
        }
        lassign [stats $times($level,$kind)] count low average high
        puts [format "%-10s %-5s %7d %8.1f %8.1f %8.1f" $level $kind $count $low $average $high]
        set level_mean($level,$kind) $average
    }
}

puts ""
puts "stop clock pins and flops, ps (pin at the top's driver and at the stop's first clock cell;"
puts "flops as the late mean and as the mean midway latency that the stop's budgets count from)"
puts [format "%-10s %10s %10s %10s %10s %12s" stop "pin, top" "pin, stop" "flops" "midway" "inside stop"]
foreach row $stop_rows {
    lassign $row stop outside inside
    set flops [expr {[info exists level_mean($stop,flop)] ? $level_mean($stop,flop) : 0.0}]
    set middle [expr {[info exists stop_midway($stop)] ? [lindex [stats $stop_midway($stop)] 2] : 0.0}]
    puts [format "%-10s %10.1f %10.1f %10.1f %10.1f %12.1f" $stop $outside $inside $flops $middle \
        [expr {$flops - $inside}]]
}

puts ""
puts "port registers, midway latency against the mean of the clock's registers, ps"
foreach clock {fclk pclk} {
    lassign $port_worst($clock) off name
    puts [format "%-5s %5d registers, mean %.1f, farthest %+.1f (%s), window %.1f" \
        $clock $port_count($clock) $mean($clock) $off $name $window($clock)]
}
if {$unreached} {
    note "$unreached fclk register clock pins have no arrival"
}

puts ""
item clock_trees $trees_built [expr {$trees_built ? "a clock tree at every level" \
    : "no clock tree at [join $untreed {, }], so the figures below are those of unbuffered clock nets"}]
item unreached [expr {$unreached == 0}] "$unreached fclk register clock pins without an arrival"
item insertion [expr {$latest <= $insertion_limit}] \
    [format "largest %.1f ps at %s, limit %.0f ps" $latest $latest_pin $insertion_limit]
item skew [expr {$latest - $earliest <= $skew_limit}] \
    [format "%.1f ps over %d register and SRAM clock pins (%.1f to %.1f), limit %.0f ps" \
        [expr {$latest - $earliest}] [llength $sinks] $earliest $latest $skew_limit]
set stop_side [lsort -real -index 0 $stop_side]
item stop_pins [expr {[lindex $stop_side end 0] - [lindex $stop_side 0 0] <= $stop_pin_window}] \
    [format "stop clock pins within %.1f ps (%.1f at %s to %.1f at %s), limit %.0f ps" \
        [expr {[lindex $stop_side end 0] - [lindex $stop_side 0 0]}] \
        [lindex $stop_side 0 0] [lindex $stop_side 0 1] [lindex $stop_side end 0] [lindex $stop_side end 1] \
        $stop_pin_window]
foreach clock {fclk pclk} {
    lassign $port_worst($clock) off name
    item port_skew_$clock [expr {abs($off) <= $window($clock)}] \
        [format "%d port registers within %.1f ps of the mean, limit %.1f ps" \
            $port_count($clock) [expr {abs($off)}] $window($clock)]
}
finish
