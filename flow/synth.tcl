# =============================================================================
# synth.tcl : Yosys synthesis to the ASAP7 LVT cells
# =============================================================================

# Run as: yosys -c flow/synth.tcl, with SYNTH_TOP, SYNTH_FILES, SYNTH_NETLIST
# and SYNTH_REPORTS in the environment. SYNTH_KEEP lists the modules whose
# hierarchy is kept and SYNTH_BLACKBOXES those read for their ports only.

yosys -import
source [file join [file dirname [info script]] common.tcl]

set top      $::env(SYNTH_TOP)
set files    $::env(SYNTH_FILES)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set keep     [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : ""}]
set boxes    [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set period   [expr {[info exists ::env(SYNTH_PERIOD)] ? $::env(SYNTH_PERIOD) : 909}]

# abc writes its scratch files under TMPDIR.
set ::env(TMPDIR) /tmp
file mkdir $reports [file dirname $netlist]

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

set libs [corner_libs ss]
set seq_lib [lsearch -inline $libs *SEQ_LVT_SS*]

# The SRAM and the clock gate cell stay black boxes from their Liberty.
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Arrays become flops. Every RAM of the design is an SRAM behind a wrapper.
set slang_args [list -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions \
    --no-implicit-memories]
foreach box $boxes {
    lappend slang_args --blackboxed-module $box
}
read_slang {*}$slang_args {*}$files

hierarchy -check -top $top

# Elaboration names each instance's module after the instance path.
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] \n]
foreach name $modules {
    foreach module $keep {
        if {$name eq $module || [string match "$module\$*" $name]} {
            setattr -mod -set keep_hierarchy 1 $name
        }
    }
}

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# The internal abc pass is skipped. Mapping is done once below, for delay.
synth -top $top -flatten -noabc

opt -purge

# Each flop takes the name of the RTL register it holds, so timing reports
# point at the source. Tcl's own rename hides the Yosys command of that name.
yosys rename -wire {t:$_*DFF*}

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# Each abc output sees the input of four BUFx2 cells.
set constraints [file join $reports abc.constr]
set stream [open $constraints w]
puts $stream "set_driving_cell [lindex $buffer_cell 0]"
puts $stream "set_load 3.898"
close $stream

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
abc -script $flow_home/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $period

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -top $top {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist

# Cell, flop and area counts of the flattened netlist
design -save mapped
flatten
set cells [tee -q -s result.string select -count t:*]
set flops [tee -q -s result.string select -count t:DFF* t:SDF*]
set gates [tee -q -s result.string select -count t:ICG*]
set macros [tee -q -s result.string select -count t:fakeram*]
tee -q -o $reports/synth_area.txt stat {*}$lib_args
design -load mapped

set area 0.0
set stream [open $reports/synth_area.txt]
foreach line [split [read $stream] \n] {
    if {[regexp {Chip area for (?:top )?module.*:\s+([0-9.]+)} $line -> value]} {
        set area $value
    }
}
close $stream

proc count_of {text} {
    regexp {(\d+) objects} $text -> number
    return $number
}

set stream [open $reports/synth_cells.txt w]
puts $stream [format "%-24s %s" top $top]
puts $stream [format "%-24s %s" cells [count_of $cells]]
puts $stream [format "%-24s %s" flops [count_of $flops]]
puts $stream [format "%-24s %s" clock_gates [count_of $gates]]
puts $stream [format "%-24s %s" macros [count_of $macros]]
puts $stream [format "%-24s %s" area_um2 $area]
close $stream
