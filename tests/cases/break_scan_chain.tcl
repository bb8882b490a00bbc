# =============================================================================
# break_scan_chain.tcl : netlist with a cut chain and a stuck flop
# =============================================================================

# Run as: openroad -exit -no_init tests/cases/break_scan_chain.tcl with
# DAMAGE_IN naming the placed stop and DAMAGE_OUT the netlist to write.
# Chain 1 is cut at the scan input of its 100th flop, which the trace must
# find. The 200th flop of chain 2 gets its scan enable tied low, which leaves
# the chain whole for the trace and stops it shifting in simulation.

read_db $::env(DAMAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]

# Flops of one chain in order, through buffers as the flow leaves them
proc chain_flops {block chain count} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[llength $flops] < $count} {
        set next ""
        set frontier [list $net]
        while {$next eq "" && [llength $frontier] > 0} {
            set frontier [lassign $frontier current]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set next $inst
                    break
                }
                if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend frontier [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "chain $chain ends after [llength $flops] flops"
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

set cut [lindex [chain_flops $block 1 100] end]
[$cut findITerm SI] disconnect
puts "break_scan_chain: chain 1 cut at [$cut getName]"

set stuck [lindex [chain_flops $block 2 200] end]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] broken_scan_enable_tie]
set low [odb::dbNet_create $block broken_scan_enable]
[$tie findITerm L] connect $low
[$stuck findITerm SE] disconnect
[$stuck findITerm SE] connect $low
puts "break_scan_chain: chain 2 stuck at [$stuck getName]"

write_verilog $::env(DAMAGE_OUT)
