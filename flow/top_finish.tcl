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
# Port buffers on stop budgets
# =============================================================================

# A stop input driven straight from a top port through one input buffer
# uses the port's input delay and that buffer's delay of its budget, and no
# repair at the top can shorten it other than by the buffer: run 80's
# client_ready inputs used up to 518.7 ps of their 510 ps in the flat budget
# check, the stop pin beside its buffer. The port's input delay counts from
# the mean clock arrival at the registers, which here are the top's own and
# in the flat check every register, the stops' included: on run 80 this
# stage's measure read u_stop_1's client_ready 11.9 ps inside its budget
# where the flat check read it 8.7 ps over, and the slice inputs 18 ps
# inside where the flat check read 17 to 37 ps over. Each such buffer whose
# stop pin lies within 25 ps of its budget here takes its SLVT twin, which
# has the LVT cell's outline and pins, so no wire changes. The swaps are judged on the routed block's
# extracted wires, in a session of their own for the extraction, and undone
# when hold at FF falls below the lesser of the margin and its value
# before, or setup at SS below zero.
set finish_hold_margin 3.0
proc extract_routed {database spef} {
    global platform_dir thread_count
    set script [file rootname $spef]_extract.tcl
    set stream [open $script w]
    puts $stream [list read_db $database]
    puts $stream [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
    puts $stream [list write_spef $spef]
    close $stream
    file delete $spef
    exec openroad -threads $thread_count -exit -no_init $script >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "top_finish: extraction wrote no $spef"
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc port_buffers_over_budget {views margin} {
    set budgets [stop_budgets]
    set mean [view_insertion [string map {@ SS} $views]]
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set reference [expr {[get_property [get_pins [$inst getName]/fclk] arrival_max_rise] / 1.05 + $mean}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
            set port [[$iterm getMTerm] getName]
            set budget [stop_budget $budgets $port input]
            set net [$iterm getNet]
            if {$budget eq "" || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            set master [[$buffer getMaster] getName]
            if {![string match BUF*_ASAP7_75t_L $master]} continue
            set input [$buffer findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] == 0} continue
            set pin [get_pins [$inst getName]/$port]
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            if {$reference + $budget - $arrival < $margin} {
                lappend found $buffer
            }
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

extract_routed $build/6_reroute.odb $build/6_reroute_final_input.spef
load_constraints $sdc
set setup_before [worst_slack -corner ss -max]
set hold_before  [worst_slack -corner ff -min]
set swapped {}
foreach buffer [port_buffers_over_budget $views 25.0] {
    set master [[$buffer getMaster] getName]
    lappend swapped [list $buffer $master]
    $buffer swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]SL]
}
set setup_after [worst_slack -corner ss -max]
set hold_after  [worst_slack -corner ff -min]
set port_line [format "port buffers on stop budgets: %d to SLVT: setup %.1f ps to %.1f ps at SS, hold %.1f ps to %.1f ps at FF" \
    [llength $swapped] $setup_before $setup_after $hold_before $hold_after]
if {[llength $swapped] && ($setup_after < 0.0 || $hold_after < min($finish_hold_margin, $hold_before))} {
    foreach item $swapped {
        lassign $item buffer master
        $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    append port_line ", undone"
    set swapped {}
}
puts $port_line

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
set stream [open $reports/7_final_summary.txt a]
puts $stream $port_line
close $stream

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
