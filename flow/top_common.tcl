# =============================================================================
# top_common.tcl : stop view insertion, corners and reports of the top
# =============================================================================

# Sourced after common.tcl by the placement and back-end scripts of the top.

set top_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFHQN* SDFL* ICG*}
set slvt_cells   *_ASAP7_75t_SL
set hold_cells   HB*xp67_ASAP7_75t_L

# Planned clock arrivals at SS, in ps: the port to every stop's clock pin,
# and the stops' flops, which the top's own flops match
set stop_pin_target 220.0

# =============================================================================
# Stop view insertion
# =============================================================================

# The stop's own insertion: the mean arrival at its flops from its clock pin,
# which the abstract stage writes beside each view (flow/stop_abstract.tcl).
proc view_insertion {lib_file} {
    set path [file rootname $lib_file].latency
    if {![file exists $path]} {
        error "view_insertion: no mean flop latency $path beside the view"
    }
    set stream [open $path]
    set value [string trim [read $stream]]
    close $stream
    if {![string is double -strict $value] || $value <= 0.0} {
        error "view_insertion: $path holds '$value', not a latency in ps"
    }
    return $value
}

# =============================================================================
# Corners
# =============================================================================

# Setup is read at SS and hold at FF. Each corner takes the stop view written
# for it, and every Vt, since repair may swap binding cells to SLVT.
proc load_corners {stop_views} {
    global corner_code
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [concat [corner_libs $corner] [kit_libs $corner_code($corner) SLVT]] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [string map [list @ $corner_code($corner)] $stop_views]
    }
}

# The clock nets are routed on M6 and M7, so M6 stands for every clock wire
# in the estimates.
set clock_rc_layer M6

proc load_constraints {sdc} {
    global platform_dir clock_rc_layer
    set ::clock_tree_built 1
    source $sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_rc_layer
}

# =============================================================================
# Scan enable
# =============================================================================

# scan_en is timed in the shift mode alone, where it is free. Read over the
# functional constraints, the shift constraints leave the functional case
# analysis on scan_en in place, so it is lifted here.
proc load_shift_constraints {sdc} {
    load_constraints $sdc
    unset_case_analysis [get_ports scan_en]
}

