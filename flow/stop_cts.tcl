# =============================================================================
# stop_cts.tcl : clock tree, SRAM clock taps and timing repair
# =============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/stop_repair.tcl
set_thread_count $thread_count

set build   $::env(STOP_BUILD)
set sdc     $::env(STOP_SDC)
set reports $build/reports
file mkdir $reports

suppress_message STA 1212
suppress_message STA 1140

read_db $build/4_place.odb
drop_regions
read_lef [kit_lef SLVT]
load_corners {ss ff}

source $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_dont_use [concat $backend_dont_use $slvt_cells]

# The platform estimates clock wires at 51 ohm/um. Trunk and branch nets are
# routed on M5 and M6 only, and their mean stands for every clock wire.
set_wire_rc -clock -layers {M5 M6}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# far ahead of the flops. Their clock pins are taken off the net here and
# tapped from the register tree once it is built.
set clock_net [[$block findBTerm fclk] getNet]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# The platform's dummy load inverter has no master in the database, so no
# dummy loads are used. Clusters of 30 flops within 45 um end the register tree one level earlier
# than clusters of 24 within 40 um (187 leaves against 234).
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size 30 -sink_clustering_max_diameter 45 \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L \
    -apply_ndr none -repair_clock_nets -dont_use_dummy_load

legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock gate and SRAM taps
# -----------------------------------------------------------------------------

source $flow_dir/stop_clock.tcl

# The tree builder takes the clock gates for macros and gives them a tree of
# their own beside the register tree, with a split buffer ahead of the
# register tree's root, so every flop sees one buffer more than it needs.
# The gates are taken off their tree, its unloaded buffers are removed and the
# register tree's root hangs straight on the clock port. The gates start on
# the port's net and are moved to their taps below.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        [$inst findITerm CLK] disconnect
    }
}

set pruned 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set output [output_iterm $inst]
        if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr pruned
            set found 1
        }
    }
}

set port_loads [$clock_net getITerms]
if {[llength $port_loads] == 1} {
    set split [[lindex $port_loads 0] getInst]
    set split_net [[output_iterm $split] getNet]
    set moved_loads {}
    foreach iterm [$split_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend moved_loads $iterm
        }
    }
    foreach iterm $moved_loads {
        $iterm disconnect
        $iterm connect $clock_net
    }
    puts "split buffer [$split getName] removed, [llength $moved_loads] loads on the port's net"
    odb::dbInst_destroy $split
    odb::dbNet_destroy $split_net
} else {
    puts "clock port drives [llength $port_loads] pins:"
    foreach iterm $port_loads {
        puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

# The clock pin lies on the south edge, 80 um below the tree's root. A
# buffer at the pin drives that run, which the port's own driver would
# otherwise take with over 100 ps of slew.
set pin_box [[lindex [[$block findBTerm fclk] getBPins] 0] getBBox]
set root_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads $iterm
    }
}
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_pin_fclk]
set root_net [odb::dbNet_create $block clknet_pin_fclk]
$root_net setSigType CLOCK
foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $root_net
}
[$pin_buffer findITerm A] connect $clock_net
[$pin_buffer findITerm Y] connect $root_net
$pin_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + round(1.5 * $dbu)}]
$pin_buffer setPlacementStatus PLACED

foreach gate $gates {
    [$gate findITerm CLK] connect $root_net
}
puts "clock gates taken off their tree, $pruned unloaded buffers removed"
split_clock_leaves $block 55 40
legalize
estimate_parasitics -placement

balance_clock $clock_net $gates $srams 0 4 {} {
    legalize
    estimate_parasitics -placement
}

clock_cells_to_straps $block 0.5 {
    legalize
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the flops once the tree exists.
load_constraints $sdc 1
estimate_parasitics -placement

puts [format "after the tree: setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -corner ss -max] [worst_slack -corner ff -min]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_cts_setup_before_repair.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 > $reports/5_cts_hold_before_repair.txt

repair_stop 10 10
legalize
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc clock_summary {stream srams} {
    foreach corner {ss ff} {
        set times {}
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == CLK"] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            lappend times [expr {$corner eq "ss" ? $late : $early}]
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $stream [format "%-4s flops %5d  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
            $corner [llength $times] $mean [lindex $times 0] [lindex $times end] \
            [expr {[lindex $times end] - [lindex $times 0]}]]
        foreach sram $srams {
            set pin [get_pins [$sram getName]/clk]
            set time [get_property $pin [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]]
            puts $stream [format "     %-44s %6.1f ps  (%+.1f)" [$sram getName] $time [expr {$time - $mean}]]
        }
    }
}

set stream [open $reports/5_cts_clock.txt w]
puts $stream "Clock arrivals, late at SS and early at FF"
clock_summary $stream $srams
close $stream
puts [exec cat $reports/5_cts_clock.txt]
report_clock_skew -digits 1 >> $reports/5_cts_clock.txt

report_stop 5_cts $reports
write_db $build/5_cts.odb
