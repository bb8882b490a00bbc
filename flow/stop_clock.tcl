# =============================================================================
# stop_clock.tcl : clock gate and SRAM taps of the stop's tree
# =============================================================================

# The tree builder balances the gated branches by its own delay model, which
# left them up to 30 ps off the ungated flops. Each clock gate whose flops sit
# more than 5 ps off the ungated mean is moved to another net of the tree,
# directly or through a buffer of its own. Each SRAM always gets a buffer
# beside its clock pin, fed where the plan's 30 ps ahead of the flops
# comes nearest. Arrivals are read late at SS.
proc late_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq ""} {
        error "no clock arrival at $pin_name"
    }
    return $arrival
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Flops below a net, through buffers and, when asked, through clock gates
proc tree_flops {net through_gates} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops "[$inst getName]/CLK"
        } elseif {[string match BUF* $master] || ($through_gates && [string match ICG* $master])} {
            lappend flops {*}[tree_flops [[output_iterm $inst] getNet] $through_gates]
        }
    }
    return $flops
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Pins of the ungated tree above the leaves, with their arrival and place
proc tap_pins {block clock_net} {
    set nets [list $clock_net]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(clkbuf|delaybuf)_.*_fclk(_regs)?$} $name] && ![string match clkbuf_leaf* $name]} {
            lappend nets [[output_iterm $inst] getNet]
        }
    }
    set taps {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^clock_(feed|relay)} [$inst getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            set time [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
            lappend taps [list $net $x $y $time]
        }
    }
    return $taps
}

# A gate's feed buffer stands beside its tap, so the tree net gains one input
# pin and the buffer drives the run to the gate. An SRAM's stands beside its
# clock pin, since the pin's 25 fF needs a short run, and its tap is sought
# within 30 um.
proc feed {block clock_input tap buffered} {
    lassign $tap net x y
    set current [$clock_input getNet]
    set buffer NULL
    if {$current ne "NULL" && [string match clock_feed_* [$current getName]]} {
        set buffer [[driver_iterm $current] getInst]
    }
    if {$buffered} {
        if {$buffer eq "NULL"} {
            set index [incr ::clock_feeds]
            set master [expr {[[[$clock_input getInst] getMaster] isBlock] ? $::sram_feed_master : $::feed_master}]
            set buffer [odb::dbInst_create $block $master clock_feed_buf_$index]
            set feed_net [odb::dbNet_create $block clock_feed_$index]
            $feed_net setSigType CLOCK
            if {$current ne "NULL"} {
                $clock_input disconnect
            }
            $clock_input connect $feed_net
            [$buffer findITerm Y] connect $feed_net
        }
        set inst [$clock_input getInst]
        if {[[$inst getMaster] isBlock]} {
            relay $block $buffer $net $x $y
            lassign [sram_feed_location $block $inst $clock_input] x y
        } else {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    } else {
        $clock_input disconnect
        if {$buffer ne "NULL"} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $current
        }
        $clock_input connect $net
    }
}

# An SRAM's buffer is driven by a relay buffer of its own that stands at the
# tap, so the run between them has a strong driver and no other load.
proc relay {block buffer net x y} {
    set input [$buffer findITerm A]
    set run [$input getNet]
    if {$run eq "NULL" || ![string match clock_relay_* [$run getName]]} {
        set index [incr ::clock_feeds]
        set relay [odb::dbInst_create $block $::sram_feed_master clock_relay_buf_$index]
        set run [odb::dbNet_create $block clock_relay_$index]
        $run setSigType CLOCK
        $input disconnect
        $input connect $run
        [$relay findITerm Y] connect $run
    } else {
        set relay [[driver_iterm $run] getInst]
    }
    [$relay findITerm A] disconnect
    [$relay findITerm A] connect $net
    $relay setLocation $x $y
    $relay setPlacementStatus PLACED
}

