# a netlist with one chain link cut: the scan input of one flop is tied low
source scripts/read_design.tcl

set flops {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        lappend flops [$inst getName]
    }
}
if {[llength $flops] < 100} {
    error "only [llength $flops] flops have their scan input connected"
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set scan_input [$victim findITerm SCD]
puts "cut at [$victim getName], scan input from [[$scan_input getNet] getName]"

set low [odb::dbNet_create $block scan_cut_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_cut_tie]
[$tie findITerm L_LO] connect $low
$scan_input disconnect
$scan_input connect $low

write_verilog $::env(CHECK_NETLIST)
