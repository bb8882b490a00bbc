# =============================================================================
# stop_fix.tcl : slew, setup and hold repair of the routed stop with its wires kept
# =============================================================================

# Reads the routed, threshold-swapped stop, extracts it, and repairs slew,
# capacitance, setup and hold on the extracted wires. New and resized cells
# are legalized with every other cell locked. The nets whose pins changed
# lose their wires and are routed again by flow/held_route.py, with every
# other wire held as it is, and flow/splice_wires.py writes their new wiring
# into the edited block. The result is extracted and timed again. Writes
# FIX_OUTPUT, or copies the input there when the router leaves markers or
# the result is worse than the input in setup, hold or slew.
#
# A router started on the routed block routes every net again: run 33 met
# over a million violations in the first iteration. The held wires keep it
# to the nets that changed.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
source $flow_dir/held_passes.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set input   [expr {[info exists ::env(FIX_INPUT)] ? $::env(FIX_INPUT) : "$build/6_eco.odb"}]
set output  [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "$build/6_fix.odb"}]
set reports $build/reports
set work    $build/6_fix
file mkdir $reports $work

suppress_message STA 1212
suppress_message STA 1140

proc fix_summary {label} {
    set line [format "%s: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" \
        $label [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
        [worst_slack -corner ff -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    puts $line
    return $line
}

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own on the database as written.
proc extract_apart {database spef} {
    global work platform_dir thread_count
    set script $work/extract_[file rootname [file tail $spef]].tcl
    set stream [open $script w]
    puts $stream [list read_db $database]
    puts $stream [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
    puts $stream [list write_spef $spef]
    close $stream
    file delete $spef
    exec openroad -threads $thread_count -exit -no_init $script >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "stop_fix: extraction wrote no $spef"
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

read_db $input
load_corners {ss ff}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_apart $input $work/input.spef
# The budgets' reference register is picked on the extracted wires, as in
# sign-off (run 36: 11.4 ps apart when picked before the SPEF).
load_constraints $sdc
set_dont_use [concat $backend_dont_use $slvt_cells]
set line_before [fix_summary "routed, extracted"]
set setup_before [worst_slack -corner ss -max]
set hold_before  [worst_slack -corner ff -min]
set slew_before  [sta::max_slew_violation_count]
set cap_before   [sta::max_capacitance_violation_count]

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# The resizer marks the nets it changes for the global router, which needs
# its incremental mode open (without it, swapMaster stopped the session with
# signal 11 in GlobalRouter::addDirtyNet, run 35). No pin swaps: a swapped
# pin would meet the other net's kept wire.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
global_route -start_incremental

# The held wires leave the new nets only the tracks that are free, and the
# bank channels have few: on run 36's stop, a repair of all 334 slew misses
# and of setup with buffering changed 531 cells, and the 3,749 nets around
# them met 45,958 router violations after the first iteration (run 40). The
# stage therefore repairs slew and capacitance only when few misses are
# left (the route stage repairs them with a margin before the detailed
# route), and setup by sizing alone.
set drv_misses [expr {$slew_before + $cap_before}]
if {$drv_misses <= 40} {
    repair_design -slew_margin 15 -cap_margin 15
    fix_summary "slew and capacitance repair"
} else {
    puts "stop_fix: $drv_misses slew and capacitance misses, more than the 40 that the stage repairs"
}

# Setup: sizing alone, SLVT allowed (run 36 swapped 274 cells, 1.6% of the
# cells are SLVT against the limit of 28%).
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 3 -repair_tns 100 -max_passes 20 -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal
set_dont_use $slvt_cells
fix_summary "setup repair"

repair_hold 5
mend_hold 5 fix_hold
fix_summary "hold repair"

# Only new and resized cells move in legalization.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
legalize
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental -allow_congestion
set line_edits [fix_summary "after the edits, legalized"]

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

# A cell is changed when it is new, moved, turned or given another outline;
# a threshold twin keeps the outline and pins, so a swap alone changes
# nothing. A net is routed again when its pins changed, when it touches a
# changed cell, or when it has lost its wire.
proc twin {master} {
    return [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {![dict exists $cells_before $name]} {
        lappend changed_cells $name
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    if {$location ne [lindex $state 1] || $orient ne [lindex $state 2] \
            || [twin $master] ne [twin [lindex $state 0]]} {
        lappend changed_cells $name
    }
}
set changed_set [dict create]
foreach name $changed_cells {
    dict set changed_set $name 1
}
set route_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if {[llength $pins] < 2} {
        continue
    }
    set again [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins \
                     || [$net getWire] eq "NULL"}]
    if {!$again} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_set [[$iterm getInst] getName]]} {
                set again 1
                break
            }
        }
    }
    if {$again} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend route_nets $name
    }
}
puts "stop_fix: [llength $changed_cells] cells new, moved or resized, [llength $route_nets] nets to route again"

held_write_list $work/nets.txt $route_nets
held_write_list $work/cells.txt $changed_cells
write_db $work/edit.odb
write_def $work/edit.def

# -----------------------------------------------------------------------------
# Route with the other wires held, and splice
# -----------------------------------------------------------------------------

# The changed nets are routed with every other wire held and spliced in;
# then up to two marker passes route the nets of the markers left again,
# with the nets near them.
set held_lefs [list $tech_lef [kit_lef LVT] [kit_lef SLVT] $sram_lef]
set held_layers $min_route_layer-$max_route_layer
set held_clock_layers M5-$max_route_layer
set held_work $work
set held_drc_prefix $reports/6_fix_drc
set markers [held_pass changed $work/edit.def $work/nets.txt $work/cells.txt "" $work/edit.odb]
set routed_total [held_count_lines $work/routed_changed.txt]
lassign [held_marker_passes $work/spliced_changed.odb $reports/6_fix_drc_changed.rpt 2] \
    spliced markers passes nets
incr routed_total $nets
incr passes
file copy -force [expr {$passes > 1 ? "$reports/6_fix_drc_markers[expr {$passes - 1}].rpt" : "$reports/6_fix_drc_changed.rpt"}] \
    $reports/6_fix_drc.rpt

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# The spliced block has this session's netlist, so its extracted wires are
# read here.
extract_apart $spliced $work/spliced.spef
load_constraints $sdc
set line_after [fix_summary "routed again, extracted"]
set setup_after [worst_slack -corner ss -max]
set hold_after  [worst_slack -corner ff -min]
set slew_after  [sta::max_slew_violation_count]
set cap_after   [sta::max_capacitance_violation_count]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -corner ss \
    > $reports/6_fix_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -corner ff \
    > $reports/6_fix_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/6_fix_drv.txt

set stream [open $reports/6_fix_result.txt w]
puts $stream $line_before
puts $stream $line_edits
puts $stream $line_after
puts $stream [format "%d cells changed, %d nets routed again in %d passes with the other wires held, %d router markers" \
    [llength $changed_cells] $routed_total $passes $markers]
set worse [expr {min($setup_after, $hold_after) < min($setup_before, $hold_before) \
                 || $slew_after > $slew_before || $cap_after > $cap_before}]
if {$markers > 0 || $worse} {
    puts $stream "repair rejected, the routed database is kept"
    close $stream
    file copy -force $input $output
} else {
    puts $stream "repair kept"
    close $stream
    file copy -force $spliced $output
}
puts [exec cat $reports/6_fix_result.txt]
