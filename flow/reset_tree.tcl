# core reset tree built again after placement
# Timing-driven placement can string the core reset net into chains of buffers that each split off
# one or two reset pins, and one such chain missed the recovery check at the DRAM port registers by
# 3 ns. Every buffer below the synchronizer's bypass is removed, and the net is buffered again by
# fanout from its loads' places.
set block [ord::get_db_block]
set bypass [$block findInst ${reset_sync_centred}.u_bypass]
if {$bypass eq "NULL"} {
    error "no bypass mux ${reset_sync_centred}.u_bypass"
}
set nets [list [[$bypass findITerm X] getNet]]
set names {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend names [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
    }
}
if {![llength $names]} {
    error "no buffers found below ${reset_sync_centred}.u_bypass"
}
remove_buffers {*}$names
puts "core reset tree: [llength $names] buffers removed"

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
