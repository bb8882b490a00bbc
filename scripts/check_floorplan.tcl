# =============================================================================
# check_floorplan.tcl : placed stop against floorplan and scan targets
# =============================================================================

# Run as: openroad -exit -no_init scripts/check_floorplan.tcl with CHECK_DB
# naming the placed ring_stop database. Prints one line per item and ends with
# "floorplan check: N passed, N failed". Exits 1 on any failure, including an
# item that could not be measured.

set db_file $::env(CHECK_DB)
source [file join [file dirname [info script]] .. flow common.tcl]

set passed 0
set failed 0

proc item {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set utilization_target   52.0
set utilization_window   2.0
set aspect_range         {1.35 1.65}
set macro_count          4
set macro_orients        {MY R0 MY R0}
set halo_um              1.0
set scan_chains          4
set chain_spread         0.05
set stop_top_layer       M6

read_lef $tech_lef
foreach vt $logic_vts {
    read_lef [kit_lef $vt]
}
read_lef $sram_lef
read_db $db_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set die [$block getDieArea]

# -----------------------------------------------------------------------------
# Utilization and outline
# -----------------------------------------------------------------------------

set std_area 0.0
set macro_area 0.0
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set std_area [expr {$std_area + $area}]
    if {[string match SDF* $name]} {
        lappend flops $inst
    } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        lappend plain_flops $inst
    }
}

set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($std_area + $macro_area) / $core_area}]
item utilization [expr {abs($utilization - $utilization_target) <= $utilization_window}] \
    [format "%.1f%% (target %.0f%% within %.0f points)" $utilization $utilization_target $utilization_window]

set aspect [expr {double([$core dx]) / [$core dy]}]
item aspect [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "%.2f along the ring (%.1f x %.1f um)" $aspect [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

item macro_count [expr {[llength $macros] == $macro_count}] "[llength $macros] SRAMs"

set by_x {}
foreach inst $macros {
    lappend by_x [list [[$inst getBBox] xMin] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set index 0
foreach entry $by_x expected $macro_orients {
    if {$entry eq ""} {
        break
    }
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set name [$inst getName]
    set on_edge [expr {abs([$box yMin] - $core_y0) <= $dbu}]
    set status [$inst getPlacementStatus]
    item "macro_$index" [expr {$orient eq $expected && $on_edge && $status in {FIRM FIXED LOCKED}}] \
        "$name $orient $status at y [expr {[$box yMin] / double($dbu)}] (want $expected on the south core edge, not movable)"
    if {![regexp "bank\[^0-9\]*$index" $name]} {
        item "macro_${index}_order" 0 "$name is not bank $index west to east"
    }
    incr index
}

# Pin edges face each other across the two logic channels
if {[llength $by_x] == 4} {
    set pair_ok 1
    foreach {left right} {0 1 2 3} {
        set a [[lindex [lindex $by_x $left] 1] getBBox]
        set b [[lindex [lindex $by_x $right] 1] getBBox]
        if {[$b xMin] - [$a xMax] < 10 * $dbu} {
            set pair_ok 0
        }
    }
    item macro_channels $pair_ok "banks 0 and 1, 2 and 3 face a logic channel of 10 um or more"
}

# Keep-out around every macro
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($halo_um * $dbu)}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} {
            continue
        }
        set o [$other getBBox]
        if {[$o xMax] > $x0 && [$o xMin] < $x1 && [$o yMax] > $y0 && [$o yMin] < $y1} {
            incr intruders
        }
    }
}
item keep_out [expr {$intruders == 0}] "$intruders cells within $halo_um um of an SRAM"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

proc expected_side {name} {
    if {[string match cw_in_* $name] || [string match ccw_out_* $name]} {
        return west
    }
    if {[string match cw_out_* $name] || [string match ccw_in_* $name]} {
        return east
    }
    if {[string match slice_* $name] || [string match client_* $name]} {
        return north
    }
    return south
}

set wrong_side {}
set unplaced {}
set high_pins {}
set top_level [[$tech findLayer $stop_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend unplaced $name
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins $name
    }
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west  [expr {$cx - [$die xMin]}] \
        east  [expr {[$die xMax] - $cx}] \
        south [expr {$cy - [$die yMin]}] \
        north [expr {[$die yMax] - $cy}]]
    set side ""
    set best ""
    foreach {edge distance} $distances {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set side $edge
        }
    }
    if {$side ne [expected_side $name]} {
        lappend wrong_side "$name ($side)"
    }
}
item pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
item pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their side [lrange $wrong_side 0 4]"
item pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $stop_top_layer"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

item route_layer_setting [expr {$max_route_layer eq $stop_top_layer}] \
    "flow routes signals up to $max_route_layer (want $stop_top_layer)"

set high_supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                incr high_supply
            }
        }
    }
}
item supply_layers [expr {$high_supply == 0}] "$high_supply supply shapes above $stop_top_layer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

item scan_flops [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain_flops] flops without scan"

# Repair may put buffers between a flop and the next scan input, so the
# search follows buffers and nothing else.
proc next_on_chain {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list [$iterm getInst] $net]
        }
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set found [next_on_chain [$out getNet] [expr {$depth - 1}]]
                if {$found ne {}} {
                    return $found
                }
            }
        }
    }
    return {}
}

# Nets reached from a net through buffers alone
proc buffered_nets {net depth} {
    set nets [list $net]
    if {$depth == 0} {
        return $nets
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend nets {*}[buffered_nets [$out getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $nets
}

proc chain_from {start_net limit} {
    set length 0
    set net $start_net
    set seen {}
    while {$length <= $limit} {
        set found [next_on_chain $net 4]
        if {$found eq {}} {
            return [list $length $net]
        }
        set next [lindex $found 0]
        if {[dict exists $seen [$next getName]]} {
            return [list -1 $net]
        }
        dict set seen [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list -1 $net]
        }
    }
    return [list -1 $net]
}

set lengths {}
set chain_ok 1
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        item "chain_$chain" 0 "scan_in\[$chain\] or scan_out\[$chain\] missing"
        set chain_ok 0
        continue
    }
    lassign [chain_from [$scan_in getNet] [llength $flops]] length last_net
    set reaches [expr {$length > 0 && [lsearch -exact [buffered_nets $last_net 4] [$scan_out getNet]] >= 0}]
    item "chain_$chain" [expr {$length > 0 && $reaches}] "$length flops, reaches scan_out\[$chain\]: $reaches"
    lappend lengths $length
}

if {[llength $lengths] == $scan_chains} {
    set total [expr [join $lengths +]]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    item chains_cover [expr {$total == [llength $flops]}] "$total of [llength $flops] scan flops on the chains"
    item chains_balanced [expr {$longest - $shortest <= $chain_spread * $longest}] \
        "chain lengths $lengths"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
