# =============================================================================
# held_passes.tcl : routing passes on a routed block with every other wire held
# =============================================================================

# Sourced after common.tcl. A pass routes a list of nets with every other
# wire held (flow/held_route.py, in a session of its own from the block's
# DEF) and splices their wiring into a copy of the database
# (flow/splice_wires.py). A marker pass routes again the nets that the
# router's markers name, with every net near a marker.
#
# The caller sets:
#   held_lefs          technology, cell and block LEFs
#   held_layers        signal routing layers, as in M2-M6
#   held_clock_layers  clock routing layers
#   held_work          folder of the pass files
#   held_drc_prefix    report path prefix; a pass writes PREFIX_TAG.rpt

proc held_write_list {file items} {
    set stream [open $file w]
    foreach item $items {
        puts $stream $item
    }
    close $stream
}

proc held_count_lines {file} {
    set stream [open $file]
    set count 0
    while {[gets $stream line] >= 0} {
        if {[string trim $line] ne ""} {
            incr count
        }
    }
    close $stream
    return $count
}

# One pass: DEF of the block to route, file of nets without wires, file of
# new or moved cells, an earlier router report or "", and the database to
# splice into. Returns the router's markers; the result is
# $held_work/spliced_TAG.odb and the nets routed are listed in
# $held_work/routed_TAG.txt.
proc held_pass {tag def nets cells markers target} {
    global held_lefs held_layers held_clock_layers held_work held_drc_prefix flow_dir thread_count
    set drc ${held_drc_prefix}_$tag.rpt
    foreach {name value} [list \
        HELD_LEFS [join $held_lefs] HELD_DEF $def HELD_NETS $nets HELD_CELLS $cells \
        HELD_MARKERS $markers HELD_ROUTED $held_work/routed_$tag.txt \
        HELD_OUTPUT $held_work/held_$tag.odb HELD_DRC $drc \
        HELD_LAYERS $held_layers HELD_CLOCK_LAYERS $held_clock_layers HELD_ADJUST "" \
        THREADS $thread_count \
        SPLICE_TARGET $target SPLICE_SOURCE $held_work/held_$tag.odb \
        SPLICE_NETS $held_work/routed_$tag.txt SPLICE_OUTPUT $held_work/spliced_$tag.odb] {
        set ::env($name) $value
    }
    file delete $held_work/held_$tag.odb $held_work/spliced_$tag.odb $drc
    exec openroad -threads $thread_count -python -exit $flow_dir/held_route.py >@ stdout 2>@ stderr
    exec openroad -threads 1 -python -exit $flow_dir/splice_wires.py >@ stdout 2>@ stderr
    if {![file exists $drc]} {
        error "held_pass: the router wrote no $drc"
    }
    set count [drc_report_markers $drc]
    puts "held_pass $tag: [held_count_lines $held_work/routed_$tag.txt] nets routed, $count router markers"
    return $count
}

# Marker passes on a routed database and its router report, up to
# max_passes. Returns {database markers passes nets}: the last database, its
# markers, the passes run and the nets routed in them.
proc held_marker_passes {database drc max_passes} {
    global held_work
    file mkdir $held_work
    set markers [drc_report_markers $drc]
    set passes 0
    set nets 0
    held_write_list $held_work/none.txt {}
    while {$markers > 0 && $passes < $max_passes} {
        incr passes
        set tag markers$passes
        set def $held_work/before_$tag.def
        set script $held_work/def_$tag.tcl
        set stream [open $script w]
        puts $stream [list read_db $database]
        puts $stream [list write_def $def]
        close $stream
        exec openroad -threads 1 -exit -no_init $script >@ stdout 2>@ stderr
        set markers [held_pass $tag $def $held_work/none.txt $held_work/none.txt $drc $database]
        incr nets [held_count_lines $held_work/routed_$tag.txt]
        set database $held_work/spliced_$tag.odb
        set drc ${::held_drc_prefix}_$tag.rpt
    }
    return [list $database $markers $passes $nets]
}