# Paths from scan_en, one for each endpoint: setup at SS or hold at FF
proc scan_enable_paths {side count} {
    set corner [expr {$side eq "max" ? "ss" : "ff"}]
    return [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

# A scan_en held constant starts no path, which fails here.
proc scan_enable_slack {side} {
    set paths [scan_enable_paths $side 1]
    if {![llength $paths]} {
        error "scan_enable_slack: no [expr {$side eq "max" ? "setup" : "hold"}] path from scan_en"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# Worst slack at each endpoint of scan_en, by pin name
proc scan_enable_slacks {side} {
    set slacks [dict create]
    foreach path [scan_enable_paths $side 1000000] {
        set pin [get_full_name [$path pin]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}

proc scan_enable_report {file} {
    set stream [open $file w]
    puts $stream "Shift mode, scan_en free, 10 ns\n"
    puts $stream [format "%-28s %10s %10s %10s %10s" endpoints count missed "worst ps" "kind"]
    foreach side {max min} kind {"setup SS" "hold FF"} {
        set worst [dict create]
        set count [dict create]
        set missed [dict create]
        dict for {pin slack} [scan_enable_slacks $side] {
            if {[string match u_stop_*/scan_en $pin]} {
                set group "stop scan_en pins"
            } elseif {[string match */SE $pin]} {
                set group "top flop SE pins"
            } else {
                set group "other pins"
            }
            dict incr count $group
            if {$slack < 0.0} {
                dict incr missed $group
            }
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
        }
        if {![dict size $count]} {
            close $stream
            error "scan_enable_report: no $kind path from scan_en"
        }
        foreach group [lsort [dict keys $count]] {
            puts $stream [format "%-28s %10d %10d %10.1f %10s" $group [dict get $count $group] \
                [expr {[dict exists $missed $group] ? [dict get $missed $group] : 0}] \
                [dict get $worst $group] $kind]
        }
    }
    puts $stream ""
    close $stream
    report_checks -from [get_ports scan_en] -corner ss -path_delay max \
        -fields {fanout capacitance slew} -digits 1 >> $file
    report_checks -from [get_ports scan_en] -corner ff -path_delay min \
        -fields {fanout capacitance slew} -digits 1 >> $file
}

# Hold of the scan_en tree in the shift mode, in up to three rounds. Each
# endpoint short of the margin at FF gets a delay cell in front of it, chosen
# as in pad_stop_inputs, whose table delays run high for the small load of an
# SE pin. The resizer's hold repair is not used here, because in this mode it
# would also pad functional paths against a 10 ns setup check, and it leaves
# the stops' pins. Returns the number of cells inserted.
proc pad_scan_enable {margin} {
    set inserted 0
    for {set round 1} {$round <= 3} {incr round} {
        set padded [pad_scan_enable_round $margin]
        if {$padded == 0} {
            break
        }
        incr inserted $padded
    }
    puts [format "pad_scan_enable: %d delay cells inserted, hold %.1f ps at FF" $inserted [scan_enable_slack min]]
    return $inserted
}

proc pad_scan_enable_round {margin} {
    global stop_pad_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set short [dict create]
    foreach path [scan_enable_paths min 1000000] {
        set slack [sta::time_sta_ui [$path slack]]
        set name [get_full_name [$path pin]]
        if {$slack < $margin && (![dict exists $short $name] || $slack < [lindex [dict get $short $name] 0])} {
            dict set short $name [list $slack [$path pin]]
        }
    }
    set inserted 0
    set serial 0
    dict for {name item} $short {
        lassign $item slack pin
        set need [expr {$margin - $slack}]
        lassign [lrange $stop_pad_cells end-2 end] chosen
        foreach {cell delay slow} $stop_pad_cells {
            if {$delay >= $need} {
                set chosen $cell
                break
            }
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        while {[$block findInst scan_hold_$serial] ne "NULL"} {
            incr serial
        }
        insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_hold_$serial -net_name scan_hold_net_$serial
        incr inserted
    }
    return $inserted
}

# =============================================================================
# Repair
# =============================================================================

# The kit's delay cells are barred with the other xp cells. They serve hold
# alone, since HB4xp67 gives about 29 ps at FF for 1.4 times the area of a
# BUFx2.
proc repair_hold {margin} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent 20
    set_dont_use $hold_cells
}

# The resizer leaves the hold misses whose endpoint is a stop's input pin
# (RSZ-0064): run 29's top kept -11.6 ps at FF on slice_data pins that had
# 84 ps of setup slack at SS. Each such pin gets a delay cell of its own in
# front of it, the smallest whose FF delay covers the miss, where the pin's
# setup slack keeps the cell's SS delay and the margin. The delays are the
# kit's tables at about 2.4 fF, a stop pin and its wire: a delay cell is
# about twice as slow at SS as at FF (HB4xp67 read 93.4 ps at SS on run 29's
# top against 29 ps in the table at FF and 0.4 fF). Returns the number of
# cells inserted.
set stop_pad_cells {BUFx2_ASAP7_75t_L   12.0 22.0
                    HB1xp67_ASAP7_75t_L 16.0 33.0
                    HB2xp67_ASAP7_75t_L 23.0 45.0
                    HB3xp67_ASAP7_75t_L 30.0 60.0
                    HB4xp67_ASAP7_75t_L 38.0 93.0}

proc pad_stop_inputs {margin} {
    global stop_pad_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set short 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set hold [get_property $pin slack_min]
            # Slacks read in the constraints' unit, ps.
            if {$hold >= $margin} {
                continue
            }
            set setup [get_property $pin slack_max]
            set need [expr {$margin - $hold}]
            set chosen ""
            foreach {cell delay slow} $stop_pad_cells {
                if {$delay >= $need} {
                    set chosen $cell
                    break
                }
            }
            if {$chosen eq ""} {
                lassign [lrange $stop_pad_cells end-2 end] chosen delay slow
            }
            if {$setup < $slow + $margin} {
                incr short
                continue
            }
            lassign [$iterm getAvgXY] found x y
            incr inserted
            insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $pin] -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name stop_hold_$inserted -net_name stop_hold_net_$inserted
        }
    }
    puts "pad_stop_inputs: $inserted delay cells inserted, $short pins left for lack of setup slack"
    return $inserted
}

# With VIEW_OCV = 1 the stop's views carry its own derates in their checks
# (view_ocv.tcl), and a slice pin's window between its hold check at FF and its
# setup check at SS is narrow: run 70's first route stage, which chose the
# cell from table delays, left 127 pins at up to -9.0 ps of hold for lack of
# setup slack, and the resizer's hold repair had put a 61 ps delay cell on
# pins that then missed setup. The cell is therefore chosen by trial on the
# pin's own slacks, from the fastest of the candidates below to the slowest:
# the first that leaves the hold margin at FF and the setup margin at SS is
# kept, and where none does, the one whose worse margin is largest, unless
# the pin stood better without a cell. The cells' delays are about twice as
# long at SS as at FF, and legalizing the cells took about 4 ps of the
# margins on run 70's trial, so the margins stand above the targets.
set stop_trial_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set stop_pad_serial 0

# {score hold setup} of a pin: the score is the worse of its two margins.
proc pad_score {pin hold_margin setup_margin} {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    return [list [expr {min($hold - $hold_margin, $setup - $setup_margin)}] $hold $setup]
}

# Tries every candidate master on inst, which drives pin alone, and keeps
# the first that meets both margins or else the best one. Returns
# {master score}.
proc pad_choose {inst pin hold_margin setup_margin} {
    global stop_trial_cells
    set best ""
    set best_score ""
    foreach master $stop_trial_cells {
        if {[[$inst getMaster] getName] ne $master} {
            replace_cell [$inst getName] $master
        }
        set score [lindex [pad_score $pin $hold_margin $setup_margin] 0]
        if {$best eq "" || $score > $best_score} {
            set best $master
            set best_score $score
        }
        if {$score >= 0} {
            break
        }
    }
    if {[[$inst getMaster] getName] ne $best} {
        replace_cell [$inst getName] $best
    }
    return [list $best $best_score]
}

# The delay cell in front of iterm, through at most two buffers that each
# drive only the next: one that this procedure inserted (stop_hold_*) or the
# resizer's hold repair (hold*), and "" where there is none.
proc pad_driver {iterm} {
    global stop_trial_cells
    set load $iterm
    for {set depth 0} {$depth < 3} {incr depth} {
        set net [$load getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
            return ""
        }
        set inst ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
            }
        }
        if {$inst eq ""} {
            return ""
        }
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in $stop_trial_cells && ([string match stop_hold_* $name] || [string match hold* $name])} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set load [$inst findITerm A]
    }
    return ""
}

