# =============================================================================
# top_pdn.tcl : ring_fabric power grid and bump feed points
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set floorplan $::env(TOP_FLOORPLAN_DB)
set result    $::env(TOP_PDN_DB)
set sources   $::env(TOP_POWER_SOURCES)

read_db $floorplan

set block [ord::get_db_block]

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Mesh
# =============================================================================

# Rails and the M5/M6 straps serve the top's own rows in the channels, the
# spine and the end columns. M7 crosses the stops and meets their M6 supply
# pins. M8 and M9 form the mesh that the bumps feed. Sign-off takes M9 at
# 0.4 ohm a square, and with straps of 1.6 um every 12 um the mesh carried
# up to 12 mA a segment and the stops' pins dropped 4.2%. The straps are now
# as wide as the kit allows, 2 um, every 6 um. With that mesh the stops' pins
# still dropped 2.7%, most of it in M7 and its vias to the stops' M6 pins.
# M7 now takes its straps at the stops' own 5.4 um strap pitch, twice as
# often, which doubles the V6 cuts and the M7 width over each stop. Straps
# of 1 um gave 1.45%, but the deck allows M7 no wider than 0.64 um.
set mesh_pitch 6.0

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch $mesh_pitch -offset 3.0

# The kit's deck wants 45 nm between V6 cuts, more than pdngen leaves by
# default, and V8 arrays at the default pitch break the GDS comparison of the
# wires. Both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stop supply pins on M6 join the M7 straps above them. The edge bands
# between the stops and the die edge are only eight rows high, so the halo
# on the stops' north and south sides is kept to 0.2 um: with 1 um the M5
# straps stopped short of the two rows nearest each stop, whose cells then
# drew their supply along the rails and dropped 30% at sign-off.
define_pdn_grid -name stops -macro -cells ring_stop -voltage_domains CORE -halo {1.0 0.2 1.0 0.2}
add_pdn_connect -grid stops -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# =============================================================================
# Bumps
# =============================================================================

# Bumps of each rail stand 50 um apart along a row, the two rails alternating
# every 25 um, and the rows are 50 um apart with the rails swapped on every
# other row. Each bump is a 16 um pad centred on an M9 strap of its net, and
# feeds every point of its net's M9 straps that lies under the pad.
proc m9_straps {net_name} {
    set xs {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] ne "M9"} continue
            lappend xs [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]] \
                             [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        }
    }
    return [lsort -real -index 0 $xs]
}

set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die xMax]]
set die_height  [ord::dbu_to_microns [$die yMax]]
set bump_pitch  25.0
set row_pitch   50.0
set pad         16.0
set point_step  4.0

set straps(VDD) [m9_straps VDD]
set straps(VSS) [m9_straps VSS]

proc nearest_strap {net x} {
    global straps
    set best {}
    foreach strap $straps($net) {
        set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
        if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
            set best $centre
        }
    }
    return $best
}

set points(VDD) {}
set points(VSS) {}
set bumps {}
set rows [expr {int(($die_height - $pad) / $row_pitch) + 1}]
set row_start [expr {($die_height - ($rows - 1) * $row_pitch) / 2}]
set columns [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set column_start [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]

for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$row_start + $row * $row_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [nearest_strap $net [expr {$column_start + $column * $bump_pitch}]]
        lappend bumps [list $net $x $y]
        foreach strap $straps($net) {
            lassign $strap x0 x1 y0 y1
            set centre [expr {($x0 + $x1) / 2}]
            if {abs($centre - $x) > $pad / 2} continue
            for {set point [expr {$y - $pad / 2}]} {$point <= $y + $pad / 2 + 1e-6} {set point [expr {$point + $point_step}]} {
                if {$point < $y0 || $point > $y1} continue
                lappend points($net) [list $centre $point]
            }
        }
    }
}

file mkdir [file dirname $sources]
set stream [open $sources w]
puts $stream "# Bump feed points of ring_fabric, written by flow/top_pdn.tcl."
puts $stream "# [llength $bumps] bumps of $pad um on a $bump_pitch um pitch, rows $row_pitch um apart."
puts $stream ""
puts $stream "\[power\]"
foreach net {VDD VSS} {
    puts $stream "sources.$net = \["
    foreach point $points($net) {
        puts $stream [format "    \[\"M9\", %.3f, %.3f\]," {*}$point]
    }
    puts $stream "\]"
}
close $stream

set stream [open [file rootname $sources].bumps.txt w]
puts $stream [format "%-4s %10s %10s" net x_um y_um]
foreach bump $bumps {
    puts $stream [format "%-4s %10.3f %10.3f" {*}$bump]
}
close $stream

write_db $result
