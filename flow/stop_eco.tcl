# =============================================================================
# stop_eco.tcl : threshold swap on extracted parasitics of the routed stop
# =============================================================================

# Reads the routed database, extracts it and repairs setup by swapping LVT
# cells on failing paths for their SLVT twins. An SLVT cell has the LVT
# cell's outline and pins (the kit's LEFs differ only in the threshold
# implant layers), so every wire stays and the router is not run again.
# Writes ECO_OUTPUT, or copies the input there when the swap leaves the worse
# of setup and hold slack worse than before.
#
# A repair that adds or resizes cells needs the router again, and a router
# started in a new session on this routed database reports over a million
# violations in its first iteration (runs 21 and 33), so slew and hold are
# not repaired here.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set input   [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/6_reroute.odb"}]
set output  [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build/6_eco.odb"}]
set tag     [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "6_eco"}]
set reports $build/reports
file mkdir $reports

suppress_message STA 1212
suppress_message STA 1140

read_db $input
load_corners {ss ff}
load_constraints $sdc
set_dont_use [concat $backend_dont_use $slvt_cells]

set block [ord::get_db_block]

proc eco_summary {label} {
    puts [format "%s: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF" $label \
        [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
        [worst_slack -corner ff -min]]
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    return [expr {double($slvt) / $cells}]
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The timer reads extracted parasitics only from a SPEF, and each corner
# reads it on its own. Extraction drops the router's patches from the
# database in memory, so it runs in a session of its own and this one keeps
# the routed database as read.
set spef $build/${tag}.spef
set extract_script $build/${tag}_extract.tcl
set stream [open $extract_script w]
puts $stream [list read_db $input]
puts $stream [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
puts $stream [list write_spef $spef]
close $stream
file delete $spef
exec openroad -threads $thread_count -exit -no_init $extract_script >@ stdout 2>@ stderr
if {![file exists $spef]} {
    error "stop_eco: extraction wrote no $spef"
}
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
# The port budgets count from the mean clock arrival at the registers, which
# the constraints compute when they are read. Read before the SPEF, they
# took another reference register than sign-off's: run 36 read +1.7 ps here
# and -9.8 ps in sign-off on slice_dest[2], whose reference clocked 11.4 ps
# later in sign-off. They are read again on the extracted wires.
load_constraints $sdc
eco_summary "routed, extracted"
set setup_before [worst_slack -corner ss -max]
set hold_before  [worst_slack -corner ff -min]

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# -----------------------------------------------------------------------------
# Port-register spread
# -----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period of the
# mean clock arrival at the clock's registers (45.45 ps). A clock buffer
# above port registers that lie late takes its SLVT twin, which has the LVT
# cell's outline and pins: first the leaf buffer that drives them, and when
# they are still late, the buffer that drives that leaf, if the registers
# under it lie after the mean on the whole. Run 59: leaves 37 and 40 in the
# north-west corner took their input 30 ps after the other leaves of their
# parent, through its wire; the port registers under them lay 46.7 ps (SS)
# to 48.1 ps (FF) after the mean, and the three hold misses at FF were
# slice inputs into them. In-session arrivals are the late ones at SS with
# derates, about 8% above sign-off's figure, so a register counts as late
# above 80% of the window on this measure.
proc clock_driver {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc is_clock_buffer {inst} {
    return [expr {$inst ne "NULL" && [string match clkbuf_* [$inst getName]]
                  && [string match BUF* [[$inst getMaster] getName]]}]
}

# Register clock pins below a clock buffer, through further clock buffers.
proc clock_sinks_below {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set sink [$load getInst]
            if {[is_clock_buffer $sink]} {
                lappend sinks {*}[clock_sinks_below $sink]
            } else {
                lappend sinks "[$sink getName]/[[$load getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc clock_pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq ""} {
        error "stop_eco: no clock arrival at $name"
    }
    return $arrival
}

set port_clock fclk
set port_window [expr {0.05 * [get_property [get_clocks $port_clock] period]}]
set port_late [expr {0.8 * $port_window}]
set port_cells [dict create]
foreach cell [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells -trace_arcs enabled] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled] {
    dict set port_cells [get_full_name $cell] 1
}
set clock_pins [all_registers -clock $port_clock -clock_pins]
set port_pins {}
foreach pin $clock_pins {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
        lappend port_pins $pin
    }
}
if {[llength $port_pins] == 0} {
    error "stop_eco: no port register found"
}

# Sign-off judges the spread at FF as well, where it reads wider: run 71's
# worst port register lay 36.1 ps after the mean at SS in the session and
# 46.2 ps at FF in sign-off. The session's FF arrivals are the early ones,
# so their offsets are scaled by the ratio of the late and early derates,
# and each register counts at the worse of the two corners.
set early_to_late [expr {1.05 / 0.95}]

proc clock_pin_early {name} {
    set arrival [get_property [get_pins $name] arrival_min_rise]
    if {$arrival eq ""} {
        error "stop_eco: no early clock arrival at $name"
    }
    return $arrival
}

proc port_spread {} {
    global clock_pins port_pins early_to_late
    set sum 0.0
    set sum_early 0.0
    foreach pin $clock_pins {
        set sum [expr {$sum + [clock_pin_arrival [get_full_name $pin]]}]
        set sum_early [expr {$sum_early + [clock_pin_early [get_full_name $pin]]}]
    }
    set mean [expr {$sum / [llength $clock_pins]}]
    set mean_early [expr {$sum_early / [llength $clock_pins]}]
    set late {}
    set worst 0.0
    foreach pin $port_pins {
        set name [get_full_name $pin]
        set offset_ss [expr {[clock_pin_arrival $name] - $mean}]
        set offset_ff [expr {([clock_pin_early $name] - $mean_early) * $early_to_late}]
        set offset [expr {abs($offset_ff) > abs($offset_ss) ? $offset_ff : $offset_ss}]
        lappend late [list $offset $name]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return [list $mean $worst [lsort -real -decreasing -index 0 $late]]
}

set db [ord::get_db]
set spread_swaps {}
for {set round 1} {$round <= 6} {incr round} {
    lassign [port_spread] mean worst late
    puts [format "port registers: %d, worst %.1f ps from the mean arrival %.1f ps (window %.1f ps, late above %.1f ps)" \
        [llength $port_pins] $worst $mean $port_window $port_late]
    set movers [dict create]
    foreach entry $late {
        lassign $entry offset name
        if {$offset <= $port_late} {
            break
        }
        set driver [clock_driver [sta::sta_to_db_pin [get_pins $name]]]
        # A leaf that is SLVT already hands the move to its own driver.
        for {set level 0} {$level < 3 && [is_clock_buffer $driver]} {incr level} {
            if {![string match *_SL [[$driver getMaster] getName]]} {
                break
            }
            set driver [clock_driver [buffer_input $driver]]
        }
        if {![is_clock_buffer $driver] || ![string match *_ASAP7_75t_L [[$driver getMaster] getName]]} {
            continue
        }
        # A buffer above the leaves moves only if its registers lie late on the whole.
        set sinks [clock_sinks_below $driver]
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [clock_pin_arrival $sink]}]
        }
        if {[llength $sinks] == 0 || $sum / [llength $sinks] <= $mean} {
            continue
        }
        dict set movers [$driver getName] $driver
    }
    if {[dict size $movers] == 0} {
        break
    }
    set hold_round [worst_slack -corner ff -min]
    set undo {}
    dict for {name driver} $movers {
        set master [[$driver getMaster] getName]
        lappend undo [list $driver $master]
        $driver swapMaster [$db findMaster [string range $master 0 end-1]SL]
    }
    set hold_now [worst_slack -corner ff -min]
    if {$hold_now < 0.0 && $hold_now < $hold_round} {
        foreach item $undo {
            lassign $item driver master
            $driver swapMaster [$db findMaster $master]
        }
        puts [format "port spread round %d: the swap of %s read hold %.1f ps against %.1f ps and was undone" \
            $round [dict keys $movers] $hold_now $hold_round]
        break
    }
    lappend spread_swaps {*}[dict keys $movers]
    eco_summary "port spread round $round, clock buffers to SLVT: [dict keys $movers]"
}
lassign [port_spread] mean worst late
set spread_line [format "port registers: worst %.1f ps from the mean after %d clock buffer swaps (%s)" \
    $worst [llength $spread_swaps] $spread_swaps]
