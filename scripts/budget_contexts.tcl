# =============================================================================
# budget_contexts.tcl : stop port budgets in the eight placed contexts
# =============================================================================

# Run from the project root as: sta -no_init -exit scripts/budget_contexts.tcl
# with the inputs of flat_common.tcl set, and FLAT_STOP_BUDGETS and
# FLAT_STOP_SDC naming the stop's budget table and constraints. SS checks the
# maximum budgets, FF the minimum ones.

set check_name "budget contexts"
set check_script [info script]
source [file dirname [info script]]/flat_common.tcl

set budget_table [setting FLAT_STOP_BUDGETS signoff/ring_stop.toml]
set stop_sdc     [setting FLAT_STOP_SDC constraints/ring_stop_$flat_mode.sdc]
set side [expr {$flat_corner eq "ss" ? "max" : "min"}]

# =============================================================================
# Budget table
# =============================================================================

# Each [[timing.port]] entry with a budget, in the table's order, as
# {names modes input_ns output_ns}; an included file's entries follow.
set reader {
import sys, tomllib, os
def entries(path):
    with open(path, "rb") as stream:
        table = tomllib.load(stream)
    found = table.get("timing", {}).get("port", [])
    if "include" in table:
        included = table["include"]
        if not os.path.exists(included):
            included = os.path.join(os.path.dirname(path), os.path.basename(included))
        found += entries(included)
    return found
for entry in entries(sys.argv[1]):
    names = entry.get("name", [])
    names = [names] if isinstance(names, str) else names
    fields = [" ".join(names), " ".join(entry.get("modes", [])),
              " ".join(str(v) for v in entry.get("input_ns", [])),
              " ".join(str(v) for v in entry.get("output_ns", []))]
    print(" ".join("{" + field + "}" for field in fields))
}
step budget_table {
    if {![file isfile $budget_table]} {
        error "$budget_table is missing"
    }
    set entries [split [string trim [exec python3 -c $reader $budget_table]] \n]
}

# The first entry that names the port, holds the mode and gives the
# direction's budget binds, as in sign-off.
proc table_budget {port direction} {
    global entries flat_mode
    set index 0
    foreach entry $entries {
        lassign $entry names modes input output
        incr index
        set values [expr {$direction eq "input" ? $input : $output}]
        if {![llength $values] || ([llength $modes] && $flat_mode ni $modes)} {
            continue
        }
        foreach name $names {
            if {[string match $name $port]} {
                return [list $index $names {*}$values]
            }
        }
    }
    return {}
}

# =============================================================================
# Stop constraints
# =============================================================================

