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
set clock_net [[[ord::get_db_block] findBTerm fclk] getNet]
set direct_sinks 0
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        incr direct_sinks
    }
}
if {$direct_sinks == 0} {
    set_propagated_clock [get_clocks fclk]
}

source $platform_dir/setRC.tcl
if {[info exists ::env(STOP_SPEF)] && [file exists $::env(STOP_SPEF)]} {
    read_spef $::env(STOP_SPEF)
} else {
    estimate_parasitics -placement
}

# =============================================================================
# Views
# =============================================================================

set name ring_stop_$corner_code($corner)
write_timing_model -library_name $name -cell_name ring_stop $output/$name.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $output/ring_stop.lef
}
