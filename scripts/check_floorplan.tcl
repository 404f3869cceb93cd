# usage: openroad -no_splash -exit scripts/check_floorplan.tcl
# with FLOORPLAN_DEF (a placed or routed DEF), FLOW_SETTINGS and PIN_ORDER in the environment

set def_file $::env(FLOORPLAN_DEF)
source $::env(FLOW_SETTINGS)

set failures {}
proc expect {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        lappend failures $message
    }
}
proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# targets of the specification
set target_utilization 0.52
set target_aspect 1.6
set target_halo_side 10
set target_halo_pins 30
set target_channel 40
set target_row_height 320
set target_row_gap 80
set target_layers {Metal1 Metal5}
set target_chains 8
set south_groups {in_ dram_wr_ dram_rd_ {dram_fault dram_init_} nand0_ nand1_ nand2_ nand3_}
set target_port_reach 50
set target_unregistered {in_retx_ready nand0_wr_ready nand1_wr_ready nand2_wr_ready nand3_wr_ready}
set west_prefixes {reg_ clk_ rst_ scan_}

# the flow's settings
expect {$core_utilization == $target_utilization} "starting utilization is $core_utilization, not $target_utilization"
expect {$aspect_ratio == $target_aspect} "aspect ratio is $aspect_ratio, not $target_aspect"
expect {$halo_side == $target_halo_side && $halo_pins == $target_halo_pins} "halos are $halo_side and $halo_pins um, not $target_halo_side and $target_halo_pins"
expect {$signal_channel >= $target_channel} "signal channels are $signal_channel um, under $target_channel"
expect {$buffer_row_gap == $target_row_gap} "channel between the buffer rows is $buffer_row_gap um, not $target_row_gap"
expect {$signal_layers eq $target_layers} "signals route on [join $signal_layers -], not [join $target_layers -]"
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5}
expect {$pin_layer_south in $layer_names && $pin_layer_west in $layer_names} "pins on $pin_layer_south and $pin_layer_west, above the signal layers"
expect {$scan_chains == $target_chains} "$scan_chains scan chains, not $target_chains"

# the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# a test case may change the layout before it is checked
if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
    source $::env(FLOORPLAN_EDIT)
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global dbu
    expr {$value / $dbu}
}
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
expect {[near [expr {$core_width / $core_height}] $target_aspect 0.01]} "core is [format %.1f $core_width] x [format %.1f $core_height] um, not $target_aspect:1"

# utilization, at or above the start and below where routing suffers
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
expect {$utilization >= $target_utilization - 0.01 && $utilization <= 0.70} [format "utilization %.3f" $utilization]

# macros: masters, orientation, inside the core, halos kept clear
set expected_masters {RM_IHPSG13_2P_512x32_c2_bm_bist 4 RM_IHPSG13_1P_512x64_c2_bm_bist 2 RM_IHPSG13_1P_256x48_c2_bm_bist 1}
set by_master {}
foreach inst $macros {
    dict lappend by_master [[$inst getMaster] getName] $inst
    set box [$inst getBBox]
    expect {[$inst getOrient] eq "R0"} "[$inst getName] is turned to [$inst getOrient]"
    expect {[um [$box xMin]] >= $core_x0 - 0.01 && [um [$box xMax]] <= $core_x1 + 0.01 && [um [$box yMin]] >= $core_y0 - 0.01 && [um [$box yMax]] <= $core_y1 + 0.01} "[$inst getName] leaves the core"
    set keepout($inst) [list [expr {[um [$box xMin]] - $target_halo_side}] [expr {[um [$box yMin]] - $target_halo_pins}] \
        [expr {[um [$box xMax]] + $target_halo_side}] [expr {[um [$box yMax]] + $target_halo_side}]]
}
dict for {master count} $expected_masters {
    set found [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
    expect {$found == $count} "$found of $master, not $count"
}
set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]
foreach inst $macros {
    set covered 0
    foreach blockage $blockages {
        if {[lindex $blockage 0] <= [lindex $keepout($inst) 0] + 0.5 && [lindex $blockage 1] <= [lindex $keepout($inst) 1] + 0.5 &&
            [lindex $blockage 2] >= [lindex $keepout($inst) 2] - 0.5 && [lindex $blockage 3] >= [lindex $keepout($inst) 3] - 0.5} {
            set covered 1
        }
    }
    expect {$covered} "[$inst getName] has no placement blockage over its halo"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        lassign $keepout($macro) x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 + 0.01 && [um [$box xMin]] < $x1 - 0.01 && [um [$box yMax]] > $y0 + 0.01 && [um [$box yMin]] < $y1 - 0.01} {
            incr intruders
        }
    }
}
expect {$intruders == 0} "$intruders cells inside macro halos"

