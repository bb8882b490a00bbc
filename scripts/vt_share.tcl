# =============================================================================
# vt_share.tcl : SLVT share and Vt mix of standard cells
# =============================================================================

# Run as: openroad -exit -no_init scripts/vt_share.tcl with CHECK_DB naming
# the database. Taps, fillers and decaps are not counted as standard cells.

set slvt_limit 28.0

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
    puts "vt share: $passed passed, $failed failed"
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
# Cells by flavour
# -----------------------------------------------------------------------------

array set flavour_of {L LVT R RVT SL SLVT}
set flavours {LVT RVT SLVT}
foreach flavour $flavours {
    set count($flavour) 0
    set area($flavour) 0.0
}
set cells 0
set cell_area 0.0
set unknown {}
set skipped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
        incr skipped
        continue
    }
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> code]} {
        lappend unknown $name
        continue
    }
    set flavour $flavour_of($code)
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + $size}]
}

item cells_found [expr {$cells > 0}] "$cells standard cells, $skipped macros and physical cells left out"
if {$cells == 0} {
    finish
}

puts [format "      %-8s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach flavour $flavours {
    puts [format "      %-8s %8d %7.1f%% %12.1f %7.1f%%" $flavour $count($flavour) \
        [expr {100.0 * $count($flavour) / $cells}] $area($flavour) \
        [expr {100.0 * $area($flavour) / $cell_area}]]
}

set unknown_masters [lsort -unique $unknown]
item flavours_known [expr {[llength $unknown] == 0}] \
    "[llength $unknown] cells of no known flavour [lrange $unknown_masters 0 4]"

set share [expr {100.0 * $count(SLVT) / $cells}]
item slvt_share [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of standard cells are SLVT (%d, limit %.0f%%)" $share $count(SLVT) $slvt_limit]

finish
