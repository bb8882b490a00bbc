# =============================================================================
# top_retrim.tcl : the top's own clock branches balanced again on the
# extracted wires of the routed block
# =============================================================================

# Sourced by top_reroute.tcl once the extracted wires are read. The tree
# stage (top_cts.tcl) brings each branch that clocks the top's flops
# (clock_local_N, clock_band_NAME) to the stops' clock pins plus the stops'
# mean flop latency, on global-route parasitics, with a chain of pad buffers
# in front of the branch buffer. Here each branch is judged on the extracted
# wires against the same target: where it is short by more than the
# tolerance, pad buffers are added in front of it (a BUFx4 gives about
# 26 ps), and the masters of its pad buffers are chosen again by trial, the
# one nearest the branch first. Arrivals are read late at SS.

set retrim_tolerance 3.0
set retrim_pad_delay 26.0
set retrim_masters {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8}
set retrim_serial 0

proc retrim_late {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq ""} {
        error "top_retrim: no clock arrival at $pin"
    }
    return $arrival
}

proc retrim_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [retrim_late $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# {branch flop_pins} for every branch of the top's own flops
proc retrim_branches {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(local_\d|band_\w+)$} [$inst getName]]} continue
        set flops [tree_flops $inst]
        if {![llength $flops]} {
            error "top_retrim: branch [$inst getName] clocks no flop"
        }
        lappend found [list [$inst getName] $flops]
    }
    if {[llength $found] == 0} {
        error "top_retrim: no branch of the top's flops found"
    }
    return [lsort -index 0 $found]
}

# The stops' clock pins, their mean late arrival, plus the stops' mean flop
# latency from the SS view
proc retrim_target {} {
    global views
    set pins {}
    for {set k 0} {$k < 8} {incr k} {
        lappend pins u_stop_$k/fclk
    }
    return [expr {[retrim_mean $pins] + [view_insertion [string map {@ SS} $views]]}]
}

# Largest distance of a branch from the target, ps
proc retrim_worst_error {} {
    set target [retrim_target]
    set worst 0.0
    foreach item [retrim_branches] {
        lassign $item branch flops
        set worst [expr {max($worst, abs([retrim_mean $flops] - $target))}]
    }
    return $worst
}

proc retrim_report {label} {
    set target [retrim_target]
    set parts {}
    foreach item [retrim_branches] {
        lassign $item branch flops
        lappend parts [format "%s %+.1f" [string map {clock_ ""} $branch] [expr {[retrim_mean $flops] - $target}]]
    }
    set line [format "clock branches, %s: target %.1f ps at SS; off by %s ps" $label $target [join $parts ", "]]
    puts $line
    return $line
}

# The pad buffers in front of a branch buffer, nearest first: each a
# clock_pad_* cell that drives only the next
proc retrim_pads {branch} {
    set block [ord::get_db_block]
    set pads {}
    set load [$block findInst $branch]
    while {1} {
        set net [[$load findITerm A] getNet]
        if {[llength [$net getITerms]] != 2} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} break
        lappend pads $driver
        set load $driver
    }
    return $pads
}

# Adds pad buffers in front of each branch that is short of the target by
# more than the tolerance: as many as cover the shortfall, since the trial
# below can only take delay back (a BUFx4 is the slowest of its masters, and
# the others save 3 to 11 ps each). Returns the number added.
proc retrim_add_pads {} {
    global retrim_tolerance retrim_pad_delay retrim_serial
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set target [retrim_target]
    set added 0
    foreach item [retrim_branches] {
        lassign $item branch flops
        set short [expr {$target - [retrim_mean $flops]}]
        if {$short <= $retrim_tolerance} continue
        set count [expr {int(ceil(($short - $retrim_tolerance) / $retrim_pad_delay))}]
        lassign [[$block findInst $branch] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            set net [[[$block findInst $branch] findITerm A] getNet]
            incr retrim_serial
            insert_buffer -net [$net getName] -load_pins [list $branch/A] -buffer_cell BUFx4_ASAP7_75t_L \
                -buffer_name clock_pad_retrim_$retrim_serial -net_name clock_pad_retrim_net_$retrim_serial \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr added
        }
    }
    return $added
}

# Chooses the pad buffers' masters by trial in the database, one position
# at a time from the branch outwards, until each branch is within 1.5 ps.
# Returns the number of buffers whose master changed.
proc retrim_swap_pads {} {
    global retrim_tolerance retrim_masters
    set db [ord::get_db]
    set target [retrim_target]
    set swapped 0
    foreach item [retrim_branches] {
        lassign $item branch flops
        set error [expr {abs([retrim_mean $flops] - $target)}]
        if {$error <= $retrim_tolerance} continue
        foreach pad [retrim_pads $branch] {
            if {$error < 1.5} break
            set was [[$pad getMaster] getName]
            set best $was
            foreach name $retrim_masters {
                set master ${name}_ASAP7_75t_L
                if {$master eq [[$pad getMaster] getName]} continue
                $pad swapMaster [$db findMaster $master]
                set now [expr {abs([retrim_mean $flops] - $target)}]
                if {$now < $error - 0.3} {
                    set error $now
                    set best $master
                }
            }
            if {[[$pad getMaster] getName] ne $best} {
                $pad swapMaster [$db findMaster $best]
            }
            if {$best ne $was} {
                incr swapped
            }
        }
    }
    return $swapped
}
