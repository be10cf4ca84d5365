# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm test_scan_en] getNet]

# Collect every flop but the synchronizer stages
set flops {}
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[string match *sync_stage* [$inst getName]]} {
        incr kept
        continue
    }
    lappend flops $inst
}

# Swap each for its SDFH (or SDFL) twin by hand, since the flow's scan_replace
# fails on ASAP7. The twins have only QN, like the DFFHQN cells that synthesis
# maps to, so the logic keeps its polarity.
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QNx([0-9])_} $master_name {SDF\1x\2_} twin_name]} {
        utl::error FLW 931 "$name is a $master_name, which has no scan twin."
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        utl::error FLW 932 "No master $twin_name for $name."
    }

    # Replace the instance under its own name
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped to scan twins, $kept synchronizer stages kept"
