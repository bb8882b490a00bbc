# =============================================================================
# flat_common.tcl : flat ring_fabric session for the flat checks
# =============================================================================

# Sourced by flat_timing.tcl, clock_figures.tcl and budget_contexts.tcl after
# they set check_name (MODE and CORNER in it are filled in) and check_script,
# and run from the project root in sta or openroad.

set flat_started [clock seconds]
set flat_scripts [file dirname [file normalize [info script]]]
source $flat_scripts/../flow/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flat_mode    [setting FLAT_MODE func]
set flat_corner  [string tolower [setting FLAT_CORNER ss]]
set top_netlist  [setting FLAT_TOP_NETLIST build/flat/ring_fabric_4_place.v]
set stop_netlist [setting FLAT_STOP_NETLIST build/flat/ring_stop_4_place.v]
set top_spef     [setting FLAT_TOP_SPEF build/flat/ring_fabric_4_place.spef]
set stop_spef    [setting FLAT_STOP_SPEF build/flat/ring_stop_4_place.spef]
set top_sdc      [setting FLAT_SDC constraints/ring_fabric_$flat_mode.sdc]
set clock_choice [expr {[info exists flat_clocks] ? $flat_clocks : [setting FLAT_CLOCKS auto]}]
set path_count   [setting FLAT_PATHS 5]

set check_name [string map [list MODE $flat_mode CORNER [string toupper $flat_corner]] $check_name]

set stop_count 8
set stop_names {}
for {set k 0} {$k < $stop_count} {incr k} {
    lappend stop_names u_stop_$k
}

# =============================================================================
# Items
# =============================================================================

set passed 0
set failed 0

proc item {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-16s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-16s %s" $name $detail]
    }
}

proc note {text} {
    puts "      $text"
}

proc finish {} {
    global passed failed check_name flat_started
    puts "run time     [expr {[clock seconds] - $flat_started}] s"
    puts "$check_name: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# A step that cannot run fails the check with its message.
proc step {name body} {
    if {[catch {uplevel 1 $body} message]} {
        item $name 0 [lindex [split $message \n] 0]
        finish
    }
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# The partition that holds a leaf instance or pin: u_stop_K or top.
proc level_of {name} {
    if {[regexp {^(u_stop_[0-9]+)/} $name -> stop]} {
        return $stop
    }
    return top
}

# The leaf pins of the flat net through a pin of a hierarchical instance
proc flat_pins {hierarchical_pin} {
    set found {}
    set pins [$hierarchical_pin connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf]} {
            lappend found $pin
        }
    }
    $pins finish
    return $found
}

# =============================================================================
# Libraries and netlists
# =============================================================================

array set corner_role {ss setup ff hold}
if {![info exists corner_code($flat_corner)] || ![info exists corner_role($flat_corner)]} {
    item corner 0 "FLAT_CORNER is $flat_corner, not ss or ff"
    finish
}
if {$flat_mode ni {func shift}} {
    item mode 0 "FLAT_MODE is $flat_mode, not func or shift"
    finish
}

puts "report of $check_script"
puts "mode $flat_mode, corner [string toupper $flat_corner] ($corner_role($flat_corner))"

foreach file [list $top_netlist $stop_netlist $top_spef $stop_spef $top_sdc] {
    if {![file isfile $file]} {
        item inputs 0 "$file is missing"
        finish
    }
}

# Kit Liberty notes, the clock gate override below, and fclk against pclk,
# whose crossings are bounded by set_max_delay
suppress_msg 1212 1521 1010

# Every Vt flavour is read, since repair may swap binding cells. The SRAM has
# one typical view, read at every corner.
step liberty {
    foreach vt {LVT RVT SLVT} {
        foreach lib [kit_libs $corner_code($flat_corner) $vt] {
            read_liberty $lib
        }
    }
    read_liberty $sram_lib
}