proc sram_feed_location {block inst iterm} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [pin_center $iterm] x y
    set box [$inst getBBox]
    set offset [expr {round(3.0 * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $offset - [$::sram_feed_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    return [list $x $y]
}

# A run from a gate's feed buffer is taken at 0.1 ps a micron, and every
# micron of it costs 0.05 ps in the choice. A gate may also join a tap
# directly when it lies within 15 um.
proc best_tap {taps wanted feed_delay location is_sram} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $location mover_x mover_y
    set best {}
    foreach tap $taps {
        lassign $tap net x y arrival
        set distance [expr {(abs($x - $mover_x) + abs($y - $mover_y)) / double($dbu)}]
        foreach buffered {0 1} {
            if {!$buffered && ($is_sram || $distance > 15.0)} {
                continue
            }
            set run [expr {$buffered ? ($is_sram ? 0.03 : 0.1) * $distance : 0.0}]
            set time [expr {$arrival + ($buffered ? $feed_delay : 0.0) + $run}]
            set score [expr {abs($time - $wanted) + 0.05 * $distance}]
            if {$best eq {} || $score < [lindex $best 0]} {
                set best [list $score $tap $buffered $time]
            }
        }
    }
    return [lrange $best 1 end]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set feed_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_advance [expr {30.0 * 1.05}]
set tolerance 5.0
set feed_delays {}

# New feed and relay buffers are numbered after those already in the block.
set clock_feeds 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(feed|relay)_buf_([0-9]+)$} [$inst getName] -> kind index]} {
        set clock_feeds [expr {max($clock_feeds, $index)}]
    }
}

# Each pass measures every gate and SRAM and moves those still off. The
# passes stop once none is moved, and the last one only measures. The
# prepare and refresh scripts run around each pass's moves, so the same
# passes serve placement estimates and global-route parasitics.
proc balance_clock {clock_net gates srams first_pass last_pass prepare refresh} {
    global feed_delays sram_advance tolerance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ungated [tree_flops $clock_net 0]

    # First guesses of a feed buffer's own delay, replaced by measured ones
    foreach mover [concat $gates $srams] {
        if {![dict exists $feed_delays [$mover getName]]} {
            dict set feed_delays [$mover getName] [expr {[[$mover getMaster] isBlock] ? 45.0 : 20.0}]
        }
    }

    for {set pass $first_pass} {$pass <= $last_pass} {incr pass} {
        set ungated_mean [mean_arrival $ungated]
        set taps [tap_pins $block $clock_net]
        puts [format "pass %d: %d ungated flops, mean %.1f ps" $pass [llength $ungated] $ungated_mean]

        # Every offset and wanted arrival is read before any move, because a move
        # leaves its nets without parasitics until the next estimate.
        set readings {}
        foreach mover [concat $gates $srams] {
            set name [$mover getName]
            if {[[$mover getMaster] isBlock]} {
                set offset [expr {$pass ? [late_arrival $name/clk] - ($ungated_mean - $sram_advance) : 1e3}]
                set wanted [expr {$ungated_mean - $sram_advance}]
            } else {
                set offset [expr {[mean_arrival [tree_flops [[output_iterm $mover] getNet] 1]] - $ungated_mean}]
                set wanted [expr {[late_arrival $name/CLK] - $offset}]
            }
            lappend readings [list $mover $offset $wanted]
        }

        if {$pass < $last_pass} {
            uplevel #0 $prepare
        }
        set moved {}
        set changes 0
        foreach reading $readings {
            lassign $reading mover offset wanted
            set name [$mover getName]
            set is_sram [[$mover getMaster] isBlock]
            set input [$mover findITerm [expr {$is_sram ? "clk" : "CLK"}]]
            if {abs($offset) <= $tolerance || $pass == $last_pass} {
                puts [format "  %-44s %+6.1f ps, kept" $name $offset]
                continue
            }
            lassign [best_tap $taps $wanted [dict get $feed_delays $name] [pin_center $input] $is_sram] \
                tap buffered time

            # A move must promise 5 ps or more, or the passes chase their own
            # estimates back and forth.
            if {$pass && abs($time - $wanted) > abs($offset) - $tolerance} {
                puts [format "  %-44s %+6.1f ps, kept, no better tap" $name $offset]
                continue
            }
            if {$is_sram && !$pass} {
                puts [format "  %-44s fed from %s" $name [[lindex $tap 0] getName]]
            } else {
                puts [format "  %-44s %+6.1f ps, fed from %s%s" $name $offset [[lindex $tap 0] getName] \
                    [expr {$buffered ? " through a buffer" : ""}]]
            }
            feed $block $input $tap $buffered
            incr changes
            if {$buffered} {
                lappend moved [list $name $input [[$input getNet] getName] [lindex $tap 1] [lindex $tap 2]]
            }
        }

        if {!$changes} {
            if {$pass < $last_pass} {
                uplevel #0 $refresh
            }
            break
        }
        uplevel #0 $refresh

        # A buffer's measured delay, less its run, replaces the guess. An SRAM's
        # is taken from its relay's input.
        foreach entry $moved {
            lassign $entry name input feed_name x y
            set buffer [[driver_iterm [$block findNet $feed_name]] getInst]
            set is_sram [[[$input getInst] getMaster] isBlock]
            if {$is_sram} {
                set buffer [[driver_iterm [[$buffer findITerm A] getNet]] getInst]
            }
            lassign [pin_center $input] pin_x pin_y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set run [expr {($is_sram ? 0.03 : 0.1) * $distance}]
            set delay [expr {[late_arrival "$name/[[$input getMTerm] getName]"] \
                - [late_arrival "[$buffer getName]/A"] - $run}]
            dict set feed_delays $name $delay
        }
    }
}

