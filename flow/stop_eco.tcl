# =============================================================================
# stop_eco.tcl : repair on extracted parasitics of the routed stop
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set input   [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/6_route.odb"}]
set output  [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/6_eco.odb"}]
set reports $build/reports
file mkdir $reports

suppress_message STA 1212
suppress_message STA 1140

read_db $input
load_corners {ss ff}
load_constraints $sdc
set_dont_use [concat $backend_dont_use $slvt_cells]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer

set block [ord::get_db_block]

proc eco_summary {label} {
    puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF" $label \
        [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The timer reads extracted parasitics only from a SPEF, and each corner
# reads it on its own.
set spef $build/6_eco_input.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
eco_summary "routed, extracted"
set eco_setup_routed [worst_slack -corner ss -max]
set eco_hold_routed  [worst_slack -corner ff -min]
report_check_types -max_slew -max_capacitance -violators > $reports/6_eco_drv_before.txt

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# The repairs read the extracted wires of the nets they keep and estimates
# for the ones they add, and their margins cover the drift of a full detailed
# route. Slew and hold are repaired with scan_en free: held at 0, its own
# net is a constant to the resizer, and run 15 signed off 433 ps of slew on
# the scan enable of bank 2's registers in shift mode.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -max_passes 20
unset_case_analysis [get_ports scan_en]
repair_hold 10
set_case_analysis 0 [get_ports scan_en]
eco_summary "after the edits"

# Only new and resized cells may move in legalization.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
legalize
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental -allow_congestion
puts "eco: [llength $changed] cells new or resized"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# A routed database keeps its wires as obstacles while the router follows the
# guides of every net, which gave over a million violations in the first
# iteration. Every signal wire is removed, and the router takes the whole
# block again along the kept and updated guides.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: wires of $removed nets removed"

detailed_route -output_drc $reports/6_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/6_eco_antenna.txt

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
# The routed database before the ECO is kept instead when the router leaves
# violations or when the worse of setup and hold slack gets worse.
write_db $output

set markers 0
if {[file exists $reports/6_eco_drc.rpt]} {
    set stream [open $reports/6_eco_drc.rpt]
    foreach line [split [read $stream] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $stream
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_eco_output.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_eco_output.spef
}
eco_summary "after the ECO, extracted"
report_check_types -max_slew -max_capacitance -violators > $reports/6_eco_drv.txt

set setup_after [worst_slack -corner ss -max]
set hold_after  [worst_slack -corner ff -min]
set stream [open $reports/6_eco_result.txt w]
puts $stream [format "before the ECO  setup %7.1f ps  hold %7.1f ps" $eco_setup_routed $eco_hold_routed]
puts $stream [format "after the ECO   setup %7.1f ps  hold %7.1f ps  router markers %d" $setup_after $hold_after $markers]
set worst_before [expr {min($eco_setup_routed, $eco_hold_routed)}]
set worst_after  [expr {min($setup_after, $hold_after)}]
if {$markers > 0 || $worst_after < $worst_before} {
    puts $stream "ECO rejected, the routed database is kept"
    file copy -force $input $output
} else {
    puts $stream "ECO kept"
}
close $stream
puts [exec cat $reports/6_eco_result.txt]
