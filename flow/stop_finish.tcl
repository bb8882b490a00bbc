# =============================================================================
# stop_finish.tcl : filler, final database, DEF and netlist of the stop
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set reports $build/reports
file mkdir $reports

suppress_message STA 1212
suppress_message STA 1140

read_db $build/6_eco2.odb
load_corners {ss ff}
load_constraints $sdc

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------

# Every gap in the rows is filled, so the wells and rails run unbroken. Only
# plain fillers are used: decap cells placed after routing can break spacing
# to the wires above them. SLVT cells take SLVT fillers beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Outputs
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/7_final.v

# -----------------------------------------------------------------------------
# Extraction and reports
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, or the fast corner keeps the slow one's annotation.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/7_final.spef
}
# The budgets' reference register is picked on the extracted wires, as in
# sign-off (run 36: 11.4 ps apart when picked before the SPEF).
load_constraints $sdc
report_stop 7_final $reports