# The SDC is evaluated with the timing commands stubbed, which gives the
# period, the uncertainties, the case analysis and every port delay.
proc sdc_settings {path} {
    set sdc [interp create]
    $sdc eval {
        set ::period ""
        set ::uncertainty [dict create setup 0 hold 0]
        set ::delays {}
        set ::constant {}
        proc unknown {args} { return "" }
        proc source {args} { return "" }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc mean_clock_arrival {args} { return 0.0 }
        proc patterns {words} {
            set found {}
            foreach word $words {
                if {![string match -* $word]} {
                    lappend found {*}$word
                }
            }
            return $found
        }
        proc get_ports {args} { return [patterns $args] }
        proc get_clocks {args} { return [patterns $args] }
        proc all_inputs {args} { return * }
        proc all_outputs {args} { return * }
        proc create_clock {args} {
            set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
        }
        proc set_clock_uncertainty {args} {
            foreach kind {setup hold} {
                if {"-$kind" in $args || !("-setup" in $args || "-hold" in $args)} {
                    foreach word $args {
                        if {[string is double -strict $word]} {
                            dict set ::uncertainty $kind $word
                        }
                    }
                }
            }
        }
        proc set_case_analysis {value ports} {
            lappend ::constant {*}$ports
        }
        proc port_delay {kind words} {
            set sides {}
            set value ""
            for {set i 0} {$i < [llength $words] - 1} {incr i} {
                set word [lindex $words $i]
                switch -- $word {
                    -max - -min { lappend sides [string range $word 1 end] }
                    -clock - -reference_pin - -clock_fall { incr i }
                    default {
                        if {[string is double -strict $word]} {
                            set value $word
                        }
                    }
                }
            }
            if {![llength $sides]} {
                set sides {max min}
            }
            foreach side $sides {
                lappend ::delays [list $kind $side $value [lindex $words end]]
            }
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    $sdc eval $text
    set result [list [$sdc eval {set ::period}] [$sdc eval {set ::uncertainty}] \
        [$sdc eval {set ::delays}] [$sdc eval {set ::constant}]]
    interp delete $sdc
    return $result
}

step stop_constraints {
    lassign [sdc_settings $stop_sdc] period uncertainty sdc_delays constant_ports
    if {$period eq ""} {
        error "$stop_sdc creates no clock"
    }
}

proc sdc_match {pattern port} {
    return [string match [string map {[ \\[ ] \\]} $pattern] $port]
}

# The last delay that the SDC sets on the port for this direction and side
proc sdc_delay {port direction which} {
    global sdc_delays
    set found ""
    foreach delay $sdc_delays {
        lassign $delay kind side value patterns
        if {$kind ne $direction || $side ne $which} {
            continue
        }
        foreach pattern $patterns {
            if {[sdc_match $pattern $port]} {
                set found $value
            }
        }
    }
    return $found
}

puts "budgets      $budget_table, constraints $stop_sdc"
puts [format "stop clock   period %s ps, uncertainty %s ps setup and %s ps hold" \
    $period [dict get $uncertainty setup] [dict get $uncertainty hold]]

# =============================================================================
# Stop reference
# =============================================================================

# The stop's budgets count from the mean midway latency of its own registers,
# without the SRAMs, as at_mean_arrival counts them in the stop. Ideal clocks
# count from the edge.
array set latency_sum {}
array set latency_count {}
foreach stop $stop_names {
    set latency_sum($stop) 0.0
    set latency_count($stop) 0
}
set latencies [expr {$propagate ? [::clock_arrival::latencies {fakeram7_64x256}] : {}}]
if {[dict exists $latencies fclk]} {
    dict for {pin corners} [dict get $latencies fclk] {
        set level [level_of [get_full_name $pin]]
        if {$level ne "top"} {
            set latency_sum($level) [expr {$latency_sum($level) + [lindex [dict values $corners] 0]}]
            incr latency_count($level)
        }
    }
}
foreach stop $stop_names {
    set reference($stop) [expr {$latency_count($stop) ? [sta::time_sta_ui \
        [expr {$latency_sum($stop) / $latency_count($stop)}]] : 0.0}]
}

# =============================================================================
# Pins
# =============================================================================

proc vertex_of {pin} {
    return [lindex [$pin vertices] 0]
}

# Times beyond a microsecond are the timer's marks for no arrival.
proc arrival_at {pin side} {
    set path [sta::vertex_worst_arrival_path [vertex_of $pin] $side]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    set time [$path arrival]
    if {abs($time) > 1e-6} {
        return ""
    }
    return [sta::time_sta_ui $time]
}

proc slack_at {pin side} {
    set path [sta::vertex_worst_slack_path [vertex_of $pin] $side]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    set slack [$path slack]
    if {abs($slack) > 1e-6} {
        return ""
    }
    return [sta::time_sta_ui $slack]
}

# The pin lies on the wire between the driver and the loads of its net. Each
# figure is the part of the period used outside the stop, counted from the
# stop's reference, and is given at both ends of that wire as {judged other}.
# The judged end is the worse one:
#   input,  max: the earliest late arrival at a load inside the stop
#   input,  min: the early arrival at the driver outside it
#   output, max: the required time at the driver inside, over outside loads
#   output, min: the hold required time at the outside loads
# Both are "" where the pin carries no timing.
proc ends_of {stop pin} {
    set found [dict create driver_inside "" driver_outside "" loads_inside {} loads_outside {}]
    foreach leaf [flat_pins $pin] {
        set where [expr {[level_of [get_full_name $leaf]] eq $stop ? "inside" : "outside"}]
        if {[$leaf is_driver]} {
            dict set found driver_$where $leaf
        } elseif {[$leaf is_load]} {
            dict lappend found loads_$where $leaf
        }
    }
    return $found
}

proc extreme {values which} {
    set found ""
    foreach value $values {
        if {$value ne "" && ($found eq "" || ($which eq "min" ? $value < $found : $value > $found))} {
            set found $value
        }
    }
    return $found
}

proc used_outside {stop pin direction side} {
    global reference period uncertainty
    set ends [ends_of $stop $pin]
    set base $reference($stop)
    if {$direction eq "input"} {
        set driver [dict get $ends driver_outside]
        set near [expr {$driver eq "" ? "" : [arrival_at $driver $side]}]
        set far {}
        foreach load [dict get $ends loads_inside] {
            lappend far [arrival_at $load $side]
        }
        set far [extreme $far min]
        if {$near eq "" || $far eq ""} {
            return {}
        }
        set pair [expr {$side eq "max" ? [list $far $near] : [list $near $far]}]
        return [list [expr {[lindex $pair 0] - $base}] [expr {[lindex $pair 1] - $base}]]
    }

    set driver [dict get $ends driver_inside]
    if {$driver eq ""} {
        return {}
    }
    set start [arrival_at $driver $side]
    set at_driver {}
    set at_loads {}
    foreach load [dict get $ends loads_outside] {
        set time [arrival_at $load $side]
        set slack [slack_at $load $side]
        if {$time eq "" || $slack eq "" || $start eq ""} {
            continue
        }
        if {$side eq "max"} {
            lappend at_driver [expr {$start + $slack}]
            lappend at_loads [expr {$time + $slack}]
        } else {
            lappend at_driver [expr {$start - $slack}]
            lappend at_loads [expr {$time - $slack}]
        }
    }
    if {![llength $at_loads]} {
        return {}
    }
    if {$side eq "max"} {
        set cut [expr {$period - [dict get $uncertainty setup] + $base}]
        return [list [expr {$cut - [extreme $at_driver min]}] [expr {$cut - [extreme $at_loads min]}]]
    }
    set cut [expr {$base + [dict get $uncertainty hold]}]
    return [list [expr {[extreme $at_loads max] - $cut}] [expr {[extreme $at_driver max] - $cut}]]
}

# =============================================================================
# Budgets in every context
# =============================================================================

sta::worst_slack_cmd $side
sta::find_requireds

set sdc_short {}
set untimed 0
set unbudgeted {}
array set worst {}
array set group_names {}
array set group_ports {}
array set group_total {}

foreach stop $stop_names {
    foreach pin [get_pins $stop/*] {
        set port [string range [get_full_name $pin] [string length $stop/] end]
        set direction [get_property $pin direction]
        if {$direction ni {input output} || $port eq "fclk"} {
            continue
        }
        set constant 0
        foreach pattern $constant_ports {
            if {[sdc_match $pattern $port]} {
                set constant 1
            }
        }
        if {$constant} {
            continue
        }
        set budget [table_budget $port $direction]
        if {![llength $budget]} {
            lappend unbudgeted $port
            continue
        }
        lassign $budget index names low high
        set limit [expr {1000.0 * ($side eq "max" ? $high : $low)}]
        set group "$index $direction"
        set group_names($group) $names

        if {$stop eq [lindex $stop_names 0]} {
            set written [sdc_delay $port $direction $side]
            if {$written eq "" || ($side eq "max" && $written < $limit) || ($side eq "min" && $written > $limit)} {
                lappend sdc_short "$port ([expr {$written eq "" ? "none" : $written}] against $limit)"
            }
        }

        incr group_total($stop,$group)
        set figures [used_outside $stop $pin $direction $side]
        if {![llength $figures]} {
            incr untimed
            continue
        }
        lassign $figures used other
        # At the minimum side a larger figure is the safe one, except for an
        # output's hold need, which must stay under the negated budget.
        if {$side eq "max"} {
            set margin [expr {$limit - $used}]
        } elseif {$direction eq "input"} {
            set margin [expr {$used - $limit}]
        } else {
            set margin [expr {-$limit - $used}]
        }
        incr group_ports($stop,$group)
        if {![info exists worst($stop,$group)] || $margin < [lindex $worst($stop,$group) 0]} {
            set worst($stop,$group) [list $margin $used $limit $port $other]
        }
    }
}

# =============================================================================
# Report
# =============================================================================

set groups [lsort -dictionary [array names group_names]]
puts ""
puts "stop references, mean midway latency of each stop's registers, ps"
foreach stop $stop_names {
    puts [format "%-10s %8.1f  (%d registers)" $stop $reference($stop) $latency_count($stop)]
}

puts ""
puts "[expr {$side eq "max" ? "maximum" : "minimum"}] budgets by stop and port group, ps"
puts "(judged at the worse end of the wire through the pin, other end beside it)"
puts [format "%-10s %-3s %-40s %5s %8s %8s %8s %8s  %s" stop dir ports count judged other budget margin pin]
foreach stop $stop_names {
    foreach group $groups {
        if {![info exists worst($stop,$group)]} {
            continue
        }
        lassign $worst($stop,$group) margin used limit port other
        lassign $group index direction
        puts [format "%-10s %-3s %-40s %5d %8.1f %8.1f %8.1f %8.1f  %s" $stop \
            [expr {$direction eq "input" ? "in" : "out"}] [join $group_names($group) {, }] \
            $group_ports($stop,$group) $used $other $limit $margin $port]
    }
}
if {$untimed} {
    note "$untimed stop pins carry no timing at this corner (tied or unloaded)"
}

puts ""
item stop_sdc [expr {[llength $sdc_short] == 0}] [expr {[llength $sdc_short] \
    ? "[llength $sdc_short] ports whose $stop_sdc delay misses the table: [join [lrange $sdc_short 0 3] {, }]" \
    : "every $side delay in $stop_sdc meets the table"}]
item budgets_found [expr {[llength $unbudgeted] == 0 && [llength $groups] > 0}] [expr {[llength $unbudgeted] \
    ? "[llength $unbudgeted] stop pins have no budget in the table: [join [lrange $unbudgeted 0 3] {, }]" \
    : "[llength $groups] port groups with a $side budget"}]
foreach stop $stop_names {
    foreach group $groups {
        if {![info exists group_total($stop,$group)]} {
            continue
        }
        lassign $group index direction
        set word [expr {$direction eq "input" ? "in" : "out"}]
        if {![info exists worst($stop,$group)]} {
            item "$stop $word" 0 "[join $group_names($group) {, }]: none of $group_total($stop,$group) pins carries timing"
            continue
        }
        lassign $worst($stop,$group) margin used limit port other
        set names [join $group_names($group) {, }]
        if {$side eq "max"} {
            set text [format "%s: %.1f ps used outside at %s (%.1f at the wire's other end), budget %.0f ps" \
                $names $used $port $other $limit]
        } elseif {$direction eq "input"} {
            set text [format "%s: earliest arrival %.1f ps at %s (%.1f at the wire's other end), budget %.0f ps" \
                $names $used $port $other $limit]
        } else {
            set text [format "%s: hold need %.1f ps at %s (%.1f at the wire's other end), budget %.0f ps" \
                $names $used $port $other $limit]
        }
        item "$stop $word" [expr {$margin >= 0}] $text
    }
}
finish
