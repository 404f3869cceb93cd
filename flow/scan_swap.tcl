# each flop becomes its scan twin; SCD and SCE stay open until the chains are stitched

# swapMaster refuses masters with other pins, so the twin is a new instance in the same nets
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists scan_twin($master_name)]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin($master_name)] ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
puts "scan swap: $swapped flops"
