# =============================================================================
# stop_reroute.tcl : slew, capacitance and hold repair of the routed stop,
# with the changed nets routed again on the routed block
# =============================================================================

# Reads the routed stop (REROUTE_INPUT) and its router report, extracts it in
# a session of its own, and on the extracted wires repairs slew and
# capacitance with a margin and hold at FF with a margin. New and resized
# cells are legalized with every other cell locked. Every net whose pins
# changed, that touches a changed cell, or that a marker of the router's
# report names loses its wires; a new global route of the block gives
# those nets new guides, and the detailed router routes them in a session of
# its own, with every other wire in place as the router's own starting point
# (it may still move a neighbour to clear a violation).
#
# A detailed route in a new session on a routed block can stop in its first
# iteration with DRT-1231, a pin without an access point, on a net that the
# edits did not touch (run 59: u_cw_slot/out_flit[48]/SE). The named pin's
# net then loses its wires too and the route starts again, up to eight
# times. Nets that the route leaves with markers get one more such session.
#
# Writes REROUTE_OUTPUT and reports/TAG_result.txt (REROUTE_TAG, 6_reroute by
# default). The edited block is
# kept when the router leaves no marker and no more slew or capacitance
# misses than before; otherwise the input is copied to the output, and the
# result says why.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set input   [expr {[info exists ::env(REROUTE_INPUT)] ? $::env(REROUTE_INPUT) : "$build/6_route.odb"}]
set drc_in  [expr {[info exists ::env(REROUTE_DRC_IN)] ? $::env(REROUTE_DRC_IN) : "$build/reports/6_route_drc.rpt"}]
set output  [expr {[info exists ::env(REROUTE_OUTPUT)] ? $::env(REROUTE_OUTPUT) : "$build/6_reroute.odb"}]
# The stage's name, which names its reports and work folder. The router
# report of the output, kept or not, goes to reports/TAG_output_drc.rpt.
set tag     [expr {[info exists ::env(REROUTE_TAG)] ? $::env(REROUTE_TAG) : "6_reroute"}]
set reports $build/reports
set work    $build/$tag
set drc_out $reports/${tag}_output_drc.rpt
file mkdir $reports $work

# Margins of the repair. Slew and capacitance: percent of the limit, since
# the routed wires read slower than any estimate. Hold: ps at FF, for the
# 4 to 6 ps that flat timing reads worse inside a block than alone.
# A second round on a block whose hold is met gives REROUTE_HOLD_MARGIN 0,
# so that it adds no delay cell beyond those its own edits need.
proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set slew_margin [env_or REROUTE_SLEW_MARGIN 15]
set cap_margin  [env_or REROUTE_CAP_MARGIN 15]
set hold_margin [env_or REROUTE_HOLD_MARGIN 5]
# With REROUTE_SLACK_GUARD 1 (a round after the setup ECO, which no setup
# repair follows), the edited block is also rejected when its setup at SS
# or hold at FF falls below the lesser of zero and its value before.
set slack_guard [env_or REROUTE_SLACK_GUARD 0]
set route_iterations 30
set access_retries 8

suppress_message STA 1212
suppress_message STA 1140

if {![file exists $drc_in]} {
    error "stop_reroute: no router report $drc_in"
}

