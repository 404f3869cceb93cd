proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# every net that a root reaches through buffers alone, so a branch has the root's polarity and no
# clock gate lies between
proc tree_nets {root} {
    set found [list $root]
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL" && $next ni $found} {
                    lappend found $next
                    lappend work $next
                }
            }
        }
    }
    return $found
}

# the top of a tree, back through buffers from one of its nets
proc tree_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# the leaf of a tree nearest to a place that has room for one more load; a net that drives a
# buffer of the tree is no leaf, because a load there slows every branch below it; with
# sinks_only, only leaves that already clock a flop
proc nearest_branch {nets place sinks_only} {
    set best NULL
    set best_gap 0
    foreach net $nets {
        set loads [loads_of $net]
        if {[llength $loads] >= $::patch_fanout_limit} continue
        set inner 0
        foreach iterm $loads {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set inner 1 }
        }
        if {$inner} continue
        set points {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {$sinks_only && [[$iterm getMTerm] getName] ne "CLK"} continue
            lappend points [center_of $inst]
        }
        if {$sinks_only && ![llength $points]} continue
        set driver [driver_of $net]
        if {$driver ne "NULL"} { lappend points [center_of [$driver getInst]] }
        foreach point $points {
            set distance [gap $point $place]
            if {$best eq "NULL" || $distance < $best_gap} {
                set best $net
                set best_gap $distance
            }
        }
    }
    if {$best eq "NULL"} { error "patch: no branch with room near $place" }
    return [list $best $best_gap]
}

# clock and reset of the new flops: the nearest leaf of their own tree and the nearest branch of
# their domain's synchronized reset
set dbu [$block getDbUnitsPerMicron]
set branch_report [open $flow_dir/${patch_stage}_flops.rpt w]
array set tree_cache {}
foreach entry $::patch_flops {
    lassign $entry name clock_net reset_net
    set inst [find_inst $name]
    set place [center_of $inst]
    foreach {pin root sinks_only} [list CLK $clock_net 1 RESET_B $reset_net 0] {
        if {![info exists tree_cache($root)]} { set tree_cache($root) [tree_nets [tree_root [find_net $root]]] }
        lassign [nearest_branch $tree_cache($root) $place $sinks_only] net distance
        [$inst findITerm $pin] connect $net
        puts $branch_report [format "%s %s %s %.1f um" $name $pin [$net getName] [expr {double($distance) / $dbu}]]
    }
}

# the clock tree that each scan flop shifts on, followed back through buffers, clock gates and the
# clock mux to a functional clock port
proc clock_port {iterm} {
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
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            default { error "patch: clock of [[$iterm getInst] getName] comes from [$inst getName]" }
        }
    }
    error "patch: clock of [[$iterm getInst] getName] is open"
}

# the next element of a chain after a net: a scan input, a lock-up latch or a scan_out port,
# followed through the buffers, delay cells and inverter pairs that repair put on the way
proc chain_next {start} {
    set found {}
    set seen [list $start]
    set work [list [list $start 0 NULL]]
    while {[llength $work]} {
        lassign [lindex $work 0] net inverted hop
        set work [lrange $work 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm $hop $inverted] }
        }
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set next NULL
            set first [expr {$hop eq "NULL" ? $iterm : $hop}]
            if {$pin eq "SCD"} {
                lappend found [list flop $iterm $first $inverted]
            } elseif {$master eq $::lockup_master && $pin eq "D"} {
                lappend found [list latch $iterm $first $inverted]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
                set next [[$inst findITerm X] getNet]
                set next_inverted $inverted
            } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                set next_inverted [expr {!$inverted}]
            }
            if {$next ne "NULL" && $next ni $seen} {
                lappend seen $next
                lappend work [list $next $next_inverted $first]
            }
        }
    }
    if {[llength $found] != 1} { error "patch: scan net [$start getName] leads to [llength $found] chain elements" }
    if {[lindex $found 0 3]} { error "patch: scan net [$start getName] reaches its chain inverted" }
    return [lrange [lindex $found 0] 0 2]
}

