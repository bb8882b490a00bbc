# =============================================================================
# stop_repair.tcl : corners, unit regions, repair and reports of the stop
# =============================================================================

# Sourced after common.tcl by the back-end scripts of the stop.

set backend_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFHQN* SDFL* ICG*}
set slvt_cells *_ASAP7_75t_SL
set hold_cells HB*xp67_ASAP7_75t_L
set slvt_share_limit 0.28

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# SLVT cells may replace LVT ones on binding paths, so every stage reads both.
proc load_corners {corners} {
    global corner_code
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [corner_libs $corner] [kit_libs $corner_code($corner) SLVT]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_constraints {sdc {early 0}} {
    global platform_dir
    set ::clock_tree_built 1
    source $sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layers {M5 M6}
    if {$early} {
        early_input_margin
    }
}

# The inputs that the top drives from its own ports and flops arrive early
# at FF against the stop's flops, since the top's tree is mostly cells and
# the stop's partly wire, and a delay cell that the top puts in front of such
# a pin costs twice its FF delay at SS on the pin's long paths too. The
# repair of the tree and global-route stages (load_constraints with early
# 1) therefore meets hold at these inputs for an arrival 30 ps ahead of the
# budgets' reference, so that the delay cells sit on the short paths inside
# the stop, which the long paths do not pass. The repair rounds on the
# routed block judge the constraints as written, as sign-off does, since
# delay cells that they add land on the inputs' fanout nets.
set early_input_ps 30
proc early_input_margin {} {
    global early_input_ps
    set ports [get_ports {slice_valid slice_dest[*] slice_tag[*] slice_beat slice_data[*] client_ready
                          rst_n age[*] cfg_*}]
    set_input_delay {*}[at_mean_arrival fclk] -min [expr {-$early_input_ps}] $ports
}

# -----------------------------------------------------------------------------
# Unit regions
# -----------------------------------------------------------------------------

# The slot regions are fences for the legalizer, which would push new clock,
# repair and hold buffers out of them. Each new cell joins the region it lies in.
proc join_regions {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [lindex [$region getGroups] 0]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region $regions {
            lassign $region x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "join_regions: $joined cells joined a unit region"
}

# The unit regions hold the slots and the bank stages during placement. The
# legalizer places a region's cells by a method of its own, which moved 853
# of the counter-clockwise slot's cells by more than 5 um, up to 29 um, to
# make room for the 25 clock buffers that the tree put into that region
# (run 55's placement), although its rows were 20 to 60% full; each repair
# round then lost its slack there (run 55: +0.4 ps before the second round's
# legalization, -54.8 ps after it). From the tree on the regions are
# removed, and the legalizer moves new and resized cells by its diamond
# search alone.
proc drop_regions {} {
    set block [ord::get_db_block]
    set dropped 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
        incr dropped
    }
    puts "drop_regions: $dropped unit regions removed"
}

# Each legalization reports the cells that it moved more than 5 um and the
# ten that it moved furthest, with their unit region, so that a repair round
# that loses its slack in legalization shows where.
proc legalize {} {
    join_regions
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array set before {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} { continue }
        set before([$inst getName]) [$inst getLocation]
    }
    detailed_placement -max_displacement {30 60}
    set moves {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists before($name)]} { continue }
        lassign $before($name) x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {hypot($x1 - $x0, $y1 - $y0) / double($dbu)}]
        if {$distance > 5.0} {
            set group [$inst getGroup]
            set region [expr {$group eq "NULL" ? "-" : [$group getName]}]
            lappend moves [list $distance $name [[$inst getMaster] getName] $region \
                [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
    }
    puts [format "legalize: %d cells moved more than 5 um" [llength $moves]]
    foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
        puts [format "legalize:   %6.1f um  %-50s %-24s %-18s (%.1f %.1f) to (%.1f %.1f)" {*}$move]
    }
    check_placement -verbose
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Setup and hold in one pass with both corners loaded: setup is read at SS and
# hold at FF, so hold cells at the stage A and SRAM inputs are sized with FF
# delays. SLVT is allowed only for the endpoints that LVT leaves failing.
# The kit's delay cells (HB1 to HB4, barred with the other xp cells) serve
# hold alone: HB4xp67 gives 29 ps at FF for 1.4 times the area of BUFx2,
# which gives 11 ps.
proc repair_hold {margin} {
    global hold_cells
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent 20
    set_dont_use $hold_cells
}

# The resizer leaves a few hold endpoints in every round (RSZ-0064): run 36
# signed off -17.8 ps at FF on the scan link u_ccw_slot/out_flit[192] to
# out_flit[188], which had -15.4 ps after the route stage's repair and
# hundreds of ps of setup slack. Each such endpoint pin gets a delay cell of
# its own in front of it, the smallest whose FF delay covers the miss and the
# margin, where the pin's setup slack at SS keeps the cell's SS delay and the
# margin. The delays are the kit's tables at a few fF; a delay cell is about
# twice as slow at SS as at FF. Ports are left to the top. Returns the number
# of cells inserted.
set mend_hold_cells {BUFx2_ASAP7_75t_L   12.0 22.0
                     HB1xp67_ASAP7_75t_L 16.0 33.0
                     HB2xp67_ASAP7_75t_L 23.0 45.0
                     HB3xp67_ASAP7_75t_L 30.0 60.0
                     HB4xp67_ASAP7_75t_L 38.0 93.0}

proc mend_hold {margin {prefix mend_hold}} {
    global mend_hold_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            continue
        }
        lappend pins $pin
    }
    set inserted 0
    set short 0
    foreach pin $pins {
        # Slacks read in the constraints' unit, ps.
        set hold [get_property $pin slack_min]
        if {$hold >= $margin} {
            continue
        }
        set setup [get_property $pin slack_max]
        set need [expr {$margin - $hold}]
        set chosen ""
        foreach {cell delay slow} $mend_hold_cells {
            if {$delay >= $need} {
                set chosen $cell
                break
            }
        }
        if {$chosen eq ""} {
            lassign [lrange $mend_hold_cells end-2 end] chosen delay slow
        }
        if {$setup < $slow + $margin} {
            incr short
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        incr inserted
        insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${prefix}_$inserted -net_name ${prefix}_net_$inserted
    }
    puts "mend_hold: $inserted delay cells inserted, $short endpoints left for lack of setup slack"
    return $inserted
}

