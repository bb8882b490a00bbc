# =============================================================================
# top_floorplan.tcl : ring_fabric outline, stops, pins and taps
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set netlist  $::env(TOP_NETLIST)
set stop_lef $::env(STOP_LEF)
set result   $::env(TOP_FLOORPLAN_DB)
set reports  $::env(TOP_REPORTS)

file mkdir $reports [file dirname $result]

# =============================================================================
# Read
# =============================================================================

read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
    read_lef [kit_lef $vt]
}
read_lef $stop_lef

read_verilog $netlist
link_design ring_fabric

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
    return [ord::microns_to_dbu $um]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# =============================================================================
# Outline
# =============================================================================

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

set stop_master [$db findMaster ring_stop]
set stop_width  [um [$stop_master getWidth]]
set stop_height [um [$stop_master getHeight]]

# Plain channels stay within 12 um. The stop pitch is snapped to the site grid.
set stop_pitch  [snap_down [expr {$stop_width + 12.0}] $site_width]
set channel     [expr {$stop_pitch - $stop_width}]

# End columns hold the turnaround registers and the 578 links that turn
# between the rows. At 25 um the links take under 40% of the vertical tracks.
set column      [snap_up 25.0 $site_width]

# The spine holds the timebase, the APB block, the pause block, the reset
# synchronizers and the clock trunk, 20 um rounded up to whole rows.
set spine_pitch [snap_up [expr {$stop_height + 20.0}] $row_height]
set spine       [expr {$spine_pitch - $stop_height}]

# Eight rows between each row of stops and the core edge hold the port
# buffers, each under its own pin and over the stop pin that it drives. Two of
# them fall in the stops' halo.
set edge_rows   8
set edge_gap    [expr {$edge_rows * $row_height}]

# Two rows of margin outside the core let the outermost rails take their vias
# to the M5 straps within the die.
set margin      [expr {2 * $row_height}]

set die_width   [expr {2 * $column + 3 * $stop_pitch + $stop_width}]
set core_height [expr {2 * $edge_gap + $spine_pitch + $stop_height}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $margin $die_width [expr {$margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Stops
# =============================================================================

# Stops 0 to 3 run west to east in the north row. Stops 4 to 7 run east to
# west in the south row at R180, so stop 4 sits under stop 3 and every stop
# faces the die edge with its north side and the spine with its south side.
set south_y [expr {$margin + $edge_gap}]
set north_y [expr {$margin + $edge_gap + $spine_pitch}]

for {set k 0} {$k < 8} {incr k} {
    if {$k < 4} {
        set x [expr {$column + $k * $stop_pitch}]
        set y $north_y
        set orientation R0
    } else {
        set x [expr {$column + (7 - $k) * $stop_pitch}]
        set y $south_y
        set orientation R180
    }
    place_macro -macro_name u_stop_$k -location [list $x $y] -orientation $orientation -exact
    [$block findInst u_stop_$k] setPlacementStatus FIRM
}

# =============================================================================
# Pins
# =============================================================================

proc vertical_layer {layer} {
    global db
    if {[$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] <= 7} {
        return $layer
    }
    return [[$db getTech] findLayer M5]
}

proc track_x {layer x} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count step
    return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

proc pin_length {layer} {
    return [expr {max(0.2, 4 * [um [$layer getWidth]])}]
}

# Slice, client and credit pins sit on the die edge straight over (or under)
# the stop pin that they feed, in the stop's own order.
set edge_pins 0
for {set k 0} {$k < 8} {incr k} {
    set stop [$block findInst u_stop_$k]
    foreach iterm [$stop getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} continue
        set bterm [lindex $bterms 0]
        set name [$bterm getName]
        if {![regexp {^(slice|client)_} $name]} continue

        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set mpin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [vertical_layer [[lindex [$mpin getGeometry] 0] getTechLayer]]
        set x [track_x $layer $x]
        set length [pin_length $layer]
        if {$k < 4} {
            set y [expr {$die_height - $length / 2}]
        } else {
            set y [expr {$length / 2}]
        }
        place_pin -pin_name $name -layer [$layer getName] \
            -location [list [um $x] $y] \
            -pin_size [list [um [$layer getWidth]] $length] -placed_status
        incr edge_pins
    }
}

# Clock, resets, APB and scan enter over the channel between stops 1 and 2
# and run down it to the spine. The clocks take the middle tracks.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

set west_pins [ports_matching {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
                               apb_prdata* apb_pready apb_pslverr prst_n pclk}]
set east_pins [ports_matching {fclk frst_n scan_en scan_in* scan_out*}]

set channel_layer [[$db getTech] findLayer M5]
set channel_pitch [expr {[um [$channel_layer getPitchX]]}]
set channel_mid   [expr {$column + $stop_pitch + $stop_width + $channel / 2}]
set channel_pins  [concat $west_pins $east_pins]
set first_x [expr {$channel_mid - [llength $west_pins] * $channel_pitch}]
set length  [pin_length $channel_layer]
set index 0
foreach name $channel_pins {
    set x [track_x $channel_layer [dbu [expr {$first_x + $index * $channel_pitch}]]]
    place_pin -pin_name $name -layer M5 \
        -location [list [um $x] [expr {$die_height - $length / 2}]] \
        -pin_size [list [um [$channel_layer getWidth]] $length] -placed_status
    incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            lappend unplaced [$bterm getName]
        }
    }
}
if {[llength $unplaced]} {
    error "pins left unplaced: $unplaced"
}

# =============================================================================
# Turnaround and spine regions
# =============================================================================

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