# Takes the delay cell inst out again through the resizer, which keeps its
# parasitics in step. remove_buffers with an empty or unmatched argument
# strips every buffer, so the cell must be found first.
proc pad_remove {inst} {
    set cells [get_cells -quiet [$inst getName]]
    if {[llength $cells] != 1} {
        error "pad_remove: delay cell [$inst getName] not found"
    }
    remove_buffers $cells
}

# Returns the number of cells inserted.
proc pad_stop_inputs_trial {hold_margin setup_margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set kept 0
    set removed 0
    set short 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            # Slacks read in the constraints' unit, ps.
            lassign [pad_score $pin $hold_margin $setup_margin] before hold setup
            if {$before >= 0 || abs($hold) > 1e6 || abs($setup) > 1e6} {
                continue
            }
            # A cell that stands there already, from an earlier round or from
            # the resizer, is left as it is: a cell changed on a net that has
            # global-route parasitics stops the next insertion with EST-0104
            # (run 70's trials).
            set driver [pad_driver $iterm]
            if {$driver ne ""} {
                incr kept
                set score $before
            } elseif {$hold < $hold_margin} {
                lassign [$iterm getAvgXY] found x y
                incr inserted
                set serial [incr ::stop_pad_serial]
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name stop_hold_$serial -net_name stop_hold_net_$serial
                set driver [pad_driver $iterm]
                if {$driver eq ""} {
                    error "pad_stop_inputs_trial: no delay cell found in front of [get_full_name $pin] after insert_buffer"
                }
                lassign [pad_choose $driver $pin $hold_margin $setup_margin] chosen score
                if {$score <= $before} {
                    pad_remove $driver
                    incr inserted -1
                    incr removed
                    set score $before
                }
            } else {
                set score $before
            }
            if {$score < 0} {
                incr short
            }
        }
    }
    puts "pad_stop_inputs_trial: $inserted delay cells inserted, $removed taken out again, $kept pins behind a delay cell already, $short pins short of a margin (hold $hold_margin ps, setup $setup_margin ps)"
    return $inserted
}

