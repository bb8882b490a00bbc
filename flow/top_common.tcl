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

# The clock tree path arcs of a stop view, earliest and latest rising
# arrival at its registers, in ps. Their middle is taken as the stop's own
# insertion.
proc view_clock_tree {lib_file} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set start [string first {pin("fclk")} $text]
    if {$start < 0} {
        error "view_clock_tree: no fclk pin in $lib_file"
    }
    set text [string range $text $start end]
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "view_clock_tree: no $kind arc on fclk in $lib_file"
        }
        lappend times $value
    }
    return $times
}

proc view_insertion {lib_file} {
    lassign [view_clock_tree $lib_file] early late
    return [expr {($early + $late) / 2.0}]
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
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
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
