# SRAM clock pins one level up the tree
# Each SRAM clock pin leaves its leaf buffer for the net that feeds that buffer, so that the SRAM
# is clocked ahead of the registers that capture its read data and the hold of its inputs grows.
# A leaf buffer left without a sink is removed.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set_case_analysis 0 [get_ports scan_mode]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {A_CLK B_CLK}} continue
        set name [$inst getName]/$pin_name
        set before [get_property [get_pins $name] arrival_max_rise]
        set leaf [$iterm getNet]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            puts "sram tap: $name stays, its leaf is not driven by a clock buffer"
            continue
        }
        set leaf_buffer [$driver getInst]
        set upper [[$leaf_buffer findITerm A] getNet]
        $iterm disconnect
        $iterm connect $upper
        set loads 0
        foreach other [$leaf getITerms] {
            if {[$other isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $leaf_buffer
            odb::dbNet_destroy $leaf
        }
        estimate_parasitics -placement
        set after [get_property [get_pins $name] arrival_max_rise]
        puts [format "sram tap: %s from %.3f ns to %.3f ns on %s" $name $before $after [$upper getName]]
    }
}
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
report_setup_by_clock $flow_dir/4_cts_taps