# On the routed block, with the extracted wires read: each stop input pin
# short of the hold margin has the delay cell in front of it chosen again by
# trial, or gets a new one, and keeps the change only where the pin's worse
# margin improves. The trials swap masters in the database, since the
# resizer's replace_cell on a block whose parasitics were read from a SPEF
# stops the next edit with EST-0104. New cells are inserted first, so that
# no resizer command follows a swap. Returns the number of cells new or
# changed.
proc pad_swap_choose {inst pin hold_margin setup_margin} {
    global stop_trial_cells
    set db [ord::get_db]
    set best ""
    set best_score ""
    foreach master $stop_trial_cells {
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$db findMaster $master]
        }
        set score [lindex [pad_score $pin $hold_margin $setup_margin] 0]
        if {$best eq "" || $score > $best_score} {
            set best $master
            set best_score $score
        }
        if {$score >= 0} {
            break
        }
    }
    if {[[$inst getMaster] getName] ne $best} {
        $inst swapMaster [$db findMaster $best]
    }
    return [list $best $best_score]
}

# Takes a delay cell out in the database: its load goes back on its input net.
proc pad_unbuffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

proc pad_stop_inputs_routed {hold_margin setup_margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set short_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            lassign [pad_score $pin $hold_margin $setup_margin] before hold setup
            if {$hold >= $hold_margin || abs($hold) > 1e6 || abs($setup) > 1e6} {
                continue
            }
            lappend short_pins [list $iterm $pin $before]
        }
    }
    # New cells first, by the resizer
    set new_cells [dict create]
    foreach entry $short_pins {
        lassign $entry iterm pin before
        if {[pad_driver $iterm] ne ""} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set serial [incr ::stop_pad_serial]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name stop_hold_$serial -net_name stop_hold_net_$serial
        set driver [pad_driver $iterm]
        if {$driver eq ""} {
            error "pad_stop_inputs_routed: no delay cell found in front of [get_full_name $pin] after insert_buffer"
        }
        dict set new_cells [$driver getName] 1
    }
    # Then the trials, in the database
    set inserted 0
    set changed 0
    set short 0
    foreach entry $short_pins {
        lassign $entry iterm pin before
        set driver [pad_driver $iterm]
        set was [[$driver getMaster] getName]
        set new [dict exists $new_cells [$driver getName]]
        lassign [pad_swap_choose $driver $pin $hold_margin $setup_margin] chosen score
        if {$score <= $before} {
            if {$new} {
                pad_unbuffer $driver
            } elseif {$chosen ne $was} {
                $driver swapMaster [[ord::get_db] findMaster $was]
            }
            set score $before
        } elseif {$new} {
            incr inserted
        } elseif {$chosen ne $was} {
            incr changed
        }
        if {$score < 0} {
            incr short
        }
    }
    puts "pad_stop_inputs_routed: [llength $short_pins] pins short of the hold margin, $inserted delay cells inserted, $changed changed, $short pins short of a margin (hold $hold_margin ps, setup $setup_margin ps)"
    return [expr {$inserted + $changed}]
}

# A net named like an instance makes the SPEF's nodes on that net read as
# the instance's pins, and those parasitics are dropped. The hand-placed
# clock trunk names each buffer and its output net alike, so such nets take
# a suffix. Returns the number renamed.
proc rename_instance_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    puts "renamed $renamed nets that shared an instance's name"
    return $renamed
}

# =============================================================================
# Stop port budgets
# =============================================================================

# The stop's port budgets in the functional mode, from its sign-off
# configuration (signoff/ring_stop.toml, [[timing.port]]), as
# {direction patterns budget_ps}, in the table's order: the first entry that
# names a port binds, as in sign-off.
proc stop_budgets {} {
    set reader {
import sys, tomllib
with open(sys.argv[1], "rb") as stream:
    table = tomllib.load(stream)
for entry in table.get("timing", {}).get("port", []):
    names = entry.get("name", [])
    names = [names] if isinstance(names, str) else names
    modes = entry.get("modes", [])
    for direction in ("input", "output"):
        values = entry.get(direction + "_ns", [])
        if values and (not modes or "func" in modes):
            print(direction + " {" + " ".join(names) + "} " + str(1000.0 * float(values[-1])))
}
    set path signoff/ring_stop.toml
    if {![file isfile $path]} {
        error "stop_budgets: $path is missing"
    }
    set budgets [split [string trim [exec python3 -c $reader $path]] \n]
    foreach direction {input output} {
        if {[lsearch -index 0 $budgets $direction] < 0} {
            error "stop_budgets: no $direction budget in $path"
        }
    }
    return $budgets
}

