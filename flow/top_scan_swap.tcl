# =============================================================================
# top_scan_swap.tcl : top scan flops and stop chain retiming flops
# =============================================================================

# Sourced by top_place.tcl before global placement. Each DFFHQNxN becomes
# the SDFHxN of the same drive and Vt with SE on scan_en, and keeps the
# placement group of the floorplan. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# =============================================================================
# Swap
# =============================================================================

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

set leftover 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr leftover
    }
}
puts "top_scan_swap: $swapped flops replaced by SDFH, $leftover plain flops left"
if {$leftover} {
    error "top_scan_swap: flops without a scan twin remain"
}

# =============================================================================
# Retiming flops
# =============================================================================

# Each stop chain enters through a flop of its own in the spine at the
# stop's scan_in pin, and leaves through another at its scan_out pin. The
# run between the channel pins and a far stop takes about 300 ps, so each
# port then has a whole cycle to reach the spine or to come back from it.
# Each flop takes its input on D and SI alike, so it samples in both modes,
# and adds one inverting bit to the chain, which stays of the same sense.
# The output flop drives the first 100 um of the run to the port, so it is
# taken at the strongest drive of its kind.
set retime_master(in)  [$db findMaster SDFHx1_ASAP7_75t_L]
set retime_master(out) [$db findMaster SDFHx4_ASAP7_75t_L]
set clock_net     [[$block findBTerm fclk] getNet]
set spine_group   [$block findGroup spine]

proc retime {name stop_pin direction} {
    global block retime_master clock_net scan_enable spine_group
    set outer_net [$stop_pin getNet]
    $stop_pin disconnect
    set flop [odb::dbInst_create $block $retime_master($direction) $name]
    set inner_net [odb::dbNet_create $block ${name}_stop]
    $stop_pin connect $inner_net
    if {$direction eq "in"} {
        set input $outer_net
        set output $inner_net
    } else {
        set input $inner_net
        set output $outer_net
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $input
    [$flop findITerm SI] connect $input
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect $output
    if {$spine_group ne "NULL"} {
        $spine_group addInst $flop
    }
}

set retimed 0
for {set k 0} {$k < 8} {incr k} {
    set stop [$block findInst u_stop_$k]
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 * $k + $bit}]
        retime scan_in_retime_$chain [$stop findITerm "scan_in\[$bit\]"] in
        retime scan_out_retime_$chain [$stop findITerm "scan_out\[$bit\]"] out
        incr retimed 2
    }
}
puts "top_scan_swap: $retimed retiming flops at the stop chain ends"