# Cells from the upstream stop's ring outputs up to and including the
# turnaround register, and from that register to the downstream stop's inputs.
proc turnaround_cells {upstream downstream ring} {
    global block
    set found [dict create]
    set forward {}
    foreach iterm [[$block findInst $upstream] getITerms] {
        if {[string match "${ring}_out_*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend forward [$iterm getNet]
        }
    }
    while {[llength $forward]} {
        set net [lindex $forward 0]
        set forward [lrange $forward 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] $inst
            if {[is_register $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
    set backward {}
    foreach iterm [[$block findInst $downstream] getITerms] {
        if {[string match "${ring}_in_*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend backward [$iterm getNet]
        }
    }
    while {[llength $backward]} {
        set net [lindex $backward 0]
        set backward [lrange $backward 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] $inst
            if {[is_register $inst]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
    return [dict values $found]
}

proc add_region {name box cells} {
    global block
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "region %-16s %4d cells  %8.2f %8.2f %8.2f %8.2f" $name [llength $cells] $x0 $y0 $x1 $y1]
}

proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Each turnaround register sits at the upstream end of its end column, beside
# the stop that feeds it, so its output runs the height of the column to the
# next stop. That wire is the hold margin of the turnaround link. The band is
# sized for 30% density.
set turnaround_regions {
    turn_east_cw   u_stop_3 u_stop_4 cw   east north
    turn_east_ccw  u_stop_4 u_stop_3 ccw  east south
    turn_west_cw   u_stop_7 u_stop_0 cw   west south
    turn_west_ccw  u_stop_0 u_stop_7 ccw  west north
}
set turnaround_insts {}
foreach {name upstream downstream ring side end} $turnaround_regions {
    set cells [turnaround_cells $upstream $downstream $ring]
    lappend turnaround_insts {*}$cells
    if {$side eq "west"} {
        set x0 0
        set x1 [expr {$column - 1.0}]
    } else {
        set x0 [expr {$die_width - $column + 1.0}]
        set x1 $die_width
    }
    set band [snap_up [expr {[cell_area $cells] / 0.30 / ($x1 - $x0)}] $row_height]
    if {$end eq "north"} {
        set y1 [expr {$die_height - $margin}]
        set y0 [expr {$y1 - $band}]
    } else {
        set y0 $margin
        set y1 [expr {$y0 + $band}]
    }
    add_region $name [list $x0 $y0 $x1 $y1] $cells
}

# Each stop's reset comes from a register of its own, which stands in the
# spine beside the stop's rst_n pin. From the centre of the spine the reset
# reached the outer stops' pins 158 ps after their 450 ps budget.
set reset_insts {}
foreach index {0 1 2 3 4 5 6 7} {
    set pin [[$block findInst u_stop_$index] findITerm rst_n]
    set cells {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isBlock]} break
        lappend cells $driver
        if {[is_register $driver]} break
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    set box [$pin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[um [$box yMin]] > ($north_y + $south_y + $stop_height) / 2} {
        set y1 [expr {$north_y - 1.0}]
        set y0 [expr {$y1 - 4.0}]
    } else {
        set y0 [expr {$south_y + $stop_height + 1.0}]
        set y1 [expr {$y0 + 4.0}]
    }
    add_region reset_$index [list [snap_down [expr {$x - 4.0}] $site_width] [snap_up $y0 $row_height] \
        [snap_up [expr {$x + 4.0}] $site_width] [snap_down $y1 $row_height]] $cells
    lappend reset_insts {*}$cells
}

# Every other cell of the top's own logic goes to the centre of the spine,
# under the channel with the APB and reset ports. The timebase, the reset
# synchronizers and the configuration registers each drive all eight stops,
# so the farthest stop pin is then about 350 um away. Left to the placer
# along the whole spine, the timebase went to its east end and missed the
# west stops' age budget by 88 ps. The band is sized for 30% density.
set spine_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {$inst in $turnaround_insts || $inst in $reset_insts} continue
    lappend spine_cells $inst
}
set spine_y0 [expr {$south_y + $stop_height + 1.0}]
set spine_y1 [expr {$north_y - 1.0}]
set spine_width [snap_up [expr {max(40.0, [cell_area $spine_cells] / 0.30 / ($spine_y1 - $spine_y0))}] $site_width]
set spine_x0 [snap_up [expr {($die_width - $spine_width) / 2}] $site_width]
add_region spine [list $spine_x0 $spine_y0 [expr {$spine_x0 + $spine_width}] $spine_y1] $spine_cells

# =============================================================================
# Taps
# =============================================================================

tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x 1.0 \
    -halo_width_y 0.5

# =============================================================================
# Report and write
# =============================================================================

set stream [open $reports/floorplan.txt w]
puts $stream [format "%-24s %10.3f x %.3f um" die $die_width $die_height]
puts $stream [format "%-24s %10.3f x %.3f um" stop $stop_width $stop_height]
puts $stream [format "%-24s %10.3f um" channel $channel]
puts $stream [format "%-24s %10.3f um" spine $spine]
puts $stream [format "%-24s %10.3f um" end_column $column]
puts $stream [format "%-24s %10.3f um" edge_rows $edge_gap]
puts $stream [format "%-24s %10.3f um" margin $margin]
puts $stream [format "%-24s %10d" edge_pins $edge_pins]
puts $stream [format "%-24s %10d" channel_pins [llength $channel_pins]]
for {set k 0} {$k < 8} {incr k} {
    set inst [$block findInst u_stop_$k]
    set box [$inst getBBox]
    puts $stream [format "%-24s %10.3f %10.3f %s" u_stop_$k [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
close $stream

write_db $result