proc stop_budget {budgets port direction} {
    foreach entry $budgets {
        lassign $entry kind names value
        if {$kind ne $direction} continue
        foreach name $names {
            if {[string match $name $port]} {
                return $value
            }
        }
    }
    return ""
}

# The stops' port budgets count from the mean of the stop's registers'
# midway latencies, which the flat budget check (make budget-contexts)
# measures in each placed context, and which the top's own checks against
# the stop's views do not see: a stop port can meet its view's check by far
# and still use more than its budget.
# The reference is the stop's clock pin, late at SS and without the 5%
# derate, plus the stop's mean flop latency (view_insertion).
#   input:  the arrival at the pin may reach the reference plus the budget.
#           Each pin where that is tighter than its view's check gets a
#           maximum delay that ends there.
#   output: the path outside, from the pin to its capturing registers, may
#           use the budget, less the setup uncertainty, counted back from
#           the reference one period later (the budget check's required time
#           at the driver). Each pin where that is tighter than its
#           registers' own checks gets a maximum delay through it.
# Outputs are constrained only within 25 ps of their budget.
# Each maximum delay is read back once set: where its slack differs from the
# budget slack that it stands for, it is set again, corrected by the
# difference. With apply 0 the pins are only judged. Returns {pins worst},
# the pins constrained and the worst budget slack in ps.
proc apply_stop_budgets {views {apply 1} {output_margin 25.0}} {
    # Paths into pclk, which fclk_slack_through passes over, have no common
    # period with fclk.
    suppress_message STA 1010
    set period [get_property [get_clocks fclk] period]
    set uncertainty [stop_setup_uncertainty]
    set budgets [stop_budgets]
    set mean [view_insertion [string map {@ SS} $views]]
    set block [ord::get_db_block]
    set limits {}
    set worst ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set clock_late [get_property [get_pins $name/fclk] arrival_max_rise]
        set reference [expr {$clock_late / 1.05 + $mean}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set direction [string tolower [$iterm getIoType]]
            if {$direction ni {input output}} continue
            set port [[$iterm getMTerm] getName]
            set budget [stop_budget $budgets $port $direction]
            if {$budget eq ""} continue
            set pin [get_pins $name/$port]
            set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
            set slack [get_property $pin slack_max]
            if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e6 || abs($slack) > 1e6} continue
            if {$direction eq "input"} {
                set budget_slack [expr {$reference + $budget - $arrival}]
                set value [expr {$period + $budget_slack - $slack}]
            } else {
                # The pin's slack may come from a crossing into pclk, which
                # the budgets do not cover: the worst path through the pin
                # into a register of fclk is read where the pin's slack
                # lies within the margin.
                set required [expr {$arrival + $slack}]
                set budget_slack [expr {$budget - ($period - $uncertainty + $reference - $required)}]
                if {$budget_slack < $output_margin} {
                    set slack [fclk_slack_through $pin]
                    if {$slack eq ""} continue
                    set required [expr {$arrival + $slack}]
                    set budget_slack [expr {$budget - ($period - $uncertainty + $reference - $required)}]
                }
                set value [expr {$arrival + $uncertainty + $budget - $reference}]
            }
            if {$worst eq "" || $budget_slack < $worst} {
                set worst $budget_slack
            }
            # An output gets its maximum delay only within the margin of its
            # budget, which keeps the exceptions through pins few.
            if {$budget_slack < $slack - 0.5 && ($direction eq "input" || $budget_slack < $output_margin)} {
                lappend limits [list $pin $direction $value $budget_slack]
            }
        }
    }
    if {$worst eq ""} {
        error "apply_stop_budgets: no stop port with a budget was timed"
    }
    # Set once every pin is read, since each new exception makes the next
    # read time the block again.
    set pins {}
    if {$apply && [llength $limits]} {
        foreach limit $limits {
            lassign $limit pin direction value
            budget_delay $pin $direction $value
            lappend pins $pin
        }
        set again {}
        set largest 0.0
        foreach limit $limits {
            lassign $limit pin direction value budget_slack
            set now [expr {$direction eq "input" ? [get_property $pin slack_max] : [fclk_slack_through $pin]}]
            if {$now eq ""} {
                error "apply_stop_budgets: no path of fclk through [get_full_name $pin] once constrained"
            }
            set offset [expr {$now - $budget_slack}]
            set largest [expr {max($largest, abs($offset))}]
            if {abs($offset) > 0.5} {
                lappend again [list $pin $direction [expr {$value - $offset}]]
            }
        }
        foreach item $again {
            lassign $item pin direction value
            budget_delay $pin $direction $value 1
        }
        set corrected [llength $again]
        puts [format "stop budgets: %d maximum delays, %d set again (largest difference %.1f ps)" \
            [llength $limits] $corrected $largest]
    }
    return [list $pins $worst]
}

