# =============================================================================
# stop_floorplan.tcl : ring stop outline, SRAM row and pins
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set reports $build/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach vt $logic_vts {
    read_lef [kit_lef $vt]
}
read_lef $sram_lef
foreach lib [corner_libs ss] {
    read_liberty $lib
}

read_verilog $build/1_synth.v
link_design ring_stop

source $flow_dir/scan_swap.tcl

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Utilization is standard cells of the scan netlist, taps and macros over the
# core, at 52%, with the core 1.5 times wider along the ring than it is high.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target_utilization 0.52
set aspect 1.5
set row_height 0.27
set site_width 0.054
set core_margin 1.08
set tap_width 0.108
set tap_pitch 25.0

set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps depend on the outline. Alternate rows take one every two tap pitches,
# offset by one pitch, and every row has one at each end, so the size is
# found by iteration.
set tap_area 0.0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($cell_area + $tap_area + $macro_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_area / $core_width}]
    set rows [expr {int($core_height / $row_height)}]
    set taps [expr {int($rows * ($core_width / (2 * $tap_pitch) + 2))}]
    set tap_area [expr {$taps * $tap_width * $row_height}]
}

# Even row count, whole sites
set core_height [expr {2 * $row_height * ceil($core_height / (2 * $row_height))}]
set core_width [expr {$site_width * ceil($core_width / $site_width)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set summary [open $reports/floorplan.txt w]
foreach stream [list stdout $summary] {
    puts $stream "Outline from the scan netlist"
    puts $stream [format "  %-28s %10.1f um2" "standard cells" $cell_area]
    puts $stream [format "  %-28s %10.1f um2  (%d estimated)" "taps" $tap_area $taps]
    puts $stream [format "  %-28s %10.1f um2  (%d SRAMs)" "macros" $macro_area [llength $srams]]
    puts $stream [format "  %-28s %10.2f" "utilization target" $target_utilization]
    puts $stream [format "  %-28s %10.1f um2" "core area needed" $core_area]
    puts $stream [format "  %-28s %10.3f x %.3f um (aspect %.2f)" "core" \
        $core_width $core_height [expr {$core_width / $core_height}]]
    puts $stream [format "  %-28s %10.3f x %.3f um" "die" $die_width $die_height]
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
        [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# SRAM row
# -----------------------------------------------------------------------------

# Banks 0 to 3 sit west to east on the south edge. The pins of a bank are all
# on its left edge, so banks 0 and 2 are mirrored to face banks 1 and 3 across
# a logic channel that holds both banks' write stages and read mux. The gap
# between banks 1 and 2 carries the clock and other south pins.
proc bank_of {inst} {
    set name [$inst getName]
    if {[regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
        return $index
    }
    if {[regexp {\[([0-9]+)\]} $name -> index]} {
        return $index
    }
    error "no bank number in SRAM instance $name"
}

proc snap_up {value origin pitch} {
    return [expr {$origin + $pitch * ceil(($value - $origin) / $pitch - 1e-6)}]
}

set banks [lsort -command {apply {{a b} {expr {[bank_of $a] - [bank_of $b]}}}} $srams]
if {[llength $banks] != 4} {
    error "expected four SRAMs, found [llength $banks]"
}

set sram_master [[lindex $banks 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set middle_gap 10.8
# One site of each channel is given up, because every macro is moved onto
# the site grid.
set channel_width [expr {($core_width - 4 * $sram_width - $middle_gap) / 2}]
set channel_width [expr {$site_width * floor($channel_width / $site_width) - $site_width}]

set x $core_margin
set y $core_margin
set sram_x {}
foreach inst $banks orient {MY R0 MY R0} gap [list $channel_width $middle_gap $channel_width 0] {
    set x [snap_up $x $core_margin $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend sram_x $x
    puts [format "  bank %d  %-40s %s at (%.3f, %.3f)" [bank_of $inst] [$inst getName] $orient $x $y]
    set x [expr {$x + $sram_width + $gap}]
}
puts [format "  channel width %.3f um, middle gap %.3f um" $channel_width $middle_gap]
puts $summary [format "  %-28s %10.3f um" "bank channel width" $channel_width]
close $summary

# Rows beside the SRAMs keep a halo. The middle gap keeps a short row of
# cells, where the buffers of the south pins find a legal place.
set halo 2.16
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {2 * $halo}]
set gap_left [expr {[lindex $sram_x 1] + $sram_width}]
set gap_right [lindex $sram_x 2]

# -----------------------------------------------------------------------------
# Ring edges
# -----------------------------------------------------------------------------

# Each ring slot is held in a strip at the edge where its ring enters:
# clockwise at the west, counter-clockwise at the east. Stage B then drives
# its output pins across the whole stop, and that wire gives every link its
# hold delay. The eject queues stay free to sit between their slot and the
# bank channels, which shortens the arbitration and bank write paths.
set edge_width 20.0
set band_bottom [expr {$core_margin + $sram_height + $halo}]
set band_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]

# Region edges lie on whole sites and rows.
proc unit_region {block dbu name box units} {
    global core_margin site_width row_height
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box left bottom right top
    set left [snap_up $left $core_margin $site_width]
    set right [expr {$core_margin + $site_width * floor(($right - $core_margin) / $site_width + 1e-6)}]
    set bottom [snap_up $bottom $core_margin $row_height]
    set top [expr {$core_margin + $row_height * floor(($top - $core_margin) / $row_height + 1e-6)}]
    set box [list $left $bottom $right $top]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set unit [lindex [split [$inst getName] /] 0]
        if {$unit in $units} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "  region %-12s %5d cells in (%.1f %.1f) (%.1f %.1f)" $name $members {*}$box]
}

unit_region $block $dbu clockwise \
    [list $core_margin $band_bottom [expr {$core_margin + $edge_width}] $band_top] \
    {u_cw_slot}
unit_region $block $dbu counterclockwise \
    [list [expr {$core_right - $edge_width}] $band_bottom $core_right $band_top] \
    {u_ccw_slot}

# -----------------------------------------------------------------------------
# Bank input stages
# -----------------------------------------------------------------------------

# Left free, the placer drew part of bank 3's data registers into the west
# channel, 100 um from their SRAM, and their gated clock ran across the SRAM
# row. Each bank's registers and clock gate are held in the half of the
# channel that its pins face and a strip of rows above its own SRAM, which
# leaves the placer the write multiplexers and the rest of the channel.
set stage_rise 14.0
proc bank_region {block dbu bank boxes} {
    global core_margin site_width row_height
    set name bank_$bank
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box left bottom right top
        set left [snap_up $left $core_margin $site_width]
        set right [expr {$core_margin + $site_width * floor(($right - $core_margin) / $site_width + 1e-6)}]
        set bottom [snap_up $bottom $core_margin $row_height]
        set top [expr {$core_margin + $row_height * floor(($top - $core_margin) / $row_height + 1e-6)}]
        odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    set prefix "u_reorder/gen_bank\[$bank\]."
    set members 0
    foreach inst [$block getInsts] {
        set key [string map {\\ ""} [$inst getName]]
        if {![[$inst getMaster] isBlock] && [string equal -length [string length $prefix] $prefix $key]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "  region %-12s %5d cells" $name $members]
}

set stage_top [expr {$band_bottom + $stage_rise}]
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set channel_left [expr {[lindex $sram_x $west] + $sram_width}]
    set channel_right [lindex $sram_x $east]
    set middle [expr {($channel_left + $channel_right) / 2}]
    bank_region $block $dbu $west [list \
        [list $channel_left $core_margin $middle $band_bottom] \
        [list [lindex $sram_x $west] $band_bottom $middle $stage_top]]
    bank_region $block $dbu $east [list \
        [list $middle $core_margin $channel_right $band_bottom] \
        [list $middle $band_bottom [expr {$channel_right + $sram_width}] $stage_top]]
}

# The gap between banks 1 and 2 drew the read multiplexer, whose inputs then
# crossed the SRAMs on M6 and overflowed it. A soft blockage keeps the
# placer out of the gap above the south pins' buffers.
set gap_blockage [odb::dbBlockage_create $block [expr {round($gap_left * $dbu)}] \
    [expr {round(($core_margin + 8.0) * $dbu)}] [expr {round($gap_right * $dbu)}] \
    [expr {round($band_bottom * $dbu)}]]
$gap_blockage setSoft

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Ring pins are on M4 every second track. A flit bit enters on the west at
# the height where the same bit leaves on the east, so the links between
# neighbours run straight in both rows of the fabric. The clockwise ring takes
# the upper part of the logic band and the counter-clockwise ring the lower.
# North and south pins are on M3.
#
# The pins stand at the top of the band, not centred on it: centred, the
# counter-clockwise pins began at the height of bank 3's register strip
# (band bottom plus 14 um), whose rows then held the lower part of that slot,
# and its cells were packed into 25 um of rows, where the detailed route
# stalled (run 52). Raised, both slots lie above the bank strips.
proc bus_bits {name width} {
    set bits {}
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc place_column {pins x top pitch} {
    set y $top
    foreach pin $pins {
        place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.24 0.024} \
            -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

proc place_row {pins left y pitch} {
    set x $left
    foreach pin $pins {
        place_pin -pin_name $pin -layer M3 -location [list $x $y] -pin_size {0.018 0.24} \
            -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc snap {value offset pitch} {
    return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

set m4_pitch 0.048
set m4_offset 0.012
set m3_pitch 0.036
set m3_offset 0.009

set cw_in   [concat cw_in_valid   [bus_bits cw_in_flit 288]]
set cw_out  [concat cw_out_valid  [bus_bits cw_out_flit 288]]
set ccw_in  [concat ccw_in_valid  [bus_bits ccw_in_flit 288]]
set ccw_out [concat ccw_out_valid [bus_bits ccw_out_flit 288]]

set ring_pitch [expr {2 * $m4_pitch}]
set ring_span [expr {$ring_pitch * ([llength $cw_in] + [llength $ccw_in])}]
set ring_top_margin 2.0
set cw_top [snap [expr {$band_top - $ring_top_margin}] $m4_offset $m4_pitch]
set ccw_top [expr {$cw_top - $ring_pitch * [llength $cw_in]}]

set west_x 0.12
set east_x [expr {$die_width - 0.12}]
place_column $cw_in   $west_x $cw_top  $ring_pitch
place_column $cw_out  $east_x $cw_top  $ring_pitch
place_column $ccw_out $west_x $ccw_top $ring_pitch
place_column $ccw_in  $east_x $ccw_top $ring_pitch

# Slice port on the west half and client port on the east half, with the
# handshakes and tags in the middle.
set slice_pins [concat [bus_bits slice_data 256] slice_beat [bus_bits slice_tag 7] \
    [bus_bits slice_dest 3] slice_valid slice_ready]
set client_pins [concat client_ready client_valid [bus_bits client_tag 7] client_beat \
    client_credit_valid [bus_bits client_credit_tag 7] [bus_bits client_data 256]]
set north_pins [concat $slice_pins $client_pins]
set north_pitch [expr {$m3_pitch * floor(($core_width - 4.0) / [llength $north_pins] / $m3_pitch)}]
set north_left [snap [expr {($die_width - $north_pitch * ([llength $north_pins] - 1)) / 2}] \
    $m3_offset $m3_pitch]
place_row $north_pins $north_left [expr {$die_height - 0.12}] $north_pitch

# South pins share the gaps between the SRAMs, the clock in the middle one.
set west_pins [concat [bus_bits age 10] [bus_bits cfg_stop_id 3] cfg_inject_en \
    cfg_error_inject cfg_pause_cw scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\]]
set middle_pins [list rst_n scan_en fclk [bus_bits cfg_clear 4]]
set middle_pins [concat {*}$middle_pins]
set east_pins [concat cfg_pause_ccw [bus_bits status_flags 4] status_starve_cw \
    status_starve_ccw scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]]

set south_pitch [expr {8 * $m3_pitch}]
foreach pins [list $west_pins $middle_pins $east_pins] \
        left [list [expr {[lindex $sram_x 0] + $sram_width}] $gap_left \
            [expr {[lindex $sram_x 2] + $sram_width}]] \
        right [list [lindex $sram_x 1] $gap_right [lindex $sram_x 3]] {
    set span [expr {$south_pitch * ([llength $pins] - 1)}]
    set start [snap [expr {($left + $right - $span) / 2}] $m3_offset $m3_pitch]
    place_row $pins $start 0.12 $south_pitch
}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced pin [$bterm getName]"
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced pins have no place"
}

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

report_design_area
write_db $build/2_floorplan.odb
