# a netlist with the first lock-up latch taken out: the flop behind it reads the launching flop directly
source scripts/read_design.tcl

set latch [$block findInst scan_lockup_0]
if {$latch eq "NULL"} {
    error "no lock-up latch scan_lockup_0"
}
set launch [[$latch findITerm D] getNet]
set bypassed [[$latch findITerm Q] getNet]
puts "removed [$latch getName] between [$launch getName] and [$bypassed getName]"
foreach iterm [$bypassed getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $launch
}
odb::dbInst_destroy $latch

write_verilog $::env(CHECK_NETLIST)