# Slack of the worst setup path through a pin that ends at a register or
# port of fclk, or "" where there is none
proc fclk_slack_through {pin} {
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "fclk"} {
        return ""
    }
    return [get_property $end slack]
}

proc budget_delay {pin direction value {again 0}} {
    if {$direction eq "input"} {
        if {$again} { unset_path_exceptions -setup -to $pin }
        set_max_delay $value -to $pin
    } else {
        if {$again} { unset_path_exceptions -setup -through $pin -to [get_clocks fclk] }
        set_max_delay $value -through $pin -to [get_clocks fclk]
    }
}

proc remove_budget_delays {pins} {
    foreach pin $pins {
        if {[get_property $pin direction] eq "input"} {
            unset_path_exceptions -setup -to $pin
        } else {
            unset_path_exceptions -setup -through $pin -to [get_clocks fclk]
        }
    }
}

# The setup uncertainty that the functional constraints give fclk, in ps
proc stop_setup_uncertainty {} {
    set path $::env(TOP_SDC)
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)} $text -> value]} {
        error "stop_setup_uncertainty: no setup uncertainty in $path"
    }
    return $value
}

# Setup repair with the stops' port budgets added, which are taken off
# again afterwards, so that every report reads the constraints as signed
# off. Returns the worst budget slack after the repair.
proc repair_setup_budgeted {views args} {
    lassign [apply_stop_budgets $views] pins worst
    puts [format "stop budgets: %d pins constrained, worst budget slack %.1f ps at SS" [llength $pins] $worst]
    repair_timing -setup {*}$args
    remove_budget_delays $pins
    lassign [apply_stop_budgets $views 0] none worst
    puts [format "stop budgets after repair: worst budget slack %.1f ps at SS" $worst]
    return $worst
}

# =============================================================================
# Clock report
# =============================================================================

# Flop clock pins below a clock buffer, through buffers
proc tree_flops {inst} {
    set pins {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDF* $master]} {
            lappend pins "[$load getName]/CLK"
        } elseif {[string match BUF* $master]} {
            lappend pins {*}[tree_flops $load]
        }
    }
    return $pins
}

proc stats {values} {
    set values [lsort -real $values]
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
}

# Arrivals at every stop clock pin and every leaf tree of the top, late at
# SS and early at FF. A stop's flops are taken at its pin arrival plus the
# insertion of its view at that corner.
proc clock_report {stream views} {
    set block [ord::get_db_block]
    set insertion(ss) [view_insertion [string map {@ SS} $views]]
    set insertion(ff) [view_insertion [string map {@ FF} $views]]
    puts $stream [format "%-24s %9s %9s %9s %9s %6s" "fclk sink" "SS late" "SS flops" "FF early" "FF flops" flops]
    set all(ss) {}
    set all(ff) {}
    for {set k 0} {$k < 8} {incr k} {
        set pin [get_pins u_stop_$k/fclk]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        lappend all(ss) [expr {$late + $insertion(ss)}]
        lappend all(ff) [expr {$early + $insertion(ff)}]
        puts $stream [format "%-24s %9.1f %9.1f %9.1f %9.1f %6s" u_stop_$k/fclk \
            $late [expr {$late + $insertion(ss)}] $early [expr {$early + $insertion(ff)}] -]
    }
    set top(ss) {}
    set top(ff) {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(local_\d|band_\w+)$} [$inst getName]]} continue
        set late {}
        set early {}
        foreach pin [tree_flops $inst] {
            lappend late [get_property [get_pins $pin] arrival_max_rise]
            lappend early [get_property [get_pins $pin] arrival_min_rise]
        }
        lappend top(ss) {*}$late
        lappend top(ff) {*}$early
        puts $stream [format "%-24s %9s %9.1f %9s %9.1f %6d" [$inst getName] - \
            [lindex [stats $late] 0] - [lindex [stats $early] 0] [llength $late]]
    }
    lappend all(ss) {*}$top(ss)
    lappend all(ff) {*}$top(ff)
    puts $stream ""
    foreach corner {ss ff} {
        lassign [stats $top($corner)] mean low high
        puts $stream [format "%s top fclk flops     mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
            [string toupper $corner] $mean $low $high [expr {$high - $low}]]
        lassign [stats $all($corner)] mean low high
        puts $stream [format "%s all fclk flops     mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
            [string toupper $corner] $mean $low $high [expr {$high - $low}]]
    }
    set pclk_pins {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [clock_of $inst] eq "pclk"} {
            lappend pclk_pins "[$inst getName]/CLK"
        }
    }
    lassign [stats [lmap pin $pclk_pins {get_property [get_pins $pin] arrival_max_rise}]] mean low high
    puts $stream [format "SS top pclk flops     mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
        $mean $low $high [expr {$high - $low}]]
}

