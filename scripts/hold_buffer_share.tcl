# =============================================================================
# hold_buffer_share.tcl : hold-repair cell area against standard cells
# =============================================================================

# Run as: openroad -exit -no_init scripts/hold_buffer_share.tcl with CHECK_DB
# naming the database. Taps, fillers and decaps are not counted as standard
# cells.

set hold_limit 10.0

# repair_timing -hold names each cell it inserts holdN, inside the module's
# path where the netlist is hierarchical (u_reorder/hold5905).
set hold_name {(^|/)hold[0-9]+$}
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

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    item database 0 "CHECK_DB does not name a database"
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
set other_buffers 0
set other_buffer_area 0.0
set hold_masters [dict create]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        continue
    }
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[regexp $hold_name [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $size}]
        dict incr hold_masters $name
        if {![regexp $hold_kinds $name]} {
            lappend odd_holds "[$inst getName] ($name)"
        }
    } elseif {[regexp $hold_kinds $name]} {
        incr other_buffers
        set other_buffer_area [expr {$other_buffer_area + $size}]
    }
}

item cells_found [expr {$cells > 0}] [format "%d standard cells, %.1f um2" $cells $cell_area]
if {$cells == 0} {
    finish
}

dict for {name number} $hold_masters {
    puts [format "      %-24s %6d" $name $number]
}
puts [format "      other buffers and delay cells %d, %.1f um2" $other_buffers $other_buffer_area]

item hold_cell_kinds [expr {[llength $odd_holds] == 0}] \
    "[llength $odd_holds] cells named as hold repair that are not buffers or delay cells [lrange $odd_holds 0 4]"

set share [expr {100.0 * $hold_area / $cell_area}]
item hold_share [expr {$share <= $hold_limit}] \
    [format "%.2f%% of standard-cell area in %d hold cells (%.1f um2, limit %.0f%%)" \
        $share $hold_count $hold_area $hold_limit]

finish
