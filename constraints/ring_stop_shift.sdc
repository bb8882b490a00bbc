# =============================================================================
# ring_stop_shift.sdc : ring stop constraints, scan shift mode
# =============================================================================

# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name fclk -period 10000 [get_ports fclk]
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

# scan_en is left free, so that its paths to the SE pin of every scan flop
# and the test enable of every clock gate are timed at 10 ns, with the shift
# paths and the functional paths.

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fclk]

# -----------------------------------------------------------------------------
# Every port
# -----------------------------------------------------------------------------

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 2000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0    $outputs
