set block [ord::get_db_block]
time_shift_mode
source flow/extract.tcl
source flow/patch_settings.tcl
if {[info exists ::env(PATCH_SETTINGS)]} {
    source $::env(PATCH_SETTINGS)
}

set ::clock_tree_built 1
read_modes
foreach mode {shift flow} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# release state, to find what the patch moves and which nets it touches
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set release_signatures [net_signatures]
set release_masters {}
set release_places {}
foreach inst [$block getInsts] {
    dict set release_masters [$inst getName] [[$inst getMaster] getName]
    if {![[$inst getMaster] isFiller]} {
        dict set release_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

remove_fillers
global_route -start_incremental

# the functional patch: new cells and nets, rewired register inputs, dead gates swept
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}
proc patch_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}
# a name with a bus index is escaped as the flow's own register names are, so that the netlist,
# the DEF and the parasitics name the same instance
proc patch_cell {name master pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $net]
    }
}
proc patch_connect {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    set ::patch_released([[$iterm getNet] getName]) 1
    $iterm disconnect
    $iterm connect [find_net $net]
}
proc patch_remove {name master} {
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} { error "patch: $name is not a $master" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            set ::patch_released([[$iterm getNet] getName]) 1
        }
    }
    odb::dbInst_destroy $inst
}
proc patch_flop {name clock reset} {
    lappend ::patch_flops [list $name $clock $reset]
}
set ::patch_flops {}
source $::env(PATCH_EDITS)

# nets that the sweep left without a pin go, with their wires
set nets_removed 0
foreach name [array names ::patch_released] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr nets_removed
    }
}
puts "patch: $nets_removed nets removed"

# new cells start at the mean of the placed cells they connect to, and then move in turns to the
# mean of every cell they connect to, new ones included, so that a chain of new cells spreads
# along its way; nets of more than sixteen pins (resets, enables) pull no cell
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}
proc mean_place {inst cells} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach neighbour $cells {
        if {![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
    }
    return $count
}
proc place_near_neighbours {cells} {
    set waiting $cells
    while {[llength $waiting]} {
        set left {}
        foreach inst $waiting {
            if {![mean_place $inst [neighbours $inst]]} { lappend left $inst }
        }
        if {[llength $left] == [llength $waiting]} { error "patch: cells with no placed neighbour: [llength $left]" }
        set waiting $left
    }
    for {set turn 0} {$turn < 20} {incr turn} {
        foreach inst $cells {
            mean_place $inst [neighbours $inst]
        }
    }
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $release_masters [$inst getName]]} { lappend new_cells $inst }
}
place_near_neighbours $new_cells
puts "patch: [llength $new_cells] cells added"

# a large patch piles its cells up where its nets meet: the global placer then spreads the new
# cells from there, with every release cell fixed in its place
if {$patch_spread_density > 0} {
    set fixed {}
    foreach inst [$block getInsts] {
        if {[dict exists $release_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    global_placement -incremental -skip_io -density $patch_spread_density
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }
}
if {[llength $::patch_flops] || [llength $patch_chain_joins]} {
    source flow/patch_flops.tcl
}

# spare cells, in groups spread over the rows; each group has its own tie cells, no more than
# eight inputs on each, and its outputs left open
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
proc free_point {x y} {
    global macro_boxes
    set margin 20000
    foreach box $macro_boxes {
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return 0
        }
    }
    return 1
}
proc spare_input {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}
}
set core [$block getCoreArea]
set group 0
set spares {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {[$core xMin] + int(([$core dx]) * ($column + 0.5) / $spare_columns)}]
        set y [expr {[$core yMin] + int(([$core dy]) * ($row + 0.5) / $spare_rows)}]
        if {![free_point $x $y]} continue
        set inputs {}
        set members {}
        foreach {master count} $spare_group {
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_${master}_$index]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend members $inst
                foreach iterm [$inst getITerms] {
                    if {[spare_input $iterm]} { lappend inputs $iterm }
                }
            }
        }
        set tie 0
        for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
            set net [odb::dbNet_create $block spare_${group}_tie_net_$tie]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${group}_tie_$tie]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend members $cell
            incr tie
        }
        lappend spares {*}$members
        incr group
    }
}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[spare_input $iterm] && [$iterm getNet] eq "NULL"} { error "patch: spare input [$inst getName]/[[$iterm getMTerm] getName] left open" }
    }
}
# a spare's output has no net and its inputs meet only its group's tie cells, so no timing path
# of the design can pass through a spare
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "patch: spare output [$inst getName]/[[$iterm getMTerm] getName] is connected"
        }
        foreach other [$net getITerms] {
            if {![string match spare_* [[$other getInst] getName]]} { error "patch: spare net [$net getName] reaches [[$other getInst] getName]" }
        }
    }
}
puts "patch: [llength $spares] spare and tie cells in $group groups, joined to no other net"

