# =============================================================================
# hold_buffer_share.tcl : hold-repair cell area against standard cells
# =============================================================================

# Run as: openroad -exit -no_init scripts/hold_buffer_share.tcl with CHECK_DB
# naming the database. Taps, fillers and decaps are not counted as standard
# cells.

set hold_limit 10.0

# Hold-repair cells by name, one pattern per step of the flow that inserts
# them. insert_buffer appends a serial number to the name that it is given
# (stop_hold_1 becomes stop_hold_12), and the resizer names its cells inside
# the module's path where the netlist is hierarchical (u_reorder/hold5905).
# A buffer or delay cell named for hold that fits none of them fails the
# check, so a new name in the flow cannot drop out of the count.
set hold_sources {
    hold       {(^|/)hold[0-9]+$}       "repair_timing -hold"
    mend_hold_ {(^|/)mend_hold_[0-9]+$} "stop global-route stage"
    fix_hold_  {(^|/)fix_hold_[0-9]+$}  "stop fix stage"
    stop_hold_ {(^|/)stop_hold_[0-9]+$} "stop input pins of the top"
    scan_hold_ {(^|/)scan_hold_[0-9]+$} "scan_en tree, shift mode"
}
set hold_kinds {^(BUF|HB|DLY)}

set passed 0
set failed 0

proc item {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "PASS  %-16s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-16s %s" $name $detail]
    }
}

proc finish {} {
    global passed failed
    puts "hold buffers: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc physical_only {master} {
    set name [$master getName]
    return [expr {[$master isFiller]
        || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]}]
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DB)]} {
    item database 0 "CHECK_DB is not set"
    finish
}
if {![file isfile $::env(CHECK_DB)]} {
    item database 0 "no database at $::env(CHECK_DB)"
    finish
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    item database 0 "cannot read $::env(CHECK_DB): $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    item database 0 "$::env(CHECK_DB) holds no block"
    finish
}
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set odd_holds {}
set stray_holds {}
set other_buffers 0
set other_buffer_area 0.0
set hold_masters [dict create]
foreach {source pattern step} $hold_sources {
    dict set source_counts $source 0
    dict set source_areas $source 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    set name [$master getName]
    set inst_name [$inst getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $size}]

    set found ""
    foreach {source pattern step} $hold_sources {
        if {[regexp $pattern $inst_name]} {
            set found $source
            break
        }
    }
    if {$found ne ""} {
        incr hold_count
        set hold_area [expr {$hold_area + $size}]
        dict incr source_counts $found
        dict set source_areas $found [expr {[dict get $source_areas $found] + $size}]
        dict incr hold_masters $name
        if {![regexp $hold_kinds $name]} {
            lappend odd_holds "$inst_name ($name)"
        }
    } elseif {[regexp $hold_kinds $name]} {
        incr other_buffers
        set other_buffer_area [expr {$other_buffer_area + $size}]
        if {[string match -nocase *hold* $inst_name]} {
            lappend stray_holds "$inst_name ($name)"
        }
    }
}

item cells_found [expr {$cells > 0}] [format "%d standard cells, %.1f um2" $cells $cell_area]
if {$cells == 0} {
    finish
}

foreach {source pattern step} $hold_sources {
    puts [format "      %-12s %-28s %6d cells %10.1f um2" "${source}N" $step \
        [dict get $source_counts $source] [dict get $source_areas $source]]
}
dict for {name number} $hold_masters {
    puts [format "      %-24s %6d" $name $number]
}
puts [format "      other buffers and delay cells %d, %.1f um2" $other_buffers $other_buffer_area]

item hold_cell_kinds [expr {[llength $odd_holds] == 0}] \
    "[llength $odd_holds] cells named as hold repair that are not buffers or delay cells [lrange $odd_holds 0 4]"
item hold_names [expr {[llength $stray_holds] == 0}] \
    "[llength $stray_holds] buffers or delay cells named for hold outside the hold-repair names [lrange $stray_holds 0 4]"

set share [expr {100.0 * $hold_area / $cell_area}]
item hold_share [expr {$share <= $hold_limit}] \
    [format "%.2f%% of standard-cell area in %d hold cells (%.1f um2, limit %.0f%%)" \
        $share $hold_count $hold_area $hold_limit]

finish