# -----------------------------------------------------------------------------
# Wide leaves and far sinks
# -----------------------------------------------------------------------------

# Routed, a leaf net whose sinks spread over more than about 55 um of half
# perimeter, or a flop hung on a branch net far from its driver, gave clock
# slews of 60 to 125 ps at TT (run 15: 31 sinks over 57 um on a gated leaf of
# the counter-clockwise queue, and the reset input register 100 um from its
# branch buffer). Each wide leaf is split at the median of its longer side
# into two nets, the second driven by a copy of the leaf buffer from the same
# input; each far flop gets a buffer of its own halfway along the run.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc split_clock_leaves {block max_span far_distance} {
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    set far 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    foreach net $nets {
        set driver [driver_iterm $net]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
            continue
        }
        set driver_inst [$driver getInst]
        set sinks [clock_sinks $net]
        set buffered 0
        foreach iterm $sinks {
            if {[is_clock_buffer [$iterm getInst]]} {
                incr buffered
            }
        }
        lassign [inst_center $driver_inst] dx dy
        if {$buffered > 0} {
            # Branch net: flops far from the driver get a buffer halfway
            foreach iterm $sinks {
                set inst [$iterm getInst]
                if {![string match SDF* [[$inst getMaster] getName]]} {
                    continue
                }
                lassign [inst_center $inst] x y
                if {abs($x - $dx) + abs($y - $dy) <= $far_distance * $dbu} {
                    continue
                }
                incr far
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] clkbuf_far_$far]
                set far_net [odb::dbNet_create $block clknet_far_$far]
                $far_net setSigType CLOCK
                $iterm disconnect
                $iterm connect $far_net
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $far_net
                $buffer setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
                $buffer setPlacementStatus PLACED
                puts [format "far sink %s: %.1f um from %s, buffer halfway" [$inst getName] \
                    [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}] [$driver_inst getName]]
            }
            continue
        }
        if {[llength $sinks] < 4} {
            continue
        }
        set xs {}
        set ys {}
        set points {}
        foreach iterm $sinks {
            lassign [inst_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
            lappend points [list $x $y $iterm]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {$width + $height <= $max_span * $dbu} {
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set half [expr {[llength $points] / 2}]
        set first [lrange $points 0 [expr {$half - 1}]]
        set second [lrange $points $half end]
        incr split
        set input_net [[$driver_inst findITerm A] getNet]
        set copy [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_split_$split]
        set copy_net [odb::dbNet_create $block clknet_split_$split]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach point $second {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $copy_net
        }
        foreach group [list $first $second] inst [list $driver_inst $copy] {
            set sx 0
            set sy 0
            foreach point $group {
                incr sx [lindex $point 0]
                incr sy [lindex $point 1]
            }
            $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
            $inst setPlacementStatus PLACED
        }
        puts [format "wide leaf %s: %d sinks over %.1f um, split in two" [$net getName] \
            [llength $points] [expr {($width + $height) / double($dbu)}]]
    }
    puts "clock sinks: $split wide leaves split, $far far flops buffered"
}

# -----------------------------------------------------------------------------
# Clock cells beside the supply straps
# -----------------------------------------------------------------------------

# The clock buffers and gates draw the largest currents of the workload: run
# 36 signed off its worst static drop (0.558%) at a BUFx16f of the register
# tree drawing 34.5 uW, 2.0 um from the nearest M5 strap pair, where the
# current runs along the 18 nm M1 and M2 rails. Each clock buffer and clock
# gate more than max_offset from the middle of an M5 strap pair that feeds
# its own row segment is moved there along the row before legalization. The
# SRAM halos cut rows short, and a strap pair past the segment's end feeds
# none of its rails. A cell moves by at most a strap pitch (5.4 um), which
# the tree's estimate barely notices.
# Each pair is {center left right}, the outer edges of its two straps.
proc strap_pairs {block layer_name} {
    set vdd {}
    set vss {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "clock_cells_to_straps: no net $name"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                # Straps run upright: taller than wide.
                if {[$box getDY] > 10 * [$box getDX]} {
                    lappend [string tolower $name] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set vdd [lsort -integer -index 0 -unique $vdd]
    set vss [lsort -integer -index 0 -unique $vss]
    if {![llength $vdd] || ![llength $vss]} {
        error "clock_cells_to_straps: no upright $layer_name straps on VDD and VSS"
    }
    set pairs {}
    foreach strap $vdd {
        lassign $strap x x0 x1
        set nearest [lindex $vss 0]
        foreach other $vss {
            if {abs([lindex $other 0] - $x) < abs([lindex $nearest 0] - $x)} {
                set nearest $other
            }
        }
        lassign $nearest y y0 y1
        lappend pairs [list [expr {($x + $y) / 2}] [expr {min($x0, $y0)}] [expr {max($x1, $y1)}]]
    }
    return $pairs
}

# The row segment under a cell, {xMin xMax}
proc row_segment {block inst} {
    lassign [inst_center $inst] x y
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y > [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x <= [$box xMax]} {
            return [list [$box xMin] [$box xMax]]
        }
    }
    error "clock_cells_to_straps: [$inst getName] lies on no row"
}

# Places for the cell's center at the pairs whose two straps lie inside the
# segment: the pair's middle, or the nearest place where the cell stays in
# the segment
proc segment_centers {pairs segment width} {
    lassign $segment x0 x1
    set centers {}
    foreach pair $pairs {
        lassign $pair center left right
        if {$left >= $x0 && $right <= $x1} {
            lappend centers [expr {min(max($center, $x0 + $width / 2), $x1 - $width / 2)}]
        }
    }
    return $centers
}

proc nearest_offset {centers x} {
    set best ""
    foreach center $centers {
        if {$best eq "" || abs($center - $x) < abs($best)} {
            set best [expr {$center - $x}]
        }
    }
    return $best
}

proc clock_cell_offsets {block pairs} {
    set offsets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} {
            continue
        }
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set centers [segment_centers $pairs [row_segment $block $inst] [[$inst getBBox] getDX]]
        if {![llength $centers]} {
            error "clock_cells_to_straps: no strap pair inside the row segment of [$inst getName]"
        }
        lappend offsets [list $inst [nearest_offset $centers [lindex [inst_center $inst] 0]]]
    }
    return $offsets
}

