# =============================================================================
# scan_stitch.tcl : four scan chains in placement order
# =============================================================================

# The flops are cut into four strips of equal count, west to east, one chain
# each. A chain starts at its scan_in pin on the south edge and snakes north
# through bands of twenty rows. The RTL ties the scan_out ports low, so each
# port is moved to a new net driven by a buffer from the last flop. Within a
# strip the flops of each gated clock are stitched together, so that a chain
# crosses between the gated and free trees only once for each gate.

set block [ord::get_db_block]
set db [ord::get_db]
set chains 4
set band [expr {20 * 270}]

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $x $y $inst $clock]
    }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]

set buffer_master [$db findMaster [lindex $buffer_cell 0]]
set old_nets {}
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Serpentine order in each clock domain, the free clock first
    set domains [dict create fclk {}]
    foreach flop $strip {
        lassign $flop x y inst clock
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        dict lappend domains $clock [list $row $along $inst]
    }
    set order {}
    dict for {clock keyed} $domains {
        lappend order {*}[lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    }

    # Scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    # Chain
    foreach item $order {
        set inst [lindex $item 2]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [net_of $block [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # Scan output, through a buffer of its own on a new port net
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        lappend old_nets $old_net
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm [lindex $buffer_cell 1]] connect $previous
    [$buffer findITerm [lindex $buffer_cell 2]] connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 1000}]
    $buffer setPlacementStatus PLACED

    lappend report [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $order] $chain $chain]
}

# The tie that drove the scan outputs goes once nothing else uses it.
foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}

foreach line $report {
    puts "scan_stitch: $line"
}
