# =============================================================================
# stop_abstract.tcl : ring_stop LEF abstract and one-corner Liberty view
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set database $::env(STOP_SOURCE)
set corner   $::env(ABSTRACT_CORNER)
set output   $::env(TOP_ABSTRACT)

file mkdir $output

read_db $database

# One corner a session. With several loaded, every view would take the slow
# corner's clock-to-output and hide hold at the top. Every Vt is read, since
# the stop's repair may swap cells to any of them.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
foreach vt {RVT SLVT} {
    foreach lib [kit_libs $corner_code($corner) $vt] {
        read_liberty $lib
    }
}

# =============================================================================
# Constraints of the view
# =============================================================================

# The clock port has no driving cell here. write_timing_model would count
# that cell's delay into every arc, about 25 ps, which the top's own tree
# already provides. Port delays do not enter the view.
create_clock -name fclk -period 909 [get_ports fclk]
set_clock_latency -source 0 [get_clocks fclk]

# Once a clock tree is built, the port drives buffers only and the view
# carries the stop's own insertion delay.
set block [ord::get_db_block]
set clock_net [[$block findBTerm fclk] getNet]
set direct_sinks 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        incr direct_sinks
    }
}

# Planned insertion of a stop without a tree: 200 ps at SS, scaled to the
# other corners as the kit's clock buffers scale
array set planned_insertion {ss 200.0 tt 146.0 ff 112.0}

source $platform_dir/setRC.tcl

# =============================================================================
# Views
# =============================================================================

set name ring_stop_$corner_code($corner)

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $output/ring_stop.lef
}

# A stop without a tree stands in for one. One buffer at the port gives the
# clock pin the load of a tree's root, and the planned insertion enters every
# arc as an ideal latency. This session never writes the database.
if {$direct_sinks == 0} {
    set_propagated_clock [get_clocks fclk]
} else {
    insert_buffer -net [$clock_net getName] -buffer_cell BUFx24_ASAP7_75t_L -buffer_name clock_root_view
    set_clock_latency $planned_insertion($corner) [get_clocks fclk]
}

if {[info exists ::env(STOP_SPEF)] && [file exists $::env(STOP_SPEF)]} {
    read_spef $::env(STOP_SPEF)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $name -cell_name ring_stop $output/$name.lib

# The clock tree path arcs of such a view would time the unbuffered net. They
# are set to the planned insertion, which the top reads as the stop's own.
if {$direct_sinks > 0} {
    set stream [open $output/$name.lib]
    set text [read $stream]
    close $stream
    set start [string first {pin("fclk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end - 1}]]
    regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+} \
        $pin_text "\\1[format %.5f $planned_insertion($corner)]" pin_text
    regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} \
        $pin_text "\\1[format %.5f $planned_insertion($corner)]" pin_text
    set text [string replace $text $start [expr {$end - 1}] $pin_text]
    set stream [open $output/$name.lib w]
    puts -nonewline $stream $text
    close $stream
}

# The mean clock arrival at the stop's flops, from its clock pin, which the
# top's tree matches with its own flops: the stop's port budgets and the flat
# port-register window both count from that mean, which the middle of the
# view's earliest and latest arrivals misses where a few branches run early
# or late. Without a tree the planned insertion stands for it.
if {$direct_sinks == 0} {
    report_worst_slack -max > /dev/null
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival eq ""} {
            error "stop_abstract: no clock arrival at [$inst getName]/CLK"
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "stop_abstract: no flops found"
    }
    set mean_latency [expr {$total / $count}]
} else {
    set mean_latency $planned_insertion($corner)
}
set stream [open $output/$name.latency w]
puts $stream [format "%.2f" $mean_latency]
close $stream
puts [format "mean clock arrival at the flops, %s: %.2f ps" $corner_code($corner) $mean_latency]

# With VIEW_OCV = 1 the stop's own derates enter the view's setup and hold
# checks.
source [file join [file dirname [info script]] view_ocv.tcl]
if {[view_ocv_enabled]} {
    add_view_ocv $output/$name.lib fclk
}
