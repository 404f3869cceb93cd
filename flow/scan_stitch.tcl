set db [ord::get_db]
set block [ord::get_db_block]

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the functional clock port whose tree clocks a pin, followed back through buffers,
# clock gates and the scan clock mux
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
            sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
            default { error "clock of [[$iterm getInst] getName] comes from [$inst getName]" }
        }
    }
    error "clock of [[$iterm getInst] getName] is open"
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [[$iterm getInst] getName]_[[$iterm getMTerm] getName]]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# scan flops by clock tree, in tree order
set scan_masters [lmap {plain twin} [array get scan_twin] { set twin }]
set tree_order {clk_reg clk_in clk_core clk_nand}
foreach tree $tree_order {
    set flops($tree) {}
}
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set tree [clock_root [$inst findITerm CLK]]
    if {$tree ni $tree_order} {
        error "[$inst getName] is clocked from $tree"
    }
    lappend flops($tree) $inst
    incr flop_count
}

# a synchronizer's stages (two, or three from release 1.5 on) shift as one unit, first stage ahead,
# placed where the first is
set band_height [expr {50 * [$block getDbUnitsPerMicron]}]
set sequence {}
set tree_of {}
foreach tree $tree_order {
    set names {}
    foreach inst $flops($tree) {
        dict set names [$inst getName] $inst
    }
    set units {}
    foreach inst $flops($tree) {
        set name [$inst getName]
        if {[string match *.stage2* $name] || [string match *.stage3* $name]} continue
        set unit [list $inst]
        if {[string match *.stage1* $name]} {
            set second [string map {.stage1 .stage2} $name]
            if {![dict exists $names $second]} {
                error "synchronizer stage $name has no second stage in its tree"
            }
            lappend unit [dict get $names $second]
            set third [string map {.stage1 .stage3} $name]
            if {[dict exists $names $third]} {
                lappend unit [dict get $names $third]
            }
        }
        lassign [center_of $inst] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend units [list $band $along $unit]
    }
    # serpentine over bands of 50 um, so that neighbours in a chain are neighbours on the die
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
        foreach inst [lindex $unit 2] {
            lappend sequence $inst
            dict set tree_of $inst $tree
        }
    }
}

# eight chains, lengths within one flop, none ending inside a synchronizer: on a first stage, or on a
# second stage that a third follows
proc inside_unit {sequence index} {
    set name [[lindex $sequence $index] getName]
    if {[string match *.stage1* $name]} {
        return 1
    }
    if {[string match *.stage2* $name] && $index + 1 < [llength $sequence]} {
        return [string match [string map {.stage2 .stage3} $name] [[lindex $sequence [expr {$index + 1}]] getName]]
    }
    return 0
}
set short [expr {$flop_count / $scan_chains}]
set long_left [expr {$flop_count % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set chains_left [expr {$scan_chains - $chain}]
    set length [expr {$long_left > 0 ? $short + 1 : $short}]
    if {[inside_unit $sequence [expr {$start + $length - 1}]]} {
        # one flop shorter or, when that also ends inside a unit, one longer
        if {$length > $short && $long_left < $chains_left && ![inside_unit $sequence [expr {$start + $length - 2}]]} {
            set length $short
        } elseif {$length == $short && $long_left > 0 && ![inside_unit $sequence [expr {$start + $length}]]} {
            set length [expr {$short + 1}]
        } else {
            error "chain $chain cannot end clear of a synchronizer"
        }
    }
    if {$length > $short} {
        incr long_left -1
    }
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# scan_out shows the last flop of its chain in functional mode, and a flop without a reset leaves it
# unknown there, so each chain ends on the nearest flop of its last tree that has a reset and is
# no synchronizer stage
# placement may have put buffers or inverters behind the tie cell of an unused reset
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    set driver [driver_of [$reset getNet]]
    while {$driver ne "NULL"} {
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_tie* { return 0 }
            sg13g2_buf_* { set driver [driver_of [[$cell findITerm A] getNet]] }
            sg13g2_inv_* { set driver [driver_of [[$cell findITerm A] getNet]] }
            default { return 1 }
        }
    }
    return 1
}
proc is_stage {inst} {
    expr {[string match *.stage1* [$inst getName]] || [string match *.stage2* [$inst getName]] ||
          [string match *.stage3* [$inst getName]]}
}