# The clock port that drives a flop, through the buffers of its tree
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# =============================================================================
# Reports
# =============================================================================

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match TAPCELL* $name]} {
        return tap
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        return fill
    }
    return cell
}

proc report_top {stage reports} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set counts [dict create cell 0 tap 0 fill 0 macro 0 flops 0 clock_buffers 0 hold_buffers 0 slvt 0]
    set areas [dict create cell 0.0 tap 0.0 fill 0.0 macro 0.0 hold_buffers 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set kind [cell_kind $inst]
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
        if {$kind ne "cell"} continue
        set name [$master getName]
        if {[string match SDF* $name]} { dict incr counts flops }
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[regexp {^(clock_|clkbuf_|delaybuf_)} [$inst getName]]} {
            dict incr counts clock_buffers
        }
        if {[regexp {(^|/)(hold[0-9]+|(mend|fix|stop|scan)_hold_[0-9]+)$} [$inst getName]]} {
            dict incr counts hold_buffers
            dict set areas hold_buffers [expr {[dict get $areas hold_buffers] + $area}]
        }
    }
    set cells [dict get $counts cell]
    set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
    set free [expr {$core_area - [dict get $areas macro]}]

    set stream [open $reports/${stage}_summary.txt w]
    foreach line [list \
        [format "%-30s %12d" "standard cells" $cells] \
        [format "%-30s %12d" "  scan flops" [dict get $counts flops]] \
        [format "%-30s %12d" "  clock buffers" [dict get $counts clock_buffers]] \
        [format "%-30s %12d" "  hold buffers" [dict get $counts hold_buffers]] \
        [format "%-30s %12d  (%.1f %%)" "  SLVT" [dict get $counts slvt] \
            [expr {100.0 * [dict get $counts slvt] / $cells}]] \
        [format "%-30s %12d" "taps" [dict get $counts tap]] \
        [format "%-30s %12d" "fill cells" [dict get $counts fill]] \
        [format "%-30s %12.1f um2" "cell area" [dict get $areas cell]] \
        [format "%-30s %12.1f um2  (%.1f %%)" "hold buffer area" [dict get $areas hold_buffers] \
            [expr {100.0 * [dict get $areas hold_buffers] / [dict get $areas cell]}]] \
        [format "%-30s %12.1f um2" "core area" $core_area] \
        [format "%-30s %12.1f %%" "utilization, all over core" [expr {100.0 * $used / $core_area}]] \
        [format "%-30s %12.1f %%" "top cells and taps over free" \
            [expr {100.0 * ([dict get $areas cell] + [dict get $areas tap]) / $free}]] \
        [format "%-30s %12.1f ps" "setup WNS, SS" [worst_slack -corner ss -max]] \
        [format "%-30s %12.1f ps" "setup TNS, SS" [total_negative_slack -corner ss -max]] \
        [format "%-30s %12.1f ps" "hold WNS, FF" [worst_slack -corner ff -min]] \
        [format "%-30s %12.1f ps" "hold TNS, FF" [total_negative_slack -corner ff -min]]] {
        puts $stream $line
        puts $line
    }
    close $stream

    report_checks -corner ss -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded \
        > $reports/${stage}_setup.txt
    report_checks -corner ff -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded \
        > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${stage}_drv.txt
}
