# =============================================================================
# route_clean.tcl : one pass on the markers that detailed routing left
# =============================================================================

# Reads ROUTE_IN and the router's report ROUTE_DRC_IN. With no marker the
# database is written unchanged. Otherwise the wires of every net that a
# marker names are removed and those nets routed again, the rest kept, in a
# session of its own: a second detailed_route in the session of the first
# left every marker of a small trial block in place, where a new session
# cleared them all. Writes ROUTE_OUT and the new report ROUTE_DRC_OUT.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
set_thread_count $thread_count

set db_in   $::env(ROUTE_IN)
set db_out  $::env(ROUTE_OUT)
set drc_in  $::env(ROUTE_DRC_IN)
set drc_out $::env(ROUTE_DRC_OUT)

if {![file exists $drc_in]} {
    error "route_clean: no router report $drc_in"
}

read_db $db_in
set markers [drc_report_markers $drc_in]
if {$markers == 0} {
    puts "route_clean: no marker in $drc_in"
    file copy -force $drc_in $drc_out
    write_db $db_out
    exit
}

set block [ord::get_db_block]
set cleared {}
foreach name [drc_report_nets $drc_in] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_clean: the report names net $name, which the database lacks"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend cleared $name
    }
}
puts "route_clean: $markers markers, wires of [llength $cleared] nets removed: $cleared"
if {[llength $cleared] == 0} {
    puts "route_clean: no marker names a routed signal net; the database is written unchanged"
    file copy -force $drc_in $drc_out
    write_db $db_out
    exit
}

detailed_route -output_drc $drc_out -droute_end_iter 20 -drc_report_iter_step 10 -verbose 1
puts "route_clean: [drc_report_markers $drc_out] markers left"

write_db $db_out
