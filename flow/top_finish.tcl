# =============================================================================
# top_finish.tcl : filler, final database, netlist, parasitics and reports
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/top_common.tcl

set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set sdc     $::env(TOP_SDC)
set shift   $::env(TOP_SHIFT_SDC)
set views   $::env(STOP_VIEWS)
file mkdir $reports

suppress_message STA 1212
suppress_message STA 1140

read_db $build/6_reroute.odb
load_corners $views

# Nets named like an instance lose their parasitics in the SPEF
# (top_common.tcl); the hold stage renamed them already.
rename_instance_nets

# =============================================================================
# Filler
# =============================================================================

# Every gap in the rows is filled, so the wells and rails run unbroken. Only
# plain fillers are used: decap cells placed after routing can break spacing
# to the wires above them. SLVT cells take SLVT fillers beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# =============================================================================
# Outputs
# =============================================================================

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/7_final.v

# =============================================================================
# Extraction and reports
# =============================================================================

# The kit has one set of extraction rules. Each corner reads the SPEF on its
# own, or the fast corner keeps the slow one's annotation.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/7_final.spef
}
# The budgets' reference register is picked on the extracted wires, as in
# sign-off.
load_constraints $sdc
report_top 7_final $reports
# The stops' port budgets as the flat budget check counts them
# (apply_stop_budgets in top_common.tcl), judged only
lassign [apply_stop_budgets $views 0] none budget_worst
set stream [open $reports/7_final_summary.txt a]
puts $stream [format "%-30s %12.1f ps" "stop port budgets, worst" $budget_worst]
close $stream
puts [format "stop port budgets, worst slack %.1f ps at SS" $budget_worst]

set stream [open $reports/7_final_clock.txt w]
clock_report $stream $views
close $stream

# Shift mode, with every port at 2 ns and scan_en free
load_shift_constraints $shift
report_checks -corner ss -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/7_final_shift_setup.txt
report_checks -corner ff -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/7_final_shift_hold.txt
set stream [open $reports/7_final_shift_summary.txt w]
puts $stream [format "%-30s %12.1f ps" "shift setup WNS, SS" [worst_slack -corner ss -max]]
puts $stream [format "%-30s %12.1f ps" "shift hold WNS, FF" [worst_slack -corner ff -min]]
puts $stream [format "%-30s %12.1f ps" "scan_en setup WNS, SS" [scan_enable_slack max]]
puts $stream [format "%-30s %12.1f ps" "scan_en hold WNS, FF" [scan_enable_slack min]]
close $stream
scan_enable_report $reports/7_final_scan_enable.txt

# =============================================================================
# Picture
# =============================================================================

save_image -resolution 0.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $reports/7_final.png
