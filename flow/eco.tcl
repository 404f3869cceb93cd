set block [ord::get_db_block]
time_shift_mode

# sign-off's parasitics of this layout where they are newer than it, else an extraction of
# the routes with the platform's rules
set scenes [lmap scene [sta::scenes] { $scene name }]
proc read_extraction {spef} {
    global scenes
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $spef
    foreach scene $scenes {
        read_spef -corner $scene $spef
    }
}
set spef_dir $::env(ECO_SPEF_DIR)
set fresh 1
foreach corner $corners {
    set spef $spef_dir/$corner_suffix($corner).spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $stage_input]} {
        set fresh 0
    }
}
if {$fresh} {
    puts "eco: parasitics from $spef_dir"
    foreach scene $scenes {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene $spef_dir/$corner_suffix($corner).spef
    }
} else {
    puts "eco: parasitics extracted from the routes"
    read_extraction $flow_dir/6_eco_before.spef
}

# port budgets count from the clock arrivals on these parasitics, as at sign-off
set ::clock_tree_built 1
read_modes
foreach mode {shift flow} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# what is left to fix, in both modes at every corner; hold counts as missed under 30 ps, because
# this extraction read 19 ps more hold than sign-off's at an SRAM data pin at the fast corner
set hold_floor 0.03
# what is left to fix, in both modes at every corner
proc misses {} {
    set found {}
    foreach mode {flow shift} {
        set_mode $mode
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            if {[string match shift_* $scene] != [string equal $mode shift]} continue
            set setup [sta::worst_slack -max -scene $scene]
            set hold [sta::worst_slack -min -scene $scene]
            puts [format "eco: %s setup %.3f ns, hold %.3f ns" $scene $setup $hold]
            if {$setup < 0} { lappend found [format "setup %.3f ns in %s" $setup $scene] }
            if {$hold < $::hold_floor} { lappend found [format "hold %.3f ns in %s" $hold $scene] }
        }
    }
    set_mode flow
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    if {$slew} { lappend found "$slew slew limits" }
    if {$capacitance} { lappend found "$capacitance capacitance limits" }
    return $found
}
set before [misses]
if {![llength $before]} {
    puts "eco: nothing to fix, the database stays as it is"
    exit 0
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

# repair as the route stage does, but with small margins: every end under the hold margin gets
# padded, and a margin of 0.05 ns put 636 buffers on 9 missed ends
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_floor
set_mode shift
repair_timing -hold -hold_margin $hold_floor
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
detailed_route -output_drc $flow_dir/6_eco_drc.rpt -verbose 0
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# what is left, on an extraction of the new routes
read_extraction $flow_dir/6_eco_after.spef
set after [misses]
puts "eco: left after repair: [expr {[llength $after] ? [join $after {, }] : "nothing"}]"

source flow/final.tcl
