# =============================================================================
# ring_stop_func.sdc : ring stop constraints, functional mode
# =============================================================================

# Times in ps, capacitances in fF. The port budgets are derived in the
# integration notes, section "Partition port budgets".

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name fclk -period 909 [get_ports fclk]
set_clock_uncertainty -setup 27 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds scan shift off. The scan enable changes only with the
# clock at 10 ns, and its paths are timed in the shift mode, where it is free.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

# -----------------------------------------------------------------------------
# Ring links, west and east
# -----------------------------------------------------------------------------

set ring_inputs  [get_ports {cw_in_valid cw_in_flit[*] ccw_in_valid ccw_in_flit[*]}]
set ring_outputs [get_ports {cw_out_valid cw_out_flit[*] ccw_out_valid ccw_out_flit[*]}]

set_input_delay  {*}$outside -max 500 $ring_inputs
set_input_delay  {*}$outside -min 0   $ring_inputs
set_output_delay {*}$outside -max 400 $ring_outputs
set_output_delay {*}$outside -min 0   $ring_outputs

# -----------------------------------------------------------------------------
# Slice, client and credit ports, north
# -----------------------------------------------------------------------------

set slice_inputs [get_ports {slice_valid slice_dest[*] slice_tag[*] slice_beat slice_data[*]}]
set client_outputs [get_ports {slice_ready client_valid client_tag[*] client_beat client_data[*]}]
set credit_outputs [get_ports {client_credit_valid client_credit_tag[*]}]

# Each budget is the top's, plus 30 ps for the top's port buffer and wire and
# 30 ps for the 5% early and late derates on the 600 ps from the fabric's
# clock port to the stop's flops, which neither level's budget counts alone.
set_input_delay  {*}$outside -max 420 $slice_inputs
set_input_delay  {*}$outside -min 0   $slice_inputs
set_input_delay  {*}$outside -max 510 [get_ports client_ready]
set_input_delay  {*}$outside -min 0   [get_ports client_ready]
set_output_delay {*}$outside -max 510 $client_outputs
set_output_delay {*}$outside -min 0   $client_outputs
set_output_delay {*}$outside -max 470 $credit_outputs
set_output_delay {*}$outside -min 0   $credit_outputs

# -----------------------------------------------------------------------------
# Reset, timebase, configuration, status and scan, south
# -----------------------------------------------------------------------------

set south_inputs [get_ports {rst_n age[*] cfg_stop_id[*] cfg_inject_en cfg_error_inject \
    cfg_clear[*] cfg_pause_cw cfg_pause_ccw scan_en scan_in[*]}]
set south_outputs [get_ports {status_flags[*] status_starve_cw status_starve_ccw scan_out[*]}]

set_input_delay  {*}$outside -max 450 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 450 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs
