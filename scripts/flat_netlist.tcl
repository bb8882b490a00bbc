# =============================================================================
# flat_netlist.tcl : netlist and placement parasitics of one level
# =============================================================================

# Run as: openroad -exit -no_init scripts/flat_netlist.tcl with FLAT_DB
# naming a placed or later database, FLAT_NETLIST the Verilog to write and,
# optionally, FLAT_SPEF the parasitics to estimate from the cell positions.

source [file dirname [info script]]/../flow/common.tcl

set source_db $::env(FLAT_DB)
set netlist   $::env(FLAT_NETLIST)
set spef      [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : ""}]

# Prepends one comment line, so that a reader can tell where the file came from.
proc stamp {path line} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set stream [open $path.tmp w]
    puts $stream $line
    puts -nonewline $stream $text
    close $stream
    file rename -force $path.tmp $path
}

read_db $source_db
file mkdir [file dirname $netlist]

write_verilog -remove_cells {FILLER* TAPCELL*} $netlist
stamp $netlist "// Written by scripts/flat_netlist.tcl from $source_db"

if {$spef eq ""} {
    exit
}

# -----------------------------------------------------------------------------
# Parasitics estimated from placement
# -----------------------------------------------------------------------------

foreach lib [concat [kit_libs SS LVT] [kit_libs SS RVT] [kit_libs SS SLVT] $sram_lib] {
    read_liberty $lib
}

# Clock nets take the clock wire model, as in the flow.
foreach clock {fclk pclk} {
    if {[llength [get_ports -quiet $clock]]} {
        create_clock -name $clock -period 1000 [get_ports $clock]
    }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
stamp $spef "// Estimated from cell positions in $source_db by scripts/flat_netlist.tcl"