# with scan_end_off_macros set, a chain also ends on no flop that takes an SRAM's read data
# straight from its pins, because that data is unknown after reset until the SRAM is read
proc takes_macro_data {inst} {
    global scan_end_off_macros
    if {![info exists scan_end_off_macros] || !$scan_end_off_macros} {
        return 0
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return 0
    }
    set driver [driver_of [$data getNet]]
    while {$driver ne "NULL"} {
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            return 0
        }
        set driver [driver_of [[$cell findITerm A] getNet]]
    }
    return 0
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set last [lindex $members end]
    if {[has_reset $last] && ![inside_unit $members [expr {[llength $members] - 1}]] && ![takes_macro_data $last]} continue
    set found -1
    for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {[dict get $tree_of $inst] eq [dict get $tree_of $last] && [has_reset $inst] && ![is_stage $inst] &&
            ![takes_macro_data $inst]} {
            set found $index
            break
        }
    }
    if {$found < 0} {
        error "chain $chain has no flop with a reset in its last tree to end on"
    }
    set end [lindex $members $found]
    lset chains $chain [concat [lreplace $members $found $found] [list $end]]
    puts "scan chain $chain: ends on [$end getName] in place of [$last getName]"
}

# stitch; a lock-up latch, open while the launching clock is low, where a chain changes tree
set lockups 0
set report [open $flow_dir/3_place_chains.rpt w]
set tie_net [odb::dbNet_create $block scan_lockup_tie]
set tie [add_cell sg13g2_tiehi scan_lockup_tie_cell [center_of [lindex $sequence 0]]]
[$tie findITerm L_HI] connect $tie_net
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous NULL
    set latches {}
    foreach inst $members {
        if {$previous ne "NULL" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
            set latch [add_cell $lockup_master scan_lockup_$lockups [center_of $previous]]
            lappend latches [$latch getName]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            set net [odb::dbNet_create $block scan_lockup_net_$lockups]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q]]
        set previous $inst
    }

    # the chain output takes over the buffer that held scan_out low
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver [driver_of $out_net]
    set held [[$out_driver getInst] findITerm A]
    set low_net [$held getNet]
    $held disconnect
    $held connect $net
    if {[llength [$low_net getITerms]] == 1} {
        set low_cell [[lindex [$low_net getITerms] 0] getInst]
        odb::dbInst_destroy $low_cell
        odb::dbNet_destroy $low_net
    }
    puts "scan chain $chain: [llength $members] flops, [dict get $tree_of [lindex $members 0]] to [dict get $tree_of [lindex $members end]]"
    puts $report [format "scan chain %d: %d flops, first %s, last %s, lock-up latches %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName] [expr {[llength $latches] ? [join $latches { }] : "none"}]]
}
close $report
puts "scan: $flop_count flops in $scan_chains chains, $lockups lock-up latches"

# scan_en reaches every SCE pin through a tree of buffers with at most eight loads each
proc split_by_place {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set groups [expr {([llength $pins] + $limit - 1) / $limit}]
    set half [expr {$limit * ($groups / 2)}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_by_place [lrange $sorted $half end] $limit]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    $iterm disconnect
    lappend loads [list $iterm {*}[center_of [$iterm getInst]]]
}
foreach inst $sequence {
    lappend loads [list [$inst findITerm SCE] {*}[center_of $inst]]
}
set level 0
set buffers 0
while {[llength $loads] > 8} {
    set next {}
    foreach group [split_by_place $loads 8] {
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / double([llength $group]))}]
        set buffer [add_cell sg13g2_buf_4 scan_en_buffer_$buffers [list $x $y]]
        set net [odb::dbNet_create $block scan_en_net_$buffers]
        [$buffer findITerm X] connect $net
        foreach pin $group {
            [lindex $pin 0] connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set loads $next
    incr level
}
foreach pin $loads {
    [lindex $pin 0] connect $enable_net
}
puts "scan_en: $buffers buffers in $level levels"
global_connect
