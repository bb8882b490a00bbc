# =============================================================================
# handoff_sdc.tcl : standalone hand-off copy of one mode's SDC
# =============================================================================

# Run twice as: openroad -exit -no_init scripts/handoff_sdc.tcl, with
# HANDOFF_STEP write and then check, and HANDOFF_DB, HANDOFF_SPEF, HANDOFF_SDC,
# HANDOFF_OUT and, for the top, HANDOFF_MACRO_LIB (the stop's Liberty view,
# @ standing for the corner code).

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common.tcl
set_thread_count $thread_count

set database  $::env(HANDOFF_DB)
set spef      $::env(HANDOFF_SPEF)
set flow_sdc  $::env(HANDOFF_SDC)
set output    $::env(HANDOFF_OUT)
set step      $::env(HANDOFF_STEP)
set draft     $output.draft
set macro_lib [expr {[info exists ::env(HANDOFF_MACRO_LIB)] ? $::env(HANDOFF_MACRO_LIB) : ""}]
set corners   {ss tt ff}

suppress_message STA 1212
suppress_message STA 1140

# -----------------------------------------------------------------------------
# Database, libraries and parasitics
# -----------------------------------------------------------------------------

read_db $database

define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [kit_libs $corner_code($corner) SLVT]] {
        read_liberty -corner $corner $lib
    }
    if {$macro_lib ne ""} {
        read_liberty -corner $corner [string map [list @ $corner_code($corner)] $macro_lib]
    }
}

# Each corner reads the SPEF on its own, as in the flow's final stage.
foreach corner $corners {
    read_spef -corner $corner $spef
}

proc slacks {corners} {
    set figures {}
    foreach corner $corners {
        foreach side {max min} {
            lappend figures [format %.3f [worst_slack -corner $corner -$side]]
            lappend figures [format %.3f [total_negative_slack -corner $corner -$side]]
        }
    }
    return $figures
}

# -----------------------------------------------------------------------------
# Check of the copy
# -----------------------------------------------------------------------------

# The copy is read alone in an openroad run of its own, and must give the worst and
# total negative slacks that the flow's constraints gave at every corner.
if {$step eq "check"} {
    read_sdc $draft
    set copy_slacks [slacks $corners]
    set stream [open $draft.slacks]
    set flow_slacks [string trim [read $stream]]
    close $stream
    puts "handoff_sdc: [file tail $output], setup and hold WNS and TNS at $corners"
    puts "handoff_sdc:   flow $flow_slacks"
    puts "handoff_sdc:   copy $copy_slacks"
    if {$flow_slacks ne $copy_slacks} {
        error "handoff_sdc: [file tail $output] times differently from its flow constraints"
    }
    file delete $draft.slacks
    file rename -force $draft $output
    exit
}

# -----------------------------------------------------------------------------
# Flow constraints
# -----------------------------------------------------------------------------

# Read as the flow reads them after the tree, so that at_mean_arrival picks
# the register nearest the mean arrival at all three corners at once.
set ::clock_tree_built 1
source $flow_sdc
set flow_slacks [slacks $corners]

set references {}
foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        error "handoff_sdc: two reference pins for $clock in $flow_sdc"
    }
    dict set references $clock $pin
}

# -----------------------------------------------------------------------------
# Copy with the flow-only parts resolved
# -----------------------------------------------------------------------------

set stream [open $flow_sdc]
set text [read $stream]
close $stream

if {![regexp {^#[^\n]*\n# *(\S+) : ([^\n]*)\n#[^\n]*\n} $text banner file_name description]} {
    error "handoff_sdc: $flow_sdc has no banner"
}
set text [string range $text [string length $banner] end]

regsub -all -line {^[ \t]*source[ \t]+\S*/signoff/sdc\.tcl[ \t]*\n} $text {} text

# The routed database has its tree, so clocks are propagated without a condition.
regsub -all {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*\n\s*(set_propagated_clock[^\n]*)\n\s*\}} \
    $text {\1} text
if {![regexp {set_propagated_clock} $text]} {
    set last_clock_line 0
    foreach line [regexp -all -inline -indices -line {^(?:create_clock|set_clock_uncertainty|set_clock_latency)[^\n]*$} $text] {
        set last_clock_line [lindex $line 1]
    }
    if {$last_clock_line == 0} {
        error "handoff_sdc: no clock in $flow_sdc"
    }
    set text "[string range $text 0 $last_clock_line]\nset_propagated_clock \[all_clocks\][string range $text [expr {$last_clock_line + 1}] end]"
}

foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {
    if {[dict exists $references $clock]} {
        set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    } else {
        set words "\[list -clock $clock\]"
    }
    set text [string map [list $call $words] $text]
}

foreach construct {::clock_tree_built at_mean_arrival mean_clock_arrival ::env /opt/} {
    if {[string first $construct $text] >= 0} {
        error "handoff_sdc: '$construct' is left in the copy of $flow_sdc"
    }
}
if {[regexp -line {^\s*source\s} $text]} {
    error "handoff_sdc: the copy of $flow_sdc still sources another file"
}

set lines [list \
    "# =============================================================================" \
    "# $file_name : $description, generated by scripts/handoff_sdc.tcl" \
    "# =============================================================================" \
    "" \
    "# Copy of $flow_sdc for the routed database" \
    "# $database. Clocks are propagated, and port delays count" \
    "# from the register clock pin nearest the mean clock arrival at the SS, TT" \
    "# and FF corners:"]
dict for {clock pin} $references {
    lappend lines "#   $clock  $pin"
}
set header [join $lines "\n"]

file mkdir [file dirname $output]
file delete $output
set stream [open $draft w]
puts -nonewline $stream "$header\n$text"
close $stream
set stream [open $draft.slacks w]
puts $stream $flow_slacks
close $stream
