# =============================================================================
# top_reroute.tcl : hold of the routed top on its extracted wires, with the
# changed nets routed again on the routed block
# =============================================================================

# Reads the routed top (6_route.odb), extracts it in a session of its own
# and judges it on the extracted wires, as the top's sign-off does: setup at
# SS and hold at FF with the functional constraints, the scan_en tree in the
# shift mode, and the top's own clock branches. The earlier stages choose
# the delay cells at the stops' input pins and balance the branches on
# global-route parasitics, which the detailed route moves by several ps.
#
# Each branch that clocks the top's flops (flow/top_retrim.tcl) more than
# 3 ps off its target (the stops' pins plus their mean flop latency, as in
# the tree stage) gets pad buffers added in front of it, and the masters of
# its pad buffers are chosen again by trial. Setup at SS is then repaired
# with the stops' port budgets (apply_stop_budgets in top_common.tcl). Where
# hold at FF is short of the margin, each stop input pin short of it has its
# delay cell chosen again by trial on the extracted wires
# (pad_stop_inputs_routed), the resizer repairs the other hold endpoints, and
# the scan_en tree is padded in the shift mode. New and resized cells are
# legalized with every other cell locked. Every net whose pins changed or
# that touches a changed cell loses its wires, a global route of the whole
# block gives those nets new guides, and the detailed router routes them in
# a session of its own with every other wire in place (flow/stop_reroute.tcl
# does the same for the stop).
#
# Writes 6_reroute.odb and reports/6_reroute_result.txt. The edited block is
# kept when the router leaves no marker, hold at FF stays at or above the
# lesser of the margin and its value before, setup at SS at or above the
# lesser of zero and its value before, and hold or the branches improve;
# otherwise the input is copied to the output, and the result says why.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/top_common.tcl
set_thread_count $thread_count

set build   $::env(TOP_BUILD)
set reports $::env(TOP_REPORTS)
set sdc     $::env(TOP_SDC)
set shift   $::env(TOP_SHIFT_SDC)
set views   $::env(STOP_VIEWS)
set input   $build/6_route.odb
set output  $build/6_reroute.odb
set work    $build/6_reroute
file mkdir $reports $work

# The route stage's router report: the marker passes' report where they ran
set drc_in $reports/6_route_drc_final.rpt
if {![file exists $drc_in]} {
    set drc_in $reports/6_route_drc.rpt
}
if {![file exists $drc_in]} {
    error "top_reroute: no router report of the routed top"
}

# Margins in ps: hold at FF on the extracted wires, for the stops' pins, the
# top's own endpoints and the scan_en tree; setup at SS for a delay cell's
# trial. The hold margin covers the difference between this stage's
# extraction and sign-off's, which read hold 1.3 ps worse on one block.
set hold_margin  3.0
set setup_margin 2.0
set route_iterations 30
set access_retries 8

suppress_message STA 1212
suppress_message STA 1140

