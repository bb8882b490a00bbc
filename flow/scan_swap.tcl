# =============================================================================
# scan_swap.tcl : replace plain flops by scan flops
# =============================================================================

# Each DFFHQNxN becomes the SDFHxN of the same drive and Vt. Both have only
# QN and the same inversion, so the function is kept. SE goes to scan_en and
# SI stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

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
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set leftover 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr leftover
    }
}
puts "scan_swap: $swapped flops replaced by SDFH, $leftover plain flops left"
if {$leftover} {
    error "scan_swap: flops without a scan twin remain"
}