puts $spread_line

# -----------------------------------------------------------------------------
# Threshold swap
# -----------------------------------------------------------------------------

# The swap alone, with no pin swap (a swapped pin would meet the other net's
# wire), no sizing and no buffering. Run 30's database read -31.5 ps before
# and -0.3 ps after one such pass, and +4.8 ps after a second.
# The swap marks nets for the global router, which needs its incremental
# mode open (without it, swapMaster stopped the session with signal 11 in
# GlobalRouter::addDirtyNet). The mode is never closed: closing it routes
# the marked nets again and removes their detailed wires, which left 622
# nets open in run 35.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
global_route -start_incremental
unset_dont_use $slvt_cells
for {set pass 1} {$pass <= 3} {incr pass} {
    if {[worst_slack -corner ss -max] >= 0.005} {
        break
    }
    repair_timing -setup -setup_margin 8 -repair_tns 100 -sequence "vt_swap" -max_passes 50 \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_size_down
    eco_summary "threshold swap pass $pass"
}
set_dont_use $slvt_cells

# The swap move may also size a cell that is already SLVT (run 35: one
# BUFx6f became a BUFx12f), which would need the router. Such a cell takes
# its old master back.
set db [ord::get_db]
set reverted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        continue
    }
    set old [dict get $before $name]
    if {$old ne $master && [string map {_SL _L} $old] ne [string map {_SL _L} $master]} {
        $inst swapMaster [$db findMaster $old]
        incr reverted
    }
}
puts "stop_eco: $reverted sized cells given their old masters back"
eco_summary "after reverting sized cells"