# two keep-outs either meet or leave a signal channel
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        lassign $keepout($first) a0 b0 a1 b1
        lassign $keepout($second) c0 d0 c1 d1
        set gap_x [expr {max($c0 - $a1, $a0 - $c1)}]
        set gap_y [expr {max($d0 - $b1, $b0 - $d1)}]
        set gap [expr {max($gap_x, $gap_y)}]
        expect {$gap <= 0.5 || $gap >= $target_channel - 0.01} [format "%s and %s leave a channel of %.1f um" [$first getName] [$second getName] $gap]
    }
}

# macro positions from the data flow
proc boxes_of {master} {
    global by_master
    if {![dict exists $by_master $master]} { return {} }
    lmap inst [dict get $by_master $master] {
        set box [$inst getBBox]
        list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]
    }
}
foreach box [boxes_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    expect {[near [lindex $box 3] $core_y1 1.0]} "journal bank [lindex $box 4] is not flush with the north core edge"
}
set buffers [lsort -real -index 1 [boxes_of RM_IHPSG13_2P_512x32_c2_bm_bist]]
if {[llength $buffers] == 4} {
    set lower [lsort -real -index 0 [lrange $buffers 0 1]]
    set upper [lsort -real -index 0 [lrange $buffers 2 3]]
    foreach box [list [lindex $lower 1] [lindex $upper 1]] {
        expect {[near [lindex $box 2] $core_x1 1.0]} "channel buffer [lindex $box 4] is not flush with the east core edge"
    }
    expect {[near [lindex $lower 0 1] [lindex $lower 1 1] 0.5] && [near [lindex $upper 0 1] [lindex $upper 1 1] 0.5]} "channel buffers are not in two rows"
    expect {[near [expr {[lindex $lower 0 1] - $core_y0}] $target_row_height 10]} [format "lower buffer row stands %.1f um above the south core edge" [expr {[lindex $lower 0 1] - $core_y0}]]
    expect {[near [expr {[lindex $upper 0 1] - [lindex $lower 0 3]}] $target_row_gap 1.0]} "channel between the buffer rows is not $target_row_gap um"
    set lower_west [lindex $lower 0]
    set lower_east [lindex $lower 1]
}
foreach box [boxes_of RM_IHPSG13_1P_256x48_c2_bm_bist] {
    expect {[lindex $box 2] < ($core_x0 + $core_x1) / 2} "descriptor table [lindex $box 4] is not in the west"
    if {[info exists lower_west]} {
        expect {[lindex $box 1] - $target_halo_pins >= [lindex $upper 0 3] + $target_halo_side} "descriptor table [lindex $box 4] stands level with a buffer row"
    }
}

# pins: every port placed, on its edge and in the pin order
set handle [open $::env(PIN_ORDER)]
set order {}
foreach line [split [read $handle] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend order $line
    }
}
close $handle
set south {}
set west {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
    if {$y < 2.0} {
        lappend south [list $x $name]
        expect {[$layer getName] eq $pin_layer_south} "$name is on [$layer getName]"
    } elseif {$x < 2.0} {
        lappend west [list $y $name]
        expect {[$layer getName] eq $pin_layer_west} "$name is on [$layer getName]"
    } else {
        lappend failures "$name is not on the south or west edge"
    }
    set place($name) [expr {$y < 2.0 ? $x : $y}]
}
foreach entry $order {
    lassign $entry edge position name
    expect {[info exists place($name)] && [near $place($name) $position 1.0]} "$name is not at $edge $position as the pin order says"
}
foreach entry $west {
    set name [lindex $entry 1]
    set known 0
    foreach prefix $west_prefixes {
        if {[string match $prefix* $name]} { set known 1 }
    }
    expect {$known} "$name is on the west edge"
}
set south_names [lmap entry [lsort -real -index 0 $south] { lindex $entry 1 }]
set group_of {}
foreach name $south_names {
    set index 0
    set found -1
    foreach group $south_groups {
        foreach prefix $group {
            if {$found < 0 && [string match $prefix* $name]} { set found $index }
        }
        incr index
    }
    expect {$found >= 0} "$name is on the south edge"
    lappend group_of $found
}
expect {$group_of eq [lsort -integer $group_of]} "south pin groups are out of order"
if {[info exists lower_west]} {
    foreach entry $south {
        lassign $entry x name
        if {[string match dram_rd_* $name]} {
            expect {$x >= [lindex $lower_west 0] && $x <= [lindex $lower_west 2]} "$name is not under the lower-west channel buffer"
        }
        if {[string match nand* $name]} {
            expect {$x >= [lindex $lower_east 0] && $x <= [lindex $lower_east 2]} "$name is not under the lower-east channel buffer"
        }
    }
}
set west_names [lmap entry [lsort -real -index 0 $west] { lindex $entry 1 }]
expect {abs([lsearch $west_names clk_core] - [lsearch $west_names clk_nand]) == 1} "clk_core and clk_nand are not side by side"
foreach clock {clk_core clk_nand} {
    expect {[info exists place($clock)] && abs($place($clock) - ($core_y0 + $core_y1) / 2) < 0.15 * $core_height} "$clock is not mid-west"
}