proc reroute_summary {label} {
    set line [format "%s: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF, %d slew and %d capacitance misses" \
        $label [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
        [worst_slack -corner ff -min] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
    puts $line
    return $line
}

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own on the database as written.
proc extract_apart {database spef} {
    global work platform_dir thread_count
    set script $work/extract_[file rootname [file tail $spef]].tcl
    set stream [open $script w]
    puts $stream [list read_db $database]
    puts $stream [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
    puts $stream [list write_spef $spef]
    close $stream
    file delete $spef
    exec openroad -threads $thread_count -exit -no_init $script >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "stop_reroute: extraction wrote no $spef"
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

read_db $input
load_corners {ss ff}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_apart $input $work/input.spef
# The budgets' reference register is picked on the extracted wires, as in
# sign-off (run 36: 11.4 ps apart when picked before the SPEF).
load_constraints $sdc
set_dont_use [concat $backend_dont_use $slvt_cells]
set line_before [reroute_summary "routed, extracted"]
set setup_before [worst_slack -corner ss -max]
set hold_before  [worst_slack -corner ff -min]
set slew_before  [sta::max_slew_violation_count]
set cap_before   [sta::max_capacitance_violation_count]
set markers_before [drc_report_markers $drc_in]

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# The changed nets get their guides from a global route of the whole block
# after the edits (below), with the route stage's layer adjustments
# (flow/stop_grt.tcl).
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

# Without an estimate the resizer times the nets it makes with no wire at
# all (EST-0027): run 62 read 12 slew misses and hold +5.1 ps after its
# edits, and 38 misses, hold -5.2 ps and setup -335.2 ps once routed, where
# delay cells that it had placed on long input wires drove 23 fF each. Every
# net is therefore estimated first, so that the
# resizer estimates each net it changes, and the extracted wires are read
# again over the estimate for every net that it leaves as it is. The
# estimate is taken from placement: from a global route of the routed block
# the resizer stopped with RSZ-0074 (net2785's route reached 2 of its 6
# pins, run 64).
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $work/input.spef
}
load_constraints $sdc
reroute_summary "estimated from placement, extracted wires read again"

# The resizer marks the nets it changes for the global router, whose
# incremental mode it needs open (without it, swapMaster stopped a session
# with signal 11 in GlobalRouter::addDirtyNet, run 35).
global_route -start_incremental

# REROUTE_DRV = 0 leaves slew and capacitance alone (a trial, run 65).
if {![info exists ::env(REROUTE_DRV)] || $::env(REROUTE_DRV)} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
set line_design [reroute_summary "slew and capacitance repair"]

# The resizer leaves the misses that lie in the extracted wire of a net
# whose driver is already its largest size, since its own estimate of that
# net, from the placement, has no miss: run 66 kept 10 of them, the scan
# enables of u_ccw_slot's eject_data registers, 57 loads in 14 x 18 um on
# one BUFx24 (load_slew7209), which arrive at up to 338 ps at FF through
# 17.6 fF of routed wire, against 32 ps at the driver. Each net that still
# has a pin over the limit is split: its loads are halved by location, along
# the longer side, until each group has at most split_group pins, and each
# group gets a buffer of its own at its centre. A net of one load gets one
# buffer halfway between its driver and the load. Their names begin with a
# letter: the netlist writer leaves a name unescaped, and a Verilog name
# that begins with a digit stops every reader of the final netlist.
set split_cell  BUFx6f_ASAP7_75t_L
set split_group 12

proc slew_violators {} {
    global work
    set file $work/slew_violators.txt
    report_check_types -max_slew -violators > $file
    set pins {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        } elseif {[string match *VIOLATED* $line]} {
            close $stream
            error "stop_reroute: unparsed slew report line: $line"
        }
    }
    close $stream
    return $pins
}

# The location of a pin object (an instance pin), in um.
proc pin_xy {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set loc [[$iterm getInst] getLocation]
        lassign $loc x y
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Halves a list of {pin x y} along the longer side of its bounding box.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

set split_nets {}
set split_objects {}
if {![info exists ::env(REROUTE_DRV)] || $::env(REROUTE_DRV)} {
    foreach name [slew_violators] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "stop_reroute: the slew report names $name, which is no pin"
        }
        set net [get_nets -of_objects $pin]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} {
            puts "stop_reroute: $name is over the slew limit on clock or untouchable net [get_full_name $net], which is not split"
            continue
        }
        if {[get_full_name $net] ni $split_nets} {
            lappend split_nets [get_full_name $net]
            lappend split_objects $net
        }
    }
}
set split_count 0
foreach net $split_objects {
    set name [get_full_name $net]
    set loads {}
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads [concat [list $pin] [pin_xy $pin]]
        } elseif {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        puts "stop_reroute: net $name, over the slew limit, has no cell driver or no cell load, and is not split"
        continue
    }
    foreach group [split_groups $loads $split_group] {
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach item $group {
            lappend pins [lindex $item 0]
            set sx [expr {$sx + [lindex $item 1]}]
            set sy [expr {$sy + [lindex $item 2]}]
        }
        set x [expr {$sx / [llength $group]}]
        set y [expr {$sy / [llength $group]}]
        if {[llength $loads] == 1} {
            lassign [pin_xy $driver] dx dy
            set x [expr {($x + $dx) / 2.0}]
            set y [expr {($y + $dy) / 2.0}]
        }
        incr split_count
        insert_buffer -buffer_cell $split_cell -net $net -load_pins $pins \
            -location [list $x $y] -buffer_name split_${tag}_$split_count \
            -net_name split_${tag}_net_$split_count
    }
}
puts "stop_reroute: [llength $split_nets] nets over the slew limit split with $split_count buffers: $split_nets"
set line_split [reroute_summary "nets over the limit split"]

