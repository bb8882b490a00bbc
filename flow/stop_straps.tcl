# =============================================================================
# stop_straps.tcl : M5 straps added to the routed stop where its static drop is highest
# =============================================================================

# The stop's drop read 0.558% against 0.5% (runs 32 and 36) at a clock buffer
# midway between two M5 strap pairs 5.4 um apart near the east edge; only 17
# supply nodes read more than 0.5%. Straps every 2.7 um across the whole
# stop overflowed the global route (run 39), so this stage adds a strap pair
# midway only where the drop is high, on the routed block. It computes the
# drop with the flow's power at TT (flow/add_straps.py picks the places and
# clears the signal wires near the new shapes), routes those nets again with
# every other wire held, and computes the drop again. Writes STRAPS_OUTPUT,
# or copies the input there when the router leaves markers or the drop does
# not fall.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
source $flow_dir/held_passes.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set input   [expr {[info exists ::env(STRAPS_INPUT)] ? $::env(STRAPS_INPUT) : "$build/6_eco.odb"}]
set output  [expr {[info exists ::env(STRAPS_OUTPUT)] ? $::env(STRAPS_OUTPUT) : "$build/6_straps.odb"}]
set reports $build/reports
set work    $build/6_straps
file mkdir $reports $work

# A node that drops more than this fraction of the supply gets a strap pair
# beside it: 0.45%, a tenth under the limit for the difference between the
# flow's power and sign-off's workload.
set threshold 0.0045
set supply 0.7

suppress_message STA 1212
suppress_message STA 1140

# Static drop of each supply net of a database, with the power of this
# session's netlist at TT on that database's extracted wires. Returns the
# worst drop as a fraction of the supply.
proc supply_drop {database tag} {
    global work platform_dir thread_count supply sdc flow_dir
    set script $work/drop_$tag.tcl
    set stream [open $script w]
    puts $stream [list source $flow_dir/common.tcl]
    puts $stream [list source $flow_dir/stop_repair.tcl]
    puts $stream {suppress_message STA 1212}
    puts $stream [list read_db $database]
    puts $stream {load_corners {tt}}
    puts $stream [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
    puts $stream [list load_constraints $sdc]
    foreach net {VDD VSS} {
        puts $stream [list set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    foreach net {VDD VSS} {
        puts $stream [list analyze_power_grid -net $net -voltage_file $work/${net}_$tag.csv]
    }
    close $stream
    file delete $work/VDD_$tag.csv $work/VSS_$tag.csv
    exec openroad -threads $thread_count -exit -no_init $script >@ stdout 2>@ stderr
    set worst 0.0
    foreach net {VDD VSS} {
        set file $work/${net}_$tag.csv
        if {![file exists $file]} {
            error "stop_straps: the drop analysis wrote no $file"
        }
        set stream [open $file]
        gets $stream header
        if {[lindex [split $header ,] end] ne "Voltage"} {
            error "stop_straps: $file has no voltage column"
        }
        while {[gets $stream line] >= 0} {
            set volts [lindex [split $line ,] 5]
            set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
            if {$drop > $worst} {
                set worst $drop
            }
        }
        close $stream
    }
    return [expr {$worst / $supply}]
}

# -----------------------------------------------------------------------------
# Drop before
# -----------------------------------------------------------------------------

set drop_before [supply_drop $input before]
puts [format "stop_straps: worst static drop %.3f%% before" [expr {100.0 * $drop_before}]]

# -----------------------------------------------------------------------------
# Straps and the nets near them
# -----------------------------------------------------------------------------

foreach {name value} [list STRAPS_INPUT $input \
    STRAPS_VOLTAGES "VDD=$work/VDD_before.csv VSS=$work/VSS_before.csv" \
    STRAPS_SUPPLY $supply STRAPS_THRESHOLD $threshold \
    STRAPS_OUTPUT $work/edit.odb STRAPS_DEF $work/edit.def STRAPS_NETS $work/nets.txt \
    STRAPS_REPORT $reports/6_straps.txt] {
    set ::env($name) $value
}
exec openroad -threads 1 -python -exit $flow_dir/add_straps.py >@ stdout 2>@ stderr

puts "stop_straps: [held_count_lines $work/nets.txt] nets to route again"

# -----------------------------------------------------------------------------
# Route with the other wires held, and splice
# -----------------------------------------------------------------------------

set held_lefs [list $tech_lef [kit_lef LVT] [kit_lef SLVT] $sram_lef]
set held_layers $min_route_layer-$max_route_layer
set held_clock_layers M5-$max_route_layer
set held_work $work
set held_drc_prefix $reports/6_straps_drc
held_write_list $work/none.txt {}
set markers [held_pass straps $work/edit.def $work/nets.txt $work/none.txt "" $work/edit.odb]
lassign [held_marker_passes $work/spliced_straps.odb $reports/6_straps_drc_straps.rpt 2] \
    spliced markers passes routed

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set drop_after [supply_drop $spliced after]
set stream [open $reports/6_straps_result.txt w]
puts $stream [exec cat $reports/6_straps.txt]
puts $stream [format "worst static drop %.3f%% before and %.3f%% after, %d router markers" \
    [expr {100.0 * $drop_before}] [expr {100.0 * $drop_after}] $markers]
if {$markers > 0 || $drop_after >= $drop_before} {
    puts $stream "straps rejected, the routed database is kept"
    close $stream
    file copy -force $input $output
} else {
    puts $stream "straps kept"
    close $stream
    file copy -force $spliced $output
}
puts [exec cat $reports/6_straps_result.txt]
