# =============================================================================
# common.tcl : kit paths, libraries and corners for the flow
# =============================================================================

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The SRAM has one typical view only, so every corner reads the same file.
set sram_lib  $lib_dir/fakeram7_64x256.lib
set sram_lef  $lef_dir/fakeram7_64x256.lef
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef

proc kit_libs {corner vt} {
    global lib_dir
    set libs {}
    foreach group {AO OA SIMPLE} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $libs
}

proc kit_lef {vt} {
    global lef_dir
    return $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}

# Flops, clock buffers and most logic are LVT. SLVT may be named here later
# for binding paths only.
set logic_vts {LVT}

set corner_names {ss ff tt}
array set corner_code {ss SS ff FF tt TT}

proc corner_libs {corner} {
    global logic_vts corner_code sram_lib
    set libs {}
    foreach vt $logic_vts {
        lappend libs {*}[kit_libs $corner_code($corner) $vt]
    }
    lappend libs $sram_lib
    return $libs
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# DFFHQx4 has no scan twin. The rest follow the kit's own list.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell  {TIELOx1_ASAP7_75t_L L}
set buffer_cell   {BUFx2_ASAP7_75t_L A Y}
set tap_cell      TAPCELL_ASAP7_75t_L
set site_name     asap7sc7p5t

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set min_route_layer M2
set max_route_layer M6

# -----------------------------------------------------------------------------
# Detailed routing with a bounded tail
# -----------------------------------------------------------------------------

# The router's violation report names each marker as "violation type: ..."
# followed by a "srcs:" line with the nets and instances it touches.
proc drc_report_markers {file} {
    set count 0
    set fh [open $file r]
    while {[gets $fh line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr count
        }
    }
    close $fh
    return $count
}

proc drc_report_nets {file} {
    set nets {}
    set fh [open $file r]
    while {[gets $fh line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> srcs]} {
            foreach src [split [string trim $srcs]] {
                if {[string match net:* $src]} {
                    lappend nets [string range $src 4 end]
                }
            }
        }
    }
    close $fh
    return [lsort -unique $nets]
}