proc reroute_summary {label} {
    set line [format "%s: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps (TNS %.1f ps) at FF" \
        $label [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
        [worst_slack -corner ff -min] [total_negative_slack -corner ff -min]]
    puts $line
    return $line
}

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own on the database as written. Each corner reads
# the SPEF on its own.
proc extract_apart {database spef} {
    global work platform_dir thread_count
    set script $work/extract_[file rootname [file tail $spef]].tcl
    set stream [open $script w]
    puts $stream [list read_db $database]
    puts $stream [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
    puts $stream [list write_spef $spef]
    close $stream
    file delete $spef
    exec openroad -threads $thread_count -exit -no_init $script >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "top_reroute: extraction wrote no $spef"
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Hold at FF in the shift mode on the scan_en tree, read in its own
# constraints and back in the functional ones
proc shift_hold {} {
    global sdc shift
    load_shift_constraints $shift
    set slack [scan_enable_slack min]
    load_constraints $sdc
    return $slack
}

read_db $input
load_corners $views
set block [ord::get_db_block]

# Nets named like an instance lose their parasitics in the SPEF
# (top_common.tcl): they are renamed, and the block is extracted as renamed.
rename_instance_nets
write_db $work/input.odb

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_apart $work/input.odb $work/input.spef
# The budgets' reference register is picked on the extracted wires, as in
# sign-off.
load_constraints $sdc
set_dont_use [concat $top_dont_use $slvt_cells]
set line_before [reroute_summary "routed, extracted"]
set setup_before [worst_slack -corner ss -max]
set hold_before  [worst_slack -corner ff -min]
set scan_before  [shift_hold]
set line_scan_before [format "scan_en, shift mode, routed, extracted: hold %.1f ps at FF" $scan_before]
puts $line_scan_before

source $flow_dir/top_retrim.tcl
set line_clock_before [retrim_report "routed, extracted"]
set clock_off [retrim_worst_error]

if {$hold_before >= $hold_margin && $scan_before >= $hold_margin && $clock_off <= $retrim_tolerance
    && $setup_before >= 0.0} {
    set stream [open $reports/6_reroute_result.txt w]
    puts $stream $line_before
    puts $stream $line_scan_before
    puts $stream $line_clock_before
    puts $stream "hold met with the margin of $hold_margin ps and every branch within $retrim_tolerance ps: no edit; the input is kept"
    close $stream
    file copy -force $work/input.odb $output
    puts [exec cat $reports/6_reroute_result.txt]
    exit
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# As in the stop's repair of its routed block: every net is estimated from
# placement first, so that the resizer estimates each net that it changes,
# and the extracted wires are read again over the estimate for every net
# that it leaves as it is.
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $work/input.spef
}
load_constraints $sdc
reroute_summary "estimated from placement, extracted wires read again"

# The resizer marks the nets it changes for the global router, whose
# incremental mode it needs open.
global_route -start_incremental

# The clock branches first, since setup and hold follow the clock: pad
# buffers are added by the resizer and their masters chosen by trial in the
# database. The top's registers set the reference of its port budgets, so a
# later branch takes setup slack from the inputs that the stops take from
# the top's ports, which the resizer then repairs, LVT first.
set added [retrim_add_pads]
set line_clock_pads [retrim_report "pad buffers added ($added)"]
set swapped [retrim_swap_pads]
set line_clock_trim [retrim_report "pad buffers trimmed ($swapped swapped)"]
load_constraints $sdc
set line_setup_clock [reroute_summary "on the trimmed clock"]
set budget_worst [repair_setup_budgeted $views -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp \
    -skip_buffer_removal]
set line_budget [format "stop port budgets after the setup repair: worst slack %.1f ps at SS" $budget_worst]
if {[worst_slack -corner ss -max] < 0.0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
    if {[worst_slack -corner ss -max] < 0.0} {
        unset_dont_use $slvt_cells
        repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
        set_dont_use $slvt_cells
    }
}
set line_setup [reroute_summary "setup repair"]

# Hold of the top's own endpoints, with scan_en free as in the tree stage
# (the resizer leaves the stops' input pins), and the scan_en tree in the
# shift mode.
unset_case_analysis [get_ports scan_en]
repair_hold $hold_margin
set_case_analysis 0 [get_ports scan_en]
set line_hold [reroute_summary "hold repair of the top's own endpoints"]

load_shift_constraints $shift
if {[scan_enable_slack min] < $hold_margin} {
    pad_scan_enable $hold_margin
}
set line_scan_edit [format "scan_en, shift mode, after the edits: hold %.1f ps at FF" [scan_enable_slack min]]
puts $line_scan_edit
load_constraints $sdc

# Stop input pins: the delay cell in front of each pin short of the margin
# is chosen again by trial on its extracted wires, or a new one is put
# there (flow/top_common.tcl).
set padded [pad_stop_inputs_routed $hold_margin $setup_margin]
set line_pad [reroute_summary "stop pins padded ($padded cells new or changed)"]

# New and resized cells are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

set changed_set [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        dict set changed_set $name 1
    }
}
set route_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if {[llength $pins] < 2} {
        continue
    }
    set again [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins
                     || [$net getWire] eq "NULL"}]
    if {!$again} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_set [[$iterm getInst] getName]]} {
                set again 1
                break
            }
        }
    }
    if {$again} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend route_nets $name
    }
}
puts "top_reroute: [dict size $changed_set] cells new, moved or resized, [llength $route_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/6_reroute_congestion.rpt
set line_edits [reroute_summary "after the edits, legalized"]
write_db $work/edit.odb

# -----------------------------------------------------------------------------
# Detailed route in sessions of its own
# -----------------------------------------------------------------------------

# One session: read the database, remove the wires of the listed nets, route,
# check antennas, write. Returns the pin of a DRT-1231 stop, or "" when the
# route finished.
proc route_session {tag database nets result drc} {
    global work thread_count route_iterations
    set script $work/route_$tag.tcl
    set log $work/route_$tag.log
    set stream [open $script w]
    puts $stream [list read_db $database]
    puts $stream {set block [ord::get_db_block]}
    puts $stream [list set nets $nets]
    puts $stream {foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route session: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}}
    puts $stream [list detailed_route -output_drc $drc -droute_end_iter $route_iterations \
        -drc_report_iter_step 10 -verbose 1]
    puts $stream [list check_antennas -report_file $work/antenna_$tag.txt]
    puts $stream [list write_db $result]
    close $stream
    file delete $result
    set failed [catch {exec openroad -threads $thread_count -exit -no_init $script > $log 2>@1}]
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        return $pin
    }
    if {$failed || ![file exists $result] || ![file exists $drc]} {
        error "top_reroute: route session $tag failed, see $log"
    }
    return ""
}

