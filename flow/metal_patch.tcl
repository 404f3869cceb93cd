source flow/extract.tcl
source flow/metal_settings.tcl
time_shift_mode

set ::clock_tree_built 1
read_modes
foreach mode {shift flow} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# the spare cells that the patch uses, with their connections
set block [ord::get_db_block]
set handle [open $::env(METAL_EDITS)]
set used {}
foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "connect" && [string match spare_* [lindex $line 1]]} {
        dict set used [lindex $line 1] 1
    }
}
close $handle
foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal patch: no spare $name" }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts "metal patch: $name [[$inst getMaster] getName] [join $pins { }]"
}

# setup and hold on the patch's own extraction, against the release's hold floor; only spare
# inverter pairs could mend a hold miss, so a miss stops the stage
read_corner_parasitics [extract_corners $flow_dir/9_metal]
set missed {}
set handle [open $flow_dir/9_metal_timing.rpt w]
foreach mode {flow shift} {
    set_mode $mode
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        if {[string match shift_* $scene] != [string equal $mode shift]} continue
        set setup [sta::worst_slack -max -scene $scene]
        set hold [sta::worst_slack -min -scene $scene]
        puts $handle [format "%-12s setup %7.3f ns  hold %7.3f ns" $scene $setup $hold]
        puts [format "metal patch: %s setup %.3f ns, hold %.3f ns" $scene $setup $hold]
        if {$setup < 0} { lappend missed [format "setup %.3f ns in %s" $setup $scene] }
        if {$hold < $hold_floor} { lappend missed [format "hold %.3f ns in %s" $hold $scene] }
    }
}
set_mode flow
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts $handle "slew limits missed: $slew, capacitance limits missed: $capacitance"
if {$slew} { lappend missed "$slew slew limits" }
if {$capacitance} { lappend missed "$capacitance capacitance limits" }

# the paths through the patch, at each corner
set patch_pins [get_pins -quiet [lmap name [dict keys $used] { string cat $name /* }]]
close $handle
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    if {[string match shift_* $scene]} continue
    report_checks -through $patch_pins -path_delay max -scene $scene -group_path_count 3 -digits 3 >> $flow_dir/9_metal_paths.rpt
    report_checks -through $patch_pins -path_delay min -scene $scene -group_path_count 3 -digits 3 >> $flow_dir/9_metal_paths.rpt
}
check_antennas
puts "metal patch: left: [expr {[llength $missed] ? [join $missed {, }] : "nothing"}]"
if {[llength $missed]} { error "metal patch: [join $missed {, }]" }
write_verilog -remove_cells $fill_cells $flow_dir/9_metal.v