# port registers: the first register of each ingress, DRAM and NAND input bit and the last of
# each output bit, found through buffers and inverters, lie within reach of the pin (Manhattan
# distance from the pin centre to the register centre)
proc passes_through {master} {
    regexp {^sg13g2_(buf|inv|dlygate|antenna)} $master
}
proc is_register {master} {
    regexp {^sg13g2_s?dfr} $master
}
proc center_um {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach {}
set unregistered {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^(in_|dram_|nand[0-3]_)} $name] || [$port getNet] eq "NULL"} continue
    set registers {}
    if {[$port getIoType] eq "INPUT"} {
        set nets [list [$port getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[passes_through $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                    }
                } elseif {[is_register $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend registers $inst
                }
            }
        }
    } else {
        set net [$port getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[is_register $master]} {
                lappend registers $inst
                break
            }
            if {![passes_through $master]} break
            set net NULL
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} { set net [$input getNet] }
            }
        }
    }
    if {![llength $registers]} {
        lappend unregistered $name
        continue
    }
    lassign [center_um [$port getBBox]] pin_x pin_y
    set group [lindex [regexp -inline {^(in_|dram_wr_|dram_rd_|dram_|nand[0-3]_)} $name] 0]
    foreach inst $registers {
        lassign [center_um [$inst getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        dict lappend reach $group $distance
        expect {$distance <= $target_port_reach} [format "%s lies %.1f um from %s" [$inst getName] $distance $name]
    }
}
expect {[lsort $unregistered] eq [lsort $target_unregistered]} "ports without a port register: [lsort $unregistered]"
puts [format "%-10s %9s %9s %9s" group registers mean_um worst_um]
dict for {group distances} $reach {
    set total 0.0
    foreach distance $distances { set total [expr {$total + $distance}] }
    puts [format "%-10s %9d %9.1f %9.1f" $group [llength $distances] [expr {$total / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
}

# scan chains, traced from scan_in through buffers and lock-up latches to scan_out
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach port [$current getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
                lappend found [list out [$port getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
set scan_masters [lmap {plain twin} [array get scan_twin] { set twin }]
# spare flops of a functional ECO have their inputs tied and stand on no chain, until a later
# release puts one to use
proc unused_spare {inst} {
    set scan_input [[$inst findITerm SCD] getNet]
    expr {[string match spare_* [$inst getName]] && $scan_input ne "NULL" && [string match spare_*_tie_net_* [$scan_input getName]]}
}
set scan_total 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[unused_spare $inst]} {
        incr spare_flops
    } else {
        incr scan_total
    }
}
if {$spare_flops} { puts "spare scan flops, on no chain: $spare_flops" }
set lengths {}
set seen 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend failures "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set last NULL
    set ended ""
    while {$ended eq ""} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set ended "breaks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}] ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind item
        switch $kind {
            out { set ended $item }
            latch { set net [[$item findITerm Q] getNet] }
            flop {
                incr length
                set last $item
                set net [[$item findITerm Q] getNet]
            }
        }
        if {$length > $scan_total} {
            set ended "loops"
        }
    }
    expect {$ended eq "scan_out\[$chain\]"} "scan chain $chain $ended"
    if {$last ne "NULL"} {
        expect {![string match *.stage1* [$last getName]]} "scan chain $chain ends on the first synchronizer stage [$last getName]"
        if {[string match *.stage2* [$last getName]]} {
            set third [$block findInst [string map {.stage2 .stage3} [$last getName]]]
            expect {$third eq "NULL"} "scan chain $chain ends on the second synchronizer stage [$last getName], ahead of its third"
        }
    }
    lappend lengths $length
    incr seen $length
}
puts "scan chains: $lengths"
if {[llength $lengths] == $target_chains} {
    expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "scan chains are unequal: $lengths"
}
expect {$seen == $scan_total} "$seen of $scan_total scan flops are in the chains"

# no signal wire above the signal layers
set handle [open $def_file]
set in_nets 0
set high_wires 0
while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    if {[string match "END NETS*" $line]} { set in_nets 0 }
    if {$in_nets && [regexp {TopMetal} $line]} { incr high_wires }
}
close $handle
expect {$high_wires == 0} "$high_wires signal wire segments above [lindex $target_layers 1]"

if {[llength $failures]} {
    puts "floorplan check FAILED on $def_file:"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "floorplan check passed on $def_file"