proc offset_summary {block offsets label} {
    set dbu [$block getDbUnitsPerMicron]
    set values [lsort -real [lmap entry $offsets {expr {abs([lindex $entry 1]) / double($dbu)}}]]
    if {![llength $values]} {
        error "clock_cells_to_straps: no clock cells found"
    }
    puts [format "clock cells to strap pairs, %s: %d cells, mean %.2f um, largest %.2f um" $label \
        [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
    return [lindex $values end]
}

proc clock_cells_to_straps {block max_offset legalize_body} {
    set dbu [$block getDbUnitsPerMicron]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set pairs [strap_pairs $block M5]
    set offsets [clock_cell_offsets $block $pairs]
    offset_summary $block $offsets before
    set moved 0
    foreach entry $offsets {
        lassign $entry inst offset
        if {abs($offset) <= $max_offset * $dbu} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x + $site * round(double($offset) / $site)}]
        $inst setLocation $x $y
        incr moved
    }
    puts "clock cells to strap pairs: $moved moved"
    uplevel 1 $legalize_body
    # The stage fails where legalization left a clock cell more than half a
    # strap pitch from a pair of its own segment, which the sign-off's drop
    # would show only after routing.
    set largest [offset_summary $block [clock_cell_offsets $block $pairs] after]
    if {$largest > 2.7} {
        error [format "clock_cells_to_straps: a clock cell lies %.2f um from the strap pairs of its row segment" $largest]
    }
}