# each chain as its flops in order, with the scan input of each
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        while 1 {
            lassign [chain_next $net] kind element hop
            if {$kind eq "port"} break
            set inst [$element getInst]
            if {$kind eq "flop"} { lappend members $element }
            set net [[$inst findITerm Q] getNet]
            if {[llength $members] > 100000} { error "patch: chain $chain does not end" }
        }
        lappend chains $members
    }
    return $chains
}

# flops that join a chain: the new ones and the listed release flops, whose scan pins were tied
set joining {}
foreach entry $::patch_flops {
    lappend joining [find_inst [lindex $entry 0]]
}
foreach name $patch_chain_joins {
    set inst [find_inst $name]
    foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        set ::patch_released([[$iterm getNet] getName]) 1
        $iterm disconnect
    }
    lappend joining $inst
}

# chain lengths after the change, within one flop of each other; the longest chains now get the
# extra flops of the remainder
set chains [trace_chains]
set total [llength $joining]
set lengths {}
set chain 0
foreach members $chains {
    incr total [llength $members]
    lappend lengths [list $chain [llength $members]]
    incr chain
}
set short [expr {$total / $scan_chains}]
set long_count [expr {$total % $scan_chains}]
set quota {}
set rank 0
foreach pair [lsort -integer -decreasing -index 1 $lengths] {
    lassign $pair chain length
    set target [expr {$rank < $long_count ? $short + 1 : $short}]
    if {$target < $length} { error "patch: chain $chain already holds $length flops, more than $target" }
    dict set quota $chain [expr {$target - $length}]
    incr rank
}

# the first chain holds only the register and link trees; where their new flops leave it room,
# flops of those trees leave the second chain to join the first, so that the second can take
# more core flops and every length stays within one flop
proc member_tree {scan_input} {
    clock_port [[$scan_input getInst] findITerm CLK]
}
proc has_reset {inst} {
    set driver [driver_of [[$inst findITerm RESET_B] getNet]]
    while {$driver ne "NULL"} {
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_tie* { return 0 }
            sg13g2_buf_* - sg13g2_inv_* { set driver [driver_of [[$cell findITerm A] getNet]] }
            default { return 1 }
        }
    }
    return 1
}
set first_trees {}
foreach scan_input [lindex $chains 0] {
    dict set first_trees [member_tree $scan_input] 1
}
set first_joining 0
foreach inst $joining {
    if {[dict exists $first_trees [clock_port [$inst findITerm CLK]]]} { incr first_joining }
}
set shift [expr {[dict get $quota 0] - $first_joining}]
set moved {}
if {$shift > 0} {
    set members [lindex $chains 1]
    for {set index 0} {[llength $moved] < $shift && $index < [llength $members] - 1} {incr index} {
        set scan_input [lindex $members $index]
        set inst [$scan_input getInst]
        if {![dict exists $first_trees [member_tree $scan_input]] || [string match *.stage* [$inst getName]]} continue
        if {$index > 0 && [string match *.stage1* [[[lindex $members [expr {$index - 1}]] getInst] getName]]} continue
        lassign [chain_next [[$inst findITerm Q] getNet]] kind element next_hop
        set in_net [$scan_input getNet]
        $next_hop disconnect
        $next_hop connect $in_net
        $scan_input disconnect
        lappend moved $inst
    }
    if {[llength $moved] < $shift} { error "patch: only [llength $moved] of $shift flops can leave the second chain" }
    puts "patch: $shift flops leave scan chain 1 for scan chain 0, first [[lindex $moved 0] getName]"
    set chains [trace_chains]
    dict incr quota 1 $shift
    set joining [concat $moved $joining]
}

# links where a flop can go: both ends on one clock tree and no synchronizer pair split
set links {}
set chain 0
foreach members $chains {
    set previous NULL
    foreach scan_input $members {
        set inst [$scan_input getInst]
        if {$previous ne "NULL" && ![string match *.stage1* [$previous getName]]} {
            set tree [clock_port [$inst findITerm CLK]]
            if {$tree eq [clock_port [$previous findITerm CLK]]} {
                lappend links [list $chain $tree $previous $scan_input [center_of $previous] [center_of $inst]]
            }
        }
        set previous $inst
    }
    incr chain
}