repair_hold $hold_margin
set line_hold [reroute_summary "hold repair"]

# Scan enable in the shift mode
# scan_en is held at 0 in the functional constraints, so the repair above
# never sees its tree. With REROUTE_SCAN_MARGIN set, the shift constraints
# (REROUTE_SCAN_SDC) are read with scan_en free, and every SE or test-enable
# pin short of that margin at FF gets a delay cell of its own (run 71: the
# port buffer drives local_rst_n's SE directly, -19.6 ps).
proc scan_enable_hold {} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -corner ff]
    if {![llength $paths]} {
        error "stop_reroute: no hold path from scan_en in the shift mode"
    }
    return [get_property [lindex $paths 0] slack]
}

proc load_shift_constraints {} {
    load_constraints $::env(REROUTE_SCAN_SDC)
    unset_case_analysis [get_ports scan_en]
}

set scan_margin [env_or REROUTE_SCAN_MARGIN ""]
set line_scan {}
if {$scan_margin ne ""} {
    load_shift_constraints
    set scan_before [scan_enable_hold]
    set dbu [$block getDbUnitsPerMicron]
    set scan_pads 0
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -corner ff \
                      -slack_max $scan_margin -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set need [expr {$scan_margin - [get_property $path slack]}]
        lassign [lrange $mend_hold_cells end-2 end] chosen
        foreach {cell delay slow} $mend_hold_cells {
            if {$delay >= $need} {
                set chosen $cell
                break
            }
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr scan_pads
        insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name scan_hold_$scan_pads -net_name scan_hold_net_$scan_pads
    }
    lappend line_scan [format "scan enable, shift mode: hold %.1f ps at FF, %d delay cells, then %.1f ps" \
        $scan_before $scan_pads [scan_enable_hold]]
    puts [lindex $line_scan end]
    load_constraints $sdc
    set line_hold [reroute_summary "hold repair, scan enable padded"]
}

# A short between a signal wire and a supply via stack that the router kept
# to its last iteration is a matter of place: run 59's one marker, on M3 at
# (168.93, 95.31) um, is the wire from u_ccw_slot/out_flit[277]'s D pin, whose
# M2 shape lies wholly under an M5 VDD strap, clipping the strap's M3 via pad
# by 3 nm; a new route of the net in a session of its own made the same
# short (run 60). Each cell of the signal net with a pin within 0.15 um of
# such a marker in x and 1.5 um in y moves along its row to the nearest free
# place that clears that band, and its nets are routed again.
proc marker_boxes {file} {
    set found {}
    set fh [open $file r]
    set type ""
    set srcs {}
    while {[gets $fh line] >= 0} {
        if {[regexp {^\s*violation type:\s*(\S+)} $line -> type]} {
            set srcs {}
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
            set srcs [split [string trim $text]]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            lappend found [list $type $srcs $x0 $y0 $x1 $y1 $layer]
        }
    }
    close $fh
    return $found
}

proc free_place {inst iterm band_x0 band_x1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set y [$box yMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    set row_found ""
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] == $y && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax]} {
            set row_found $row
        }
    }
    if {$row_found eq ""} {
        error "stop_reroute: no row under [$inst getName]"
    }
    set site [[$row_found getSite] getWidth]
    set origin [[$row_found getBBox] xMin]
    set row_end [[$row_found getBBox] xMax]
    set busy {}
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox yMax] > $y && [$obox yMin] < [$box yMax]} {
            lappend busy [list [$obox xMin] [$obox xMax]]
        }
    }
    set pin [$iterm getBBox]
    set pin_x0 [expr {[$pin xMin] - [$box xMin]}]
    set pin_x1 [expr {[$pin xMax] - [$box xMin]}]
    set lo [expr {round($band_x0 * $dbu)}]
    set hi [expr {round($band_x1 * $dbu)}]
    for {set step 1} {$step <= 200} {incr step} {
        foreach sign {-1 1} {
            set x [expr {[$box xMin] + $sign * $step * $site}]
            if {$x < $origin || $x + $width > $row_end || ($x - $origin) % $site != 0} {
                continue
            }
            if {$x + $pin_x1 > $lo && $x + $pin_x0 < $hi} {
                continue
            }
            set clear 1
            foreach span $busy {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $x
            }
        }
    }
    return ""
}