# only new cells move; a release cell that the legalizer moves anyway stops the run
proc legalize_new {} {
    global release_masters release_places

    # the repair can shift a held cell by a site; it goes back to its release place
    dict for {name place} $release_places {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        lassign $place x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            puts "patch: [$inst getName] returned to its release place"
            $inst setLocation $x $y
            $inst setOrient $orient
        }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $release_masters [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    check_release_places
}
proc check_release_places {} {
    global release_places
    set moved {}
    dict for {name place} $release_places {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
    }
    if {[llength $moved]} { error "patch: release cells moved: [lrange $moved 0 9]" }
}
legalize_new
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect

# release cells, and the release nets that meet no new cell, are held while the new ones are
# sized and buffered; what was dont_touch before stays so
proc hold_release {on} {
    global release_masters held_objects
    set block [ord::get_db_block]
    if {$on} {
        set held_objects {}
        # fill cells go before a repair, and the filler names of the release come back on new ones
        dict for {name master} $release_masters {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![[$inst getMaster] isFiller]} { lappend held_objects $inst }
        }
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net isDoNotTouch]} continue
            set fresh 0
            foreach iterm [$net getITerms] {
                if {![dict exists $release_masters [[$iterm getInst] getName]]} { set fresh 1; break }
            }
            if {!$fresh} { lappend held_objects $net }
        }
    }
    foreach object $held_objects {
        $object setDoNotTouch $on
    }
}

# the new paths on placement estimates, before any wire is drawn
estimate_parasitics -placement
hold_release 1
repair_design
repair_timing -setup -setup_margin 0.1
hold_release 0
legalize_new
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $flow_dir/${patch_stage}_placed_paths.rpt

# the touched nets lose their wires and are routed again
proc reroute_touched {} {
    global release_signatures touched_nets
    set block [ord::get_db_block]
    set count 0
    dict for {name pins} [net_signatures] {
        if {![dict exists $release_signatures $name] || [dict get $release_signatures $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set touched_nets($name) 1
            incr count
        }
    }
    return $count
}
puts "patch: [reroute_touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $flow_dir/${patch_stage}_drc.rpt -verbose 0
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# what the patched layout leaves, on its own extraction, against the release's hold floor
proc misses {report} {
    global hold_floor
    set found {}
    set handle [open $report w]
    foreach mode {flow shift} {
        set_mode $mode
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            if {[string match shift_* $scene] != [string equal $mode shift]} continue
            set setup [sta::worst_slack -max -scene $scene]
            set hold [sta::worst_slack -min -scene $scene]
            puts $handle [format "%-12s setup %7.3f ns  hold %7.3f ns" $scene $setup $hold]
            puts [format "patch: %s setup %.3f ns, hold %.3f ns" $scene $setup $hold]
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
filler_placement $fill_cells
global_connect
read_corner_parasitics [extract_corners $flow_dir/${patch_stage}_routed]
set before [misses $flow_dir/${patch_stage}_before.rpt]

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $flow_dir/${patch_stage}_routed_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $flow_dir/${patch_stage}_routed_paths.rpt

# repair on the extraction, release cells held as they are
if {[llength $before]} {
    puts "patch: to fix: [join $before {, }]"
    hold_release 1
    remove_fillers
    global_route -start_incremental
    repair_design
    if {[lsearch -glob $before "setup*"] >= 0} {
        repair_timing -setup -setup_margin 0.0
    }
    if {[lsearch -glob $before "hold*"] >= 0} {
        repair_timing -hold -hold_margin $hold_margin
        set_mode shift
        repair_timing -hold -hold_margin $hold_margin
        set_mode flow
    }
    hold_release 0
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    legalize_new
    puts "patch: [reroute_touched] nets routed again after repair"
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/${patch_stage}_drc.rpt -verbose 0
    repair_antennas -iterations 5 -ratio_margin 30
    check_antennas
    filler_placement $fill_cells
    global_connect
}
check_placement
check_release_places

# the final figures and the views' parasitics, on an extraction of the final routes
read_corner_parasitics [extract_corners $flow_dir/${patch_stage}]
set after [misses $flow_dir/${patch_stage}_after.rpt]
puts "patch: left: [expr {[llength $after] ? [join $after {, }] : "nothing"}]"
puts "patch: [array size touched_nets] nets routed in all"
write_verilog -remove_cells $fill_cells $flow_dir/${patch_stage}.v
