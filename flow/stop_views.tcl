# =============================================================================
# stop_views.tcl : routed ring_stop abstract, timing view and netlist
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
set_thread_count $thread_count

set build  $::env(STOP_BUILD)
set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

suppress_message STA 1212
suppress_message STA 1140

read_db $build/7_final.odb

# One corner a run. With several loaded, every view would take the slow
# corner's clock-to-output and hide hold at the top.
foreach lib [concat [corner_libs $corner] [kit_libs $corner_code($corner) SLVT]] {
    read_liberty $lib
}
read_spef $build/7_final.spef

# -----------------------------------------------------------------------------
# Constraints of the view
# -----------------------------------------------------------------------------

# The clock port has no driving cell here. write_timing_model would count
# that cell's delay into every arc, about 25 ps, which the top's own tree
# already provides. The stop's tree is built, so the view carries its
# insertion delay. Port delays, loads and derates stay out of the view.
create_clock -name fclk -period 909 [get_ports fclk]
set_propagated_clock [get_clocks fclk]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set name ring_stop_$corner_code($corner)
write_timing_model -library_name $name -cell_name ring_stop $views/$name.lib

# With VIEW_OCV = 1 the stop's own derates enter the view's setup and hold
# checks, as in the top's abstract (stop_abstract.tcl), so that both views
# stay equal.
source $flow_dir/view_ocv.tcl
if {[view_ocv_enabled]} {
    add_view_ocv $views/$name.lib fclk
}

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/ring_stop.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $views/ring_stop.v
    file copy -force $build/7_final.spef $views/ring_stop.spef
}