set supply_moves {}
foreach marker [marker_boxes $drc_in] {
    lassign $marker type srcs x0 y0 x1 y1 layer
    set nets {}
    set supply 0
    foreach src $srcs {
        if {$src in {net:VDD net:VSS}} {
            set supply 1
        } elseif {[string match net:* $src]} {
            lappend nets [string range $src 4 end]
        }
    }
    if {$type ne "Short" || !$supply || [llength $nets] != 1} {
        continue
    }
    set net [$block findNet [lindex $nets 0]]
    if {$net eq "NULL"} {
        error "stop_reroute: the report names net [lindex $nets 0], which the database lacks"
    }
    set dbu [$block getDbUnitsPerMicron]
    set band_x0 [expr {$x0 - 0.15}]
    set band_x1 [expr {$x1 + 0.15}]
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set px0 [expr {[$pin xMin] / double($dbu)}]
        set px1 [expr {[$pin xMax] / double($dbu)}]
        set py  [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        if {$px1 <= $band_x0 || $px0 >= $band_x1 || abs($py - ($y0 + $y1) / 2.0) > 1.5} {
            continue
        }
        set inst [$iterm getInst]
        set x [free_place $inst $iterm $band_x0 $band_x1]
        if {$x eq ""} {
            error "stop_reroute: no free place clear of the marker for [$inst getName]"
        }
        set old [$inst getLocation]
        $inst setLocation $x [lindex $old 1]
        lappend supply_moves [format "%s from x %.3f to %.3f um" [$inst getName] \
            [expr {[lindex $old 0] / double($dbu)}] [expr {$x / double($dbu)}]]
    }
}
puts "stop_reroute: [llength $supply_moves] cells moved off supply-short markers: $supply_moves"

# Only new and resized cells move in legalization.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
legalize
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# -----------------------------------------------------------------------------
# Nets to route again
# -----------------------------------------------------------------------------

# A cell is changed when it is new, moved, turned or given another outline; a
# threshold twin keeps the outline and pins, so a swap alone changes nothing.
proc twin {master} {
    return [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
}
set changed_set [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set changed_set $name 1
        continue
    }
    lassign [dict get $cells_before $name] master location orient
    lassign [cell_state $inst] master_now location_now orient_now
    if {$location ne $location_now || $orient ne $orient_now || [twin $master] ne [twin $master_now]} {
        dict set changed_set $name 1
    }
}
set marker_nets [drc_report_nets $drc_in]
set route_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if {[llength $pins] < 2} {
        continue
    }
    set again [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins
                     || [$net getWire] eq "NULL" || $name in $marker_nets}]
    if {!$again} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_set [[$iterm getInst] getName]]} {
                set again 1
                break
            }
        }
    }
    if {$again} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend route_nets $name
    }
}
puts "stop_reroute: [dict size $changed_set] cells new, moved or resized, [llength $route_nets] nets to route again, [llength $marker_nets] of them named by the router's markers"
# Closing the incremental mode routed the changed nets congested, and their
# guides wandered over the whole block (run 64: the guides of the net of one
# BUFx12 of the injector spanned x 47.9 to 186.9 um and y 0 to 115.1 um for
# loads within 65 um; run 63 read setup -641.0 ps once routed), where a
# global route of the whole routed block with the congestion iterations of
# the route stage met no overflow (run 64). The whole block is therefore
# routed globally again; the unchanged nets keep their detailed wires.
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $reports/${tag}_congestion.rpt
set line_edits [reroute_summary "after the edits, legalized"]
write_db $work/edit.odb

# -----------------------------------------------------------------------------
# Detailed route in sessions of its own
# -----------------------------------------------------------------------------

# One session: read the database, remove the wires of the listed nets, route,
# check antennas, write. Returns the pin of a DRT-1231 stop, or "" when the
# route finished.
proc route_session {tag database nets result drc} {
    global work thread_count route_iterations
    set script $work/route_$tag.tcl
    set log $work/route_$tag.log
    set stream [open $script w]
    puts $stream [list read_db $database]
    puts $stream {set block [ord::get_db_block]}
    puts $stream [list set nets $nets]
    puts $stream {foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route session: no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}}
    puts $stream [list detailed_route -output_drc $drc -droute_end_iter $route_iterations \
        -drc_report_iter_step 10 -verbose 1]
    puts $stream [list check_antennas -report_file $work/antenna_$tag.txt]
    puts $stream [list write_db $result]
    close $stream
    file delete $result
    set failed [catch {exec openroad -threads $thread_count -exit -no_init $script > $log 2>@1}]
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        return $pin
    }
    if {$failed || ![file exists $result] || ![file exists $drc]} {
        error "stop_reroute: route session $tag failed, see $log"
    }
    return ""
}

