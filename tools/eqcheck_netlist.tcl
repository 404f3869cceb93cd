# placed netlist for the equivalence job, without the scan outputs that the reference lacks
read_db $::env(EQ_PLACED_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQ_NETLIST)
