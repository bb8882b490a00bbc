# =============================================================================
# clock_first_route.tcl : global route with the clock nets routed first
# =============================================================================

# The global router's overflow passes rip up and reroute clock nets like any
# other, and take them round crowded gcells: one branch net of the stop's
# register tree, whose 14 leaf buffers lie within 33 um by 20 um, was led
# 27 um south and back on M5 and M6 past the busy M6 band along the west
# edge, which put 53 ps of wire ahead of its leaves at SS. The clock nets are
# therefore routed alone first, on their own layers, with every other net's
# pins taken off. The other nets then get their pins back and are routed in
# one incremental pass around the clock routes, which that pass does not
# touch. Returns the count of nets routed in the second pass.
proc route_clock_first {congestion_report} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type in {CLOCK POWER GROUND}} continue
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        if {[llength $iterms] + [llength $bterms] < 2} continue
        foreach iterm $iterms { $iterm disconnect }
        foreach bterm $bterms { $bterm disconnect }
        lappend held [list $net $iterms $bterms]
    }
    set clock_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr clock_nets
        }
    }
    if {!$clock_nets} {
        error "route_clock_first: no clock net to route"
    }
    puts "clock-first route: $clock_nets clock nets alone, [llength $held] other nets held back"
    global_route -congestion_iterations 50 -verbose

    global_route -start_incremental
    foreach entry $held {
        lassign $entry net iterms bterms
        foreach iterm $iterms { $iterm connect $net }
        foreach bterm $bterms { $bterm connect $net }
    }
    global_route -end_incremental -congestion_report_file $congestion_report
    return [llength $held]
}