# for each flop and chain, the links of its tree by the wire that an insertion there adds
array set ranked {}
foreach inst $joining {
    set tree [clock_port [$inst findITerm CLK]]
    set place [center_of $inst]
    set costs {}
    set index 0
    foreach link $links {
        lassign $link chain link_tree before scan_input from to
        if {$link_tree eq $tree} {
            lappend costs [list $chain $index [expr {[gap $from $place] + [gap $place $to] - [gap $from $to]}]]
        }
        incr index
    }
    foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $costs]] {
        if {$inst in $moved && [lindex $entry 0] != 0} continue
        lappend ranked($inst,[lindex $entry 0]) [lrange $entry 1 2]
    }
}

# the cheapest flop and chain first, while the chain has room; flops of a tree that few chains
# cross go first, so that the others leave them room; several flops may share a link, each going
# in just ahead of the link's end
set chains_of_tree {}
foreach link $links {
    dict set chains_of_tree [lindex $link 1] [lindex $link 0] 1
}
set groups {}
foreach inst $joining {
    set tree [clock_port [$inst findITerm CLK]]
    if {![dict exists $chains_of_tree $tree]} { error "patch: no chain link on the tree $tree of [$inst getName]" }
    dict lappend groups [dict size [dict get $chains_of_tree $tree]] $inst
}
dict for {chain left} $quota {
    puts "patch: scan chain $chain takes $left flops"
}
dict for {tree chains_crossed} $chains_of_tree {
    puts "patch: tree $tree has links in chains [lsort -integer [dict keys $chains_crossed]]"
}
set insertions {}
foreach size [lsort -integer [dict keys $groups]] {
    set waiting [dict get $groups $size]
    while {[llength $waiting]} {
        set choice {}
        foreach inst $waiting {
            dict for {chain left} $quota {
                if {$left == 0 || ![info exists ranked($inst,$chain)]} continue
                lassign [lindex $ranked($inst,$chain) 0] index cost
                if {$choice eq {} || $cost < [lindex $choice 3]} {
                    set choice [list $inst $chain $index $cost]
                }
            }
        }
        if {$choice eq {}} { error "patch: no chain link left for [llength $waiting] flops, [[lindex $waiting 0] getName] first" }
        lassign $choice inst chain index cost
        dict incr quota $chain -1
        set waiting [lsearch -all -inline -not -exact $waiting $inst]
        lappend insertions [list $inst $chain $index $cost]
    }
}

# stitch: the new flop takes the scan net of the link's end, and the end the new flop's output
foreach insertion $insertions {
    lassign $insertion inst chain index cost
    lassign [lindex $links $index] link_chain tree before scan_input
    set net [$scan_input getNet]
    $scan_input disconnect
    [$inst findITerm SCD] connect $net
    $scan_input connect [[$inst findITerm Q] getNet]
    puts $branch_report [format "%s SCD chain %d after %s, %.1f um of added wire" [$inst getName] $chain \
        [$before getName] [expr {double($cost) / $dbu}]]
}

# scan enable from the nearest branch of the scan_en tree with room
set enable_nets [tree_nets [[$block findBTerm scan_en] getNet]]
foreach inst $joining {
    lassign [nearest_branch $enable_nets [center_of $inst] 0] net distance
    [$inst findITerm SCE] connect $net
    puts $branch_report [format "%s SCE %s %.1f um" [$inst getName] [$net getName] [expr {double($distance) / $dbu}]]
}
close $branch_report

# the chains as they now stand, in the form of the flow's chain report
set report [open $flow_dir/${patch_stage}_chains.rpt w]
set chain 0
foreach members [trace_chains] {
    puts $report [format "scan chain %d: %d flops, first %s, last %s" $chain [llength $members] \
        [[[lindex $members 0] getInst] getName] [[[lindex $members end] getInst] getName]]
    puts "patch: scan chain $chain: [llength $members] flops"
    incr chain
}
close $report
puts "patch: [llength $::patch_flops] new flops on the trees, [llength $joining] flops joined the chains"