# OpenROAD links into a database, which needs the kit's LEF, and keeps the
# stops as modules only with -hier.
set in_openroad [expr {[llength [info commands ::ord::get_db]] > 0}]
step netlists {
    if {$in_openroad} {
        read_lef $tech_lef
        foreach vt {LVT RVT SLVT} {
            read_lef [kit_lef $vt]
        }
        read_lef $sram_lef
    }
    read_verilog $top_netlist
    read_verilog $stop_netlist
    if {$in_openroad} {
        link_design -hier ring_fabric
    } else {
        link_design ring_fabric
    }
}

set stop_cells [get_cells -quiet $stop_names]
set linked 0
foreach cell $stop_cells {
    if {[get_property $cell ref_name] eq "ring_stop" && ![$cell is_leaf]} {
        incr linked
    }
}
if {$linked != $stop_count} {
    item netlists 0 "$linked of $stop_count stops linked to the module ring_stop of $stop_netlist"
    finish
}
puts "top netlist  $top_netlist"
puts "stop netlist $stop_netlist, linked at [join $stop_names {, }]"

# =============================================================================
# Parasitics
# =============================================================================

# flat_netlist.tcl marks the SPEF files that it estimates from placement.
proc spef_kind {path} {
    set stream [open $path]
    set first [gets $stream]
    close $stream
    if {[string match "*Estimated from cell positions*" $first]} {
        return "estimated from placement, no routing yet"
    }
    return extracted
}

step parasitics {
    read_spef $top_spef
    foreach stop $stop_names {
        read_spef -path $stop $stop_spef
    }
}
puts "parasitics top  $top_spef ([spef_kind $top_spef])"
puts "parasitics stop $stop_spef ([spef_kind $stop_spef]), read for each stop"

# =============================================================================
# Clock trees
# =============================================================================

# A level counts as treed when no net holds more than leaf_limit register
# clock pins. Before the tree every register hangs on the port's net.
set leaf_limit 100
array set largest_leaf {}
set leaf_count [dict create]
foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
        dict incr leaf_count [get_full_name $net]
    }
}
dict for {net count} $leaf_count {
    set level [level_of $net]
    if {![info exists largest_leaf($level)] || $count > $largest_leaf($level)} {
        set largest_leaf($level) $count
    }
}
set untreed {}
foreach level [concat top $stop_names] {
    if {![info exists largest_leaf($level)] || $largest_leaf($level) > $leaf_limit} {
        lappend untreed $level
    }
}
set trees_built [expr {[llength $untreed] == 0}]

switch -- $clock_choice {
    propagated { set propagate 1 }
    ideal      { set propagate 0 }
    auto       { set propagate $trees_built }
    default {
        item clocks 0 "FLAT_CLOCKS is $clock_choice, not auto, ideal or propagated"
        finish
    }
}

if {$trees_built} {
    set largest 0
    foreach level [array names largest_leaf] {
        set largest [expr {max($largest, $largest_leaf($level))}]
    }
    puts "clock trees  built at every level (at most $largest register clock pins on one net)"
} else {
    set shown {}
    foreach level $untreed {
        lappend shown "$level $largest_leaf($level)"
    }
    puts "clock trees  none at [llength $untreed] levels (register clock pins on one net: [join [lrange $shown 0 2] {, }][expr {[llength $shown] > 3 ? ", ..." : ""}])"
}
puts "clocks       [expr {$propagate ? "propagated" : "ideal"}]"

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built $propagate
step constraints {
    source /opt/signoff/sdc.tcl
    source $top_sdc
    if {$propagate} {
        set_propagated_clock [all_clocks]
    }
    foreach side {early late} factor {0.95 1.05} {
        set_timing_derate -$side -cell_delay $factor
        set_timing_derate -$side -net_delay $factor
    }
    # The SRAM has only a typical view, so its own delays take 10%.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
}
puts "constraints  $top_sdc, derates 5% (SRAM 10%)"

# A clock gate whose test enable is held at 1 passes no clock edge in the
# timer, which leaves every register behind it unclocked in shift mode. The
# enable is held at 0 instead, so that the gate passes the clock as in test.
set held {}
set clock_gates [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"]
foreach pin [get_pins -quiet -of_objects $clock_gates -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
    }
}
if {[llength $held]} {
    set_case_analysis 0 $held
    puts "clock gates  [llength $held] with the test enable at 1, timed with it at 0 to pass the clock"
}