# What is left is swapped path by path: every LVT cell on the worst path,
# flops included, takes its SLVT twin, until setup is met or the worst path
# has no LVT cell left.
proc slvt_twin {master} {
    if {![string match *_ASAP7_75t_L $master]} {
        return ""
    }
    set twin [string range $master 0 end-1]SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}
for {set round 1} {$round <= 50} {incr round} {
    if {[worst_slack -corner ss -max] >= 0.0} {
        break
    }
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    set changed 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -of_objects $pin]
        if {$cell eq "" || [get_property $cell is_hierarchical]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || $inst eq "" || [string match clk* [$inst getName]]} {
            continue
        }
        set twin [slvt_twin [[$inst getMaster] getName]]
        if {$twin ne ""} {
            $inst swapMaster [$db findMaster $twin]
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
    eco_summary "path swap round $round, $changed cells"
}

# Every change must be a swap between threshold twins.
set swapped 0
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        error "stop_eco: the swap added $name ($master)"
    }
    set old [dict get $before $name]
    if {$old ne $master} {
        if {[string map {_SL _L} $old] ne [string map {_SL _L} $master]} {
            error "stop_eco: $name changed from $old to $master, not its threshold twin"
        }
        incr swapped
        lappend swaps [list $name $master]
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    error "stop_eco: the swap removed cells"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

set setup_after [worst_slack -corner ss -max]
set hold_after  [worst_slack -corner ff -min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -corner ss \
    > $reports/${tag}_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -corner ff \
    > $reports/${tag}_hold.txt

set stream [open $reports/${tag}_result.txt w]
puts $stream [format "before the swap  setup %7.1f ps  hold %7.1f ps" $setup_before $hold_before]
puts $stream [format "after the swap   setup %7.1f ps  hold %7.1f ps  %d cells swapped  SLVT %.1f %%" \
    $setup_after $hold_after $swapped [expr {100.0 * [slvt_share]}]]
puts $stream $spread_line
# The swaps are kept unless the result fails and fails worse than the input.
set worst_after [expr {min($setup_after, $hold_after)}]
if {$worst_after < 0.0 && $worst_after < min($setup_before, $hold_before)} {
    puts $stream "swap rejected, the routed database is kept"
    close $stream
    file copy -force $input $output
} else {
    puts $stream "swap kept"
    close $stream
    # The resizer's own incremental updates in this session rerouted the
    # swapped cells' nets globally and removed their detailed wires (run 35:
    # 618 nets open, with the global router's incremental mode never
    # closed). The swaps are therefore applied in a session of its own, to
    # the routed database as read, by the database alone.
    set swap_script $build/${tag}_apply.tcl
    set stream [open $swap_script w]
    puts $stream [list read_db $input]
    puts $stream {set block [ord::get_db_block]}
    puts $stream {set db [ord::get_db]}
    foreach swap $swaps {
        lassign $swap name master
        puts $stream [format {[$block findInst %s] swapMaster [$db findMaster %s]} \
            [list $name] [list $master]]
    }
    puts $stream [list write_db $output]
    close $stream
    file delete $output
    exec openroad -threads 1 -exit -no_init $swap_script >@ stdout 2>@ stderr
    if {![file exists $output]} {
        error "stop_eco: the swap session wrote no $output"
    }
}
puts [exec cat $reports/${tag}_result.txt]
