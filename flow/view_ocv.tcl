# =============================================================================
# view_ocv.tcl : the stop's own derates in the checks of its timing view
# =============================================================================

# Sourced by stop_abstract.tcl and stop_views.tcl once write_timing_model has
# written a view, in the same session and with the view's clock. The raise is
# made only with VIEW_OCV = 1 (flow/ring_fabric.mk), the default.
#
# write_timing_model writes its arcs without derates, and a top that reads
# the view derates the view's delay arcs (clock to output) but not its setup
# and hold checks. The check of an input pin then leaves out the 5% derates
# on the stop's own clock tree and on the data path inside the stop, which
# flat timing counts. On runs 67 and 68 that was the difference between the
# top's sign-off (setup +4.3 ps at SS, hold +8.2 ps at FF) and flat I/O
# timing (-19.6 ps and -6.6 ps). Each check arc of the view is therefore
# raised by the loss of its pin's slack under the fabric's derates, with the
# pin's input delay at 0 against the clock's edge, rising and falling data
# apart. The delay arcs stay as written, since the top derates them.

# 1 where the flow asks for the raise (VIEW_OCV = 1), 0 where it does not.
proc view_ocv_enabled {} {
    if {![info exists ::env(VIEW_OCV)] || $::env(VIEW_OCV) eq "0" || $::env(VIEW_OCV) eq ""} {
        return 0
    }
    if {$::env(VIEW_OCV) ne "1"} {
        error "view_ocv: VIEW_OCV is $::env(VIEW_OCV), not 0 or 1"
    }
    return 1
}

# {port {max_rise S max_fall S min_rise S min_fall S}} in ps; a pin that
# reaches no check gets no entry.
proc view_ocv_slacks {ports} {
    set found {}
    foreach port $ports {
        set slacks {}
        foreach kind {max_rise max_fall min_rise min_fall} {
            set slack [get_property $port slack_$kind]
            if {$slack eq "" || abs($slack) > 1e6} {
                set slacks {}
                break
            }
            dict set slacks $kind $slack
        }
        if {[dict size $slacks]} {
            dict set found [get_full_name $port] $slacks
        }
    }
    return $found
}

# Raises the setup and hold checks of the Liberty view at path in place and
# returns the largest raise of each kind, in ps.
proc add_view_ocv {path clock} {
    set inputs [all_inputs -no_clocks]
    set_input_delay 0 -clock $clock $inputs
    set nominal [view_ocv_slacks $inputs]

    foreach side {early late} factor {0.95 1.05} {
        set_timing_derate -$side -cell_delay $factor
        set_timing_derate -$side -net_delay $factor
    }
    # The SRAM has only a typical view and takes 10%, as in the fabric's
    # flat checks.
    set srams [get_lib_cells -quiet */fakeram7_64x256]
    if {[llength $srams]} {
        set_timing_derate -early -cell_delay 0.90 $srams
        set_timing_derate -late -cell_delay 1.10 $srams
    }
    set derated [view_ocv_slacks $inputs]
    unset_timing_derate

    # Loss of slack: a setup check rises by the loss of setup slack, a hold
    # check by the loss of hold slack.
    set raise {}
    dict for {port slacks} $nominal {
        if {![dict exists $derated $port]} {
            error "view_ocv: $port has a check without the derates but none with them"
        }
        foreach {kind type edge} {max_rise setup rise max_fall setup fall min_rise hold rise min_fall hold fall} {
            set loss [expr {[dict get $slacks $kind] - [dict get $derated $port $kind]}]
            if {$loss < 0} {
                set loss 0.0
            }
            dict set raise $port $type $edge $loss
        }
    }

    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream

    set pin ""
    set type ""
    set edge ""
    set changed 0
    set largest(setup) 0.0
    set largest(hold) 0.0
    set output {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
            set type ""
        } elseif {[regexp {timing_type\s*:\s*"?(setup|hold)_(rising|falling)} $line -> found_type]} {
            set type $found_type
        } elseif {[regexp {timing_type} $line]} {
            set type ""
        } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> found_edge]} {
            set edge $found_edge
        } elseif {$type ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
            if {![dict exists $raise $pin]} {
                error "view_ocv: $pin has a $type check in the view but no slack at its port"
            }
            set loss [dict get $raise $pin $type $edge]
            set line "$head[format %.5f [expr {$value + $loss}]]$tail"
            set largest($type) [expr {max($largest($type), $loss)}]
            incr changed
        } elseif {$type ne "" && [regexp {values\(} $line]} {
            error "view_ocv: unread constraint table of $pin: $line"
        }
        lappend output $line
    }
    if {$changed == 0} {
        error "view_ocv: no setup or hold check found in $path"
    }

    set stream [open $path w]
    puts -nonewline $stream [join $output \n]
    close $stream
    puts [format "view_ocv: %d check values raised in %s, setup by up to %.1f ps, hold by up to %.1f ps" \
        $changed [file tail $path] $largest(setup) $largest(hold)]
    return [list $largest(setup) $largest(hold)]
}