# The net of a pin named in a DRT-1231 stop, as the router prints it.
proc pin_net {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "stop_reroute: DRT-1231 names $pin, whose cell the database lacks"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "stop_reroute: DRT-1231 names $pin, which has no net"
    }
    return [[$iterm getNet] getName]
}

# Routes the listed nets (beyond those already without wires) on a database,
# retrying with each DRT-1231 pin's net added. Returns the extra nets.
proc route_with_retries {tag database nets result drc} {
    global access_retries
    set extra {}
    for {set attempt 1} {$attempt <= $access_retries} {incr attempt} {
        set pin [route_session ${tag}_$attempt $database [concat $nets $extra] $result $drc]
        if {$pin eq ""} {
            return $extra
        }
        set net [pin_net $pin]
        if {$net in $extra || $net in $nets} {
            error "stop_reroute: DRT-1231 again on $pin, whose net $net had no wires"
        }
        puts "stop_reroute: route $tag attempt $attempt stopped with DRT-1231 on $pin; its net $net loses its wires too"
        lappend extra $net
    }
    error "stop_reroute: route $tag stopped with DRT-1231 $access_retries times"
}

set access_nets [route_with_retries edit $work/edit.odb {} $work/routed.odb $reports/${tag}_drc.rpt]
set markers [drc_report_markers $reports/${tag}_drc.rpt]
set routed $work/routed.odb
puts "stop_reroute: $markers markers after the route, [llength $access_nets] nets added for pin access: $access_nets"
if {$markers > 0} {
    set again [drc_report_nets $reports/${tag}_drc.rpt]
    puts "stop_reroute: marker pass on [llength $again] nets: $again"
    file copy -force $reports/${tag}_drc.rpt $reports/${tag}_drc_first.rpt
    set more [route_with_retries markers $work/routed.odb $again $work/routed_markers.odb \
        $reports/${tag}_drc.rpt]
    set access_nets [concat $access_nets $more]
    set markers [drc_report_markers $reports/${tag}_drc.rpt]
    set routed $work/routed_markers.odb
    puts "stop_reroute: $markers markers after the marker pass"
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# The routed block has this session's netlist, so its extracted wires are
# read here.
extract_apart $routed $work/routed.spef
load_constraints $sdc
set line_after [reroute_summary "routed again, extracted"]
set setup_after [worst_slack -corner ss -max]
set hold_after  [worst_slack -corner ff -min]
set slew_after  [sta::max_slew_violation_count]
set cap_after   [sta::max_capacitance_violation_count]
if {$scan_margin ne ""} {
    load_shift_constraints
    lappend line_scan [format "scan enable, shift mode, routed again: hold %.1f ps at FF" [scan_enable_hold]]
    puts [lindex $line_scan end]
    load_constraints $sdc
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -corner ss \
    > $reports/${tag}_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 -format full_clock_expanded -corner ff \
    > $reports/${tag}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_drv.txt

set stream [open $reports/${tag}_result.txt w]
puts $stream "router report of the input: $markers_before markers"
foreach line [concat [list $line_before $line_design $line_split $line_hold] $line_scan [list $line_edits $line_after]] {
    puts $stream $line
}
puts $stream "cells moved off supply-short markers: $supply_moves"
puts $stream [format "%d cells changed, %d nets routed again, %d more for pin access, %d router markers" \
    [dict size $changed_set] [llength $route_nets] [llength $access_nets] $markers]
if {$markers > 0} {
    puts $stream "repair rejected: the router left markers; the input is kept"
    close $stream
    file copy -force $input $output
    file copy -force $drc_in $drc_out
} elseif {$slew_after > $slew_before || $cap_after > $cap_before} {
    puts $stream "repair rejected: more slew or capacitance misses than before; the input is kept"
    close $stream
    file copy -force $input $output
    file copy -force $drc_in $drc_out
} elseif {$slack_guard && ($setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0))} {
    puts $stream "repair rejected: setup or hold fell below the lesser of zero and its value before; the input is kept"
    close $stream
    file copy -force $input $output
    file copy -force $drc_in $drc_out
} else {
    puts $stream "repair kept"
    close $stream
    file copy -force $routed $output
    file copy -force $reports/${tag}_drc.rpt $drc_out
}
puts [exec cat $reports/${tag}_result.txt]
