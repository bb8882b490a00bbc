# =============================================================================
# top_align.tcl : ring_fabric stops onto the routing tracks
# =============================================================================

# The stop's pins stand on its own tracks, M3 across its north and south
# edges and M4 along its ring edges, at the minimum width. The floorplan
# places the stops on the site grid, which puts the pins of some stops half
# a track off the top's tracks, and the detailed router then finds no
# access point for them (DRT-0073). Each stop is moved by less than half a
# track so that its pins meet the top's tracks. The rows keep their cut
# around the stops, less the few nanometres of the move.

source [file join [file dirname [info script]] common.tcl]

set database $::env(TOP_FLOORPLAN_DB)

read_db $database
set block [ord::get_db_block]

# Offset of a pin's centre from the nearest track of its layer
proc track_offset {iterm layer horizontal} {
    global block
    set box [$iterm getBBox]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lassign [$grid getGridPatternX 0] origin count step
    }
    set offset [expr {($centre - $origin) % $step}]
    if {$offset > $step / 2} {
        set offset [expr {$offset - $step}]
    }
    return $offset
}

set tech [[ord::get_db] getTech]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]

for {set k 0} {$k < 8} {incr k} {
    set stop [$block findInst u_stop_$k]
    set dx [track_offset [$stop findITerm {scan_in[0]}] $m3 0]
    set dy [track_offset [$stop findITerm {cw_in_flit[0]}] $m4 1]
    lassign [$stop getLocation] x y
    $stop setPlacementStatus PLACED
    $stop setLocation [expr {$x - $dx}] [expr {$y - $dy}]
    $stop setPlacementStatus FIRM
    puts [format "u_stop_%d moved by %+.3f %+.3f um to %.3f %.3f" $k \
        [ord::dbu_to_microns [expr {-$dx}]] [ord::dbu_to_microns [expr {-$dy}]] \
        [ord::dbu_to_microns [expr {$x - $dx}]] [ord::dbu_to_microns [expr {$y - $dy}]]]
}

write_db $database
