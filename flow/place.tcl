source flow/port_registers.tcl

# global placement, then the scan chains by the places it found
global_placement -timing_driven -routability_driven -density 0.6
source flow/scan_stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs held by case analysis in a mode (the resets in shift), so
# every data input still without its own buffer gets one here
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [string match clk_* $port] || $port eq "scan_clk"} continue
    set loads [[$bterm getNet] getITerms]
    if {![llength $loads]} continue
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf* [[$first getMaster] getName]]} {
        set name [regsub -all {[][]} $port _]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_4 -buffer_name ${name}_port_buffer -net_name ${name}_port_net
        set first [[lindex [[$bterm getNet] getITerms] 0] getInst]
    }

    # timing repair after the clock tree removed the reset pins' buffers, so they are kept
    $first setDoNotTouch 1
}
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

detailed_placement
check_placement -verbose

# the run stops on a cell off the supplies
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} {
    error "$unpowered supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# the run stops on a gap in the constraints
set report $flow_dir/3_place_check_setup.rpt
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set handle [open $report]
set gaps [string trim [read $handle]]
close $handle
if {[regexp {Warning} $gaps]} {
    error "constraints leave gaps:\n$gaps"
}

estimate_parasitics -placement
report_setup_by_clock $flow_dir/3_place
report_design_area
