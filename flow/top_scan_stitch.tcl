# =============================================================================
# top_scan_stitch.tcl : top chains by place, retiming flops at stops
# =============================================================================

# Sourced by top_place.tcl after global placement. Chain 32 holds every fclk
# flop of the top and chain 33 every pclk flop. The RTL ties scan_out[33:32]
# low and leaves scan_in[33:32] open, so each of those ports gets a buffer
# of its own under its pin.

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster [lindex $buffer_cell 0]]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Retiming flops
# =============================================================================

# The flops at a stop stand in the spine row next to the pin that they
# serve, 1.5 um from the stop's edge. Those of the ports stand in two rows
# at the foot of the channel, inputs above the spine's middle and outputs
# below, 2 um apart. The detailed placement legalizes them there.
set edge_gap  [ord::microns_to_dbu 1.5]
set port_step [ord::microns_to_dbu 2.0]
set channel_x [expr {([[[$block findInst u_stop_1] getBBox] xMax] + [[[$block findInst u_stop_2] getBBox] xMin]) / 2}]
set spine_y   [expr {([[[$block findInst u_stop_6] getBBox] yMax] + [[[$block findInst u_stop_1] getBBox] yMin]) / 2}]
for {set k 0} {$k < 8} {incr k} {
    set stop [$block findInst u_stop_$k]
    set stop_box [$stop getBBox]
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 * $k + $bit}]
        foreach end {in out} {
            set flop [$block findInst scan_${end}_stop_$chain]
            set height [[$flop getMaster] getHeight]
            set pin_box [[$stop findITerm "scan_${end}\[$bit\]"] getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            if {$k < 4} {
                set y [expr {[$stop_box yMin] - $edge_gap - $height}]
            } else {
                set y [expr {[$stop_box yMax] + $edge_gap}]
            }
            $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
            $flop setPlacementStatus PLACED

            set flop [$block findInst scan_${end}_port_$chain]
            set x [expr {$channel_x + round(($chain - 15.5) * $port_step)}]
            set y [expr {$end eq "in" ? $spine_y + $port_step : $spine_y - $port_step - $height}]
            $flop setLocation $x $y
            $flop setPlacementStatus PLACED
        }
    }
}

# =============================================================================
# Flops by clock and part of the floorplan
# =============================================================================

set west_edge [[[$block findInst u_stop_0] getBBox] xMin]
set east_edge [[[$block findInst u_stop_3] getBBox] xMax]
foreach part {spine_west spine_east west_north west_south east_north east_south pclk} {
    set parts($part) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [regexp {^scan_(in|out)_(port|stop)_\d+$} [$inst getName]]} {
        continue
    }
    lassign [centre_of $inst] x y
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$clock eq "pclk"} {
        set part pclk
    } elseif {$x < $west_edge} {
        set part [expr {$y > $spine_y ? "west_north" : "west_south"}]
    } elseif {$x > $east_edge} {
        set part [expr {$y > $spine_y ? "east_north" : "east_south"}]
    } else {
        set part [expr {$x < $channel_x ? "spine_west" : "spine_east"}]
    }
    lappend parts($part) [list $x $y $inst]
}

# =============================================================================
# Order
# =============================================================================

# Bands are walked row by row, each row in turn from the other end. The
# spine is walked in strips 5 um wide, up one strip and down the next.
set row_height [$buffer_master getHeight]
proc by_rows {flops upward} {
    global row_height
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set row [expr {$y / $row_height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered {lindex $item 2}]
}

set strip [ord::microns_to_dbu 5.0]
proc by_strips {flops westward} {
    global strip
    set keyed {}
    foreach flop $flops {
        lassign $flop x y inst
        set column [expr {$x / $strip}]
        set up [expr {$y * ($column % 2 ? -1 : 1)}]
        lappend keyed [list [expr {$westward ? -$column : $column}] $up $inst]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered {lindex $item 2}]
}

# Chain 32 leaves the channel westward along the spine, takes the west
# column from north to south, runs along the south edge to the east column,
# takes it from south to north and returns westward along the spine.
set order(32) [concat \
    [by_strips $parts(spine_west) 1] \
    [by_rows $parts(west_north) 1] \
    [by_rows $parts(west_south) 0] \
    [by_rows $parts(east_south) 1] \
    [by_rows $parts(east_north) 1] \
    [by_strips $parts(spine_east) 1]]
set order(33) [by_strips $parts(pclk) 0]

# =============================================================================
# Synchronizers
# =============================================================================

# The first stage of every sync_2ff shifts straight into its own second
# stage, so no stage 1 output reaches another flop or ends a chain.
proc next_flop {inst} {
    set frontier [list [[$inst findITerm QN] getNet]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                return $load
            }
            if {[regexp {^(INV|BUF)} $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    error "top_scan_stitch: no second stage after [$inst getName]"
}

set synchronizers 0
foreach chain {32 33} {
    set seconds {}
    foreach inst $order($chain) {
        if {[regexp {\.stage1\$} [$inst getName]]} {
            dict set seconds $inst [next_flop $inst]
        }
    }
    set followers [dict values $seconds]
    set ordered {}
    foreach inst $order($chain) {
        if {$inst in $followers} continue
        lappend ordered $inst
        if {[dict exists $seconds $inst]} {
            lappend ordered [dict get $seconds $inst]
            incr synchronizers
        }
    }
    set order($chain) $ordered
}

# =============================================================================
# Stitch
# =============================================================================

proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [expr {[$box yMin] - 1000}]]
}

set report {}
foreach chain {32 33} {
    # Scan input, through a buffer under the pin
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$buffer findITerm [lindex $buffer_cell 1]] connect $port_net
    [$buffer findITerm [lindex $buffer_cell 2]] connect $previous
    $buffer setLocation {*}[port_location $scan_in]
    $buffer setPlacementStatus PLACED

    foreach inst $order($chain) {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Scan output, through a buffer on the port net. The tie that drove the
    # port goes with its net.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old_net getITerms]] == 1} {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
            }
        }
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm [lindex $buffer_cell 1]] connect $previous
    [$buffer findITerm [lindex $buffer_cell 2]] connect $port_net
    $buffer setLocation {*}[port_location $scan_out]
    $buffer setPlacementStatus PLACED

    lappend report [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $order($chain)] $chain $chain]
}

foreach line $report {
    puts "top_scan_stitch: $line"
}
puts "top_scan_stitch: $synchronizers synchronizer first stages followed by their second stage"