proc repair_stop {setup_margin hold_margin {setup_options {}}} {
    global slvt_cells

    set_dont_use $slvt_cells
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp {*}$setup_options
    repair_hold $hold_margin

    if {[worst_slack -max] < 0.0} {
        unset_dont_use $slvt_cells
        repair_timing -setup -setup_margin 0 -repair_tns 100 {*}$setup_options
        set_dont_use $slvt_cells
        repair_hold $hold_margin
    }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc report_stop {stage reports} {
    global tap_cell
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set counts [dict create cells 0 flops 0 clock_buffers 0 hold_buffers 0 slvt 0 taps 0 fill 0]
    set areas [dict create cells 0.0 hold_buffers 0.0 taps 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict set areas macros [expr {[dict get $areas macros] + $area}]
        } elseif {$name eq $tap_cell} {
            dict incr counts taps
            dict set areas taps [expr {[dict get $areas taps] + $area}]
        } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts fill
        } else {
            dict incr counts cells
            dict set areas cells [expr {[dict get $areas cells] + $area}]
            if {[string match SDF* $name]} { dict incr counts flops }
            if {[string match *_SL $name]} { dict incr counts slvt }
            if {[regexp {^(clkbuf|delaybuf|clock_feed|clock_relay)_} [$inst getName]]} {
                dict incr counts clock_buffers
            }
            if {[regexp {(^|/)(hold[0-9]+|(mend|fix|stop|scan)_hold_[0-9]+)$} [$inst getName]]} {
                dict incr counts hold_buffers
                dict set areas hold_buffers [expr {[dict get $areas hold_buffers] + $area}]
            }
        }
    }
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    set cells [dict get $counts cells]

    set stream [open $reports/${stage}_summary.txt w]
    foreach line [list \
        [format "%-28s %12d" "standard cells" $cells] \
        [format "%-28s %12d" "  scan flops" [dict get $counts flops]] \
        [format "%-28s %12d" "  clock buffers" [dict get $counts clock_buffers]] \
        [format "%-28s %12d" "  hold buffers" [dict get $counts hold_buffers]] \
        [format "%-28s %12d  (%.1f %%)" "  SLVT" [dict get $counts slvt] \
            [expr {100.0 * [dict get $counts slvt] / $cells}]] \
        [format "%-28s %12d" "taps" [dict get $counts taps]] \
        [format "%-28s %12d" "fill cells" [dict get $counts fill]] \
        [format "%-28s %12.1f um2" "cell area" [dict get $areas cells]] \
        [format "%-28s %12.1f um2  (%.1f %%)" "hold buffer area" [dict get $areas hold_buffers] \
            [expr {100.0 * [dict get $areas hold_buffers] / [dict get $areas cells]}]] \
        [format "%-28s %12.1f um2" "core area" $core_area] \
        [format "%-28s %12.1f %%" "utilization" [expr {100.0 * $used / $core_area}]] \
        [format "%-28s %12.1f ps" "setup WNS" [worst_slack -max]] \
        [format "%-28s %12.1f ps" "setup TNS" [total_negative_slack -max]] \
        [format "%-28s %12.1f ps" "hold WNS" [worst_slack -min]] \
        [format "%-28s %12.1f ps" "hold TNS" [total_negative_slack -min]]] {
        puts $stream $line
        puts $line
    }
    close $stream

    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded \
        > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded \
        > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${stage}_drv.txt
}
