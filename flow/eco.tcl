set block [ord::get_db_block]
time_shift_mode
source flow/extract.tcl

# port budgets count from the clock arrivals on extracted parasitics, as at sign-off
set ::clock_tree_built 1
read_modes
foreach mode {shift flow} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Hold counts as missed under 30 ps and is repaired to 40 ps. The floor covers the largest
# hold difference seen between this extraction and sign-off's, and the repair margin keeps a
# second round on the repaired database from finding anything to do.
set hold_floor 0.03
set hold_margin 0.04

# clk_core and clk_nand within 50 ps at the channel registers on the extraction, against the 100 ps
# limit; the tree builder balances them on estimated wires, and routing moved them 70 ps apart
set channel_floor 0.05
proc channel_difference {} {
    expr {[mean_latency clk_core u_nand*] - [mean_latency clk_nand u_nand*]}
}

proc misses {report} {
    global hold_floor channel_floor
    set found {}
    set handle [open $report w]
    set difference [channel_difference]
    puts $handle [format "channel registers: clk_core later than clk_nand by %.3f ns" $difference]
    puts [format "eco: channel registers, clk_core later than clk_nand by %.3f ns" $difference]
    if {abs($difference) > $channel_floor} { lappend found [format "channel clock difference %.3f ns" $difference] }
    foreach mode {flow shift} {
        set_mode $mode
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            if {[string match shift_* $scene] != [string equal $mode shift]} continue
            set setup [sta::worst_slack -max -scene $scene]
            set hold [sta::worst_slack -min -scene $scene]
            puts $handle [format "%-12s setup %7.3f ns  hold %7.3f ns" $scene $setup $hold]
            puts [format "eco: %s setup %.3f ns, hold %.3f ns" $scene $setup $hold]
            if {$setup < 0} { lappend found [format "setup %.3f ns in %s" $setup $scene] }
            if {$hold < $hold_floor} { lappend found [format "hold %.3f ns in %s" $hold $scene] }
        }
    }
    set_mode flow
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    puts $handle "slew limits missed: $slew, capacitance limits missed: $capacitance"
    close $handle
    if {$slew} { lappend found "$slew slew limits" }
    if {$capacitance} { lappend found "$capacitance capacitance limits" }
    return $found
}

# what the final database leaves, on its own extraction
read_corner_parasitics [extract_corners $flow_dir/7_eco]
set before [misses $flow_dir/7_eco_before.rpt]
if {![llength $before]} {
    puts "eco: nothing to fix, the database stays as it is"
    file copy -force $flow_dir/7_eco_before.rpt $flow_dir/7_eco_after.rpt
    write_verilog -remove_cells $fill_cells $flow_dir/7_eco.v
    return
}
puts "eco: to fix: [join $before {, }]"

# each net's pins and their cells' places, to find the nets that the repair touches
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set old_signatures [net_signatures]
set old_masters {}
foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

# repair with small margins, on the extraction of the routes; the earlier of the two channel
# trees first gets buffers ahead of its mux's functional input, as at the clock tree stage
remove_fillers
global_route -start_incremental
set added 0
while {abs([channel_difference]) > $channel_floor && $added < 4} {
    set early [expr {[channel_difference] < 0 ? "u_clk_core_mux" : "u_clk_nand_mux"}]
    set root [[[$block findInst $early.u_cell] findITerm A0] getNet]
    insert_buffer -net [$root getName] -buffer_cell sg13g2_buf_2 -buffer_name ${early}_eco_balance_$added -net_name ${early}_eco_balance_net_$added
    incr added
}
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
set_mode shift
repair_timing -hold -hold_margin $hold_margin
set_mode flow

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the touched nets lose their wires and are routed again
set touched 0
dict for {name pins} [net_signatures] {
    if {![dict exists $old_signatures $name] || [dict get $old_signatures $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/7_eco_drc.rpt -verbose 0
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
source flow/final.tcl

# what is left, on an extraction of the new routes, which the views take over
read_corner_parasitics [extract_corners $flow_dir/7_eco]
set after [misses $flow_dir/7_eco_after.rpt]
puts "eco: left after repair: [expr {[llength $after] ? [join $after {, }] : "nothing"}]"
