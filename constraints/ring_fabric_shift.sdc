# =============================================================================
# ring_fabric_shift.sdc : top-level constraints, scan shift mode
# =============================================================================

# Times in ps, loads in fF.

# =============================================================================
# Clocks
# =============================================================================

set fclk_period 10000
set pclk_period 10000

create_clock -name fclk -period $fclk_period [get_ports fclk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode
# =============================================================================

# scan_en is left free, so that its paths to the SE pin of every scan flop
# and the test enable of every clock gate are timed at 10 ns, with the shift
# paths and the functional paths.

# =============================================================================
# Port drive and load
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

set fclk_outside [at_mean_arrival fclk]
set pclk_outside [at_mean_arrival pclk]

# =============================================================================
# fclk ports
# =============================================================================

# Slice port
set slice_inputs [get_ports {slice_valid[*] slice_dest[*] slice_tag[*] slice_beat[*] slice_data[*]}]
set_input_delay  {*}$fclk_outside -max 2000 $slice_inputs
set_input_delay  {*}$fclk_outside -min 0    $slice_inputs
set_output_delay {*}$fclk_outside -max 2000 [get_ports {slice_ready[*]}]
set_output_delay {*}$fclk_outside -min 0    [get_ports {slice_ready[*]}]

# Client port
set client_outputs [get_ports {client_valid[*] client_tag[*] client_beat[*] client_data[*]}]
set_output_delay {*}$fclk_outside -max 2000 $client_outputs
set_output_delay {*}$fclk_outside -min 0    $client_outputs
set_input_delay  {*}$fclk_outside -max 2000 [get_ports {client_ready[*]}]
set_input_delay  {*}$fclk_outside -min 0    [get_ports {client_ready[*]}]

# Credit port
set credit_outputs [get_ports {client_credit_valid[*] client_credit_tag[*]}]
set_output_delay {*}$fclk_outside -max 2000 $credit_outputs
set_output_delay {*}$fclk_outside -min 0    $credit_outputs

# Scan, stop chains and top fclk chain
set fclk_scan_inputs  [get_ports scan_en]
set fclk_scan_outputs {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend fclk_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend fclk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$fclk_outside -max 2000 $fclk_scan_inputs
set_input_delay  {*}$fclk_outside -min 0    $fclk_scan_inputs
set_output_delay {*}$fclk_outside -max 2000 $fclk_scan_outputs
set_output_delay {*}$fclk_outside -min 0    $fclk_scan_outputs

# Reset
set_input_delay  {*}$fclk_outside -max 2000 [get_ports frst_n]
set_input_delay  {*}$fclk_outside -min 0    [get_ports frst_n]

# frst_n is asynchronous and enters through the two-flop synchronizer
# u_fclk_reset_sync. Its wire is bounded to one fclk period so that the reset
# is seen by the third fclk edge, and it has no hold relation to fclk.
set_max_delay $fclk_period -ignore_clock_latency -from [get_ports frst_n]
set_false_path -hold -from [get_ports frst_n]

# =============================================================================
# pclk ports
# =============================================================================

# APB port
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0    $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0    $apb_outputs

# Scan, top pclk chain
set_input_delay  {*}$pclk_outside -max 2000 [get_ports {scan_in[33]}]
set_input_delay  {*}$pclk_outside -min 0    [get_ports {scan_in[33]}]
set_output_delay {*}$pclk_outside -max 2000 [get_ports {scan_out[33]}]
set_output_delay {*}$pclk_outside -min 0    [get_ports {scan_out[33]}]

# scan_en also reaches the SE pins of the pclk chain. Against fclk alone those
# paths would fall under the fclk to pclk bound below, with no hold check, so
# the port is timed against pclk as well.
set_input_delay  {*}$pclk_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay  {*}$pclk_outside -min 0    -add_delay [get_ports scan_en]

# Reset
set_input_delay  {*}$pclk_outside -max 2000 [get_ports prst_n]
set_input_delay  {*}$pclk_outside -min 0    [get_ports prst_n]

# prst_n is asynchronous and enters through the two-flop synchronizer
# u_pclk_reset_sync. Its wire is bounded to one pclk period, with no hold
# relation to pclk.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports prst_n]
set_false_path -hold -from [get_ports prst_n]

# =============================================================================
# fclk and pclk crossings
# =============================================================================

# CTRL bits and clear requests enter fclk through sync_2ff, and each clear
# mask is held stable until its synchronized request has risen. The wires are
# bounded to one fclk period, with no hold relation between the clocks. The
# bound also takes scan_en's pclk launch into the fclk flops, which its fclk
# launch times in full.
set_max_delay $fclk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks fclk]

# Status flags and clear acknowledges enter pclk through sync_2ff, one bit
# each. The wires are bounded to one fclk period, with no hold relation. The
# bound also takes scan_en's fclk launch into the pclk flops, which its pclk
# launch times in full.
set_max_delay $fclk_period -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks pclk]