# The net of a pin named in a DRT-1231 stop, as the router prints it.
proc pin_net {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "top_reroute: DRT-1231 names $pin, whose cell the database lacks"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "top_reroute: DRT-1231 names $pin, which has no net"
    }
    return [[$iterm getNet] getName]
}

# Routes the listed nets (beyond those already without wires) on a database,
# retrying with each DRT-1231 pin's net added. Returns the extra nets.
proc route_with_retries {tag database nets result drc} {
    global access_retries
    set extra {}
    for {set attempt 1} {$attempt <= $access_retries} {incr attempt} {
        set pin [route_session ${tag}_$attempt $database [concat $nets $extra] $result $drc]
        if {$pin eq ""} {
            return $extra
        }
        set net [pin_net $pin]
        if {$net in $extra || $net in $nets} {
            error "top_reroute: DRT-1231 again on $pin, whose net $net had no wires"
        }
        puts "top_reroute: route $tag attempt $attempt stopped with DRT-1231 on $pin; its net $net loses its wires too"
        lappend extra $net
    }
    error "top_reroute: route $tag stopped with DRT-1231 $access_retries times"
}

set access_nets [route_with_retries edit $work/edit.odb {} $work/routed.odb $reports/6_reroute_drc.rpt]
set markers [drc_report_markers $reports/6_reroute_drc.rpt]
set routed $work/routed.odb
puts "top_reroute: $markers markers after the route, [llength $access_nets] nets added for pin access: $access_nets"
if {$markers > 0} {
    set again [drc_report_nets $reports/6_reroute_drc.rpt]
    puts "top_reroute: marker pass on [llength $again] nets: $again"
    file copy -force $reports/6_reroute_drc.rpt $reports/6_reroute_drc_first.rpt
    set more [route_with_retries markers $work/routed.odb $again $work/routed_markers.odb \
        $reports/6_reroute_drc.rpt]
    set access_nets [concat $access_nets $more]
    set markers [drc_report_markers $reports/6_reroute_drc.rpt]
    set routed $work/routed_markers.odb
    puts "top_reroute: $markers markers after the marker pass"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# The routed block has this session's netlist, so its extracted wires are
# read here.
extract_apart $routed $work/routed.spef
load_constraints $sdc
set line_after [reroute_summary "routed again, extracted"]
set setup_after [worst_slack -corner ss -max]
set hold_after  [worst_slack -corner ff -min]
set scan_after  [shift_hold]
set line_scan_after [format "scan_en, shift mode, routed again, extracted: hold %.1f ps at FF" $scan_after]
puts $line_scan_after
set line_clock_after [retrim_report "routed again, extracted"]
set clock_off_after [retrim_worst_error]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -corner ss \
    > $reports/6_reroute_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -corner ff \
    > $reports/6_reroute_hold.txt

set stream [open $reports/6_reroute_result.txt w]
puts $stream "router report of the input: [drc_report_markers $drc_in] markers"
foreach line [list $line_before $line_scan_before $line_clock_before $line_clock_pads $line_clock_trim \
                  $line_setup_clock $line_budget $line_setup $line_hold $line_scan_edit $line_pad $line_edits \
                  $line_after $line_scan_after $line_clock_after] {
    puts $stream $line
}
puts $stream [format "%d cells changed, %d nets routed again, %d more for pin access, %d router markers" \
    [dict size $changed_set] [llength $route_nets] [llength $access_nets] $markers]
set worst_before [expr {min($hold_before, $scan_before)}]
set worst_after  [expr {min($hold_after, $scan_after)}]
if {$markers > 0} {
    puts $stream "repair rejected: the router left markers; the input is kept"
    set kept 0
} elseif {$worst_after < min($worst_before, $hold_margin)} {
    puts $stream "repair rejected: hold at FF fell below the lesser of the margin and its value before; the input is kept"
    set kept 0
} elseif {$worst_after <= $worst_before && $clock_off_after >= $clock_off} {
    puts $stream "repair rejected: neither hold at FF nor the clock branches improved; the input is kept"
    set kept 0
} elseif {$setup_after < min($setup_before, 0.0)} {
    puts $stream "repair rejected: setup at SS fell below the lesser of zero and its value before; the input is kept"
    set kept 0
} else {
    puts $stream "repair kept"
    set kept 1
}
close $stream
if {$kept} {
    file copy -force $routed $output
} else {
    file copy -force $work/input.odb $output
}
puts [exec cat $reports/6_reroute_result.txt]
