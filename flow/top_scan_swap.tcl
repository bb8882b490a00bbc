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

# Each stop chain end passes two flops of the top: one in the spine at the
# foot of the channel between stops 1 and 2, which holds the scan ports, and
# one in the spine at the stop's pin. The run between them, up to 300 um
# along the spine, then has a whole cycle, the ports keep only the 140 um of
# the channel, and the stop pins only a few microns of wire. Each flop takes its input on D and SI alike, so it
# samples in both modes. The two inverting bits at each end leave the chain
# of the same sense, four bits longer.
set clock_net   [[$block findBTerm fclk] getNet]
set spine_group [$block findGroup spine]

# The flop that drives the run takes the strongest drive of its kind.
proc retime_flop {name drive input {output ""}} {
    global block db clock_net scan_enable spine_group
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    if {$output eq ""} {
        set output [odb::dbNet_create $block ${name}_q]
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $input
    [$flop findITerm SI] connect $input
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm QN] connect $output
    if {$spine_group ne "NULL"} {
        $spine_group addInst $flop
    }
    return $output
}

set retimed 0
for {set k 0} {$k < 8} {incr k} {
    set stop [$block findInst u_stop_$k]
    for {set bit 0} {$bit < 4} {incr bit} {
        set chain [expr {4 * $k + $bit}]

        set stop_pin [$stop findITerm "scan_in\[$bit\]"]
        set port_net [$stop_pin getNet]
        $stop_pin disconnect
        set run [retime_flop scan_in_port_$chain 4 $port_net]
        $stop_pin connect [retime_flop scan_in_stop_$chain 1 $run]

        set stop_pin [$stop findITerm "scan_out\[$bit\]"]
        set port_net [$stop_pin getNet]
        $stop_pin disconnect
        set stop_net [odb::dbNet_create $block scan_out_stop_${chain}_d]
        $stop_pin connect $stop_net
        set run [retime_flop scan_out_stop_$chain 4 $stop_net]
        retime_flop scan_out_port_$chain 1 $run $port_net
        incr retimed 4
    }
}
puts "top_scan_swap: $retimed retiming flops at the stop chain ends"
