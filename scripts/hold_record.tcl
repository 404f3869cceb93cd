source scripts/read_design.tcl

# worst hold path of each class, in the mode and at the corner of this session
proc worst_hold {args} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set path [$end path]
    set end_pin [get_full_name [$end pin]]

    # the launching register or latch is the last one whose clock pin the path passes
    set names [lmap pin [$path pins] { get_full_name $pin }]
    if {[lindex $names 0] eq $end_pin} {
        set names [lreverse $names]
    }
    set start [lindex $names 0]
    foreach name [lrange $names 0 end-1] {
        if {[regexp {^(.*)/(CLK|A_CLK|B_CLK|GATE_N)$} $name -> instance]} {
            set start $instance
        }
    }
    list [sta::time_sta_ui [$end slack]] $start $end_pin
}
proc record {class args} {
    global check_mode check_corner
    set worst [worst_hold {*}$args]
    if {![llength $worst]} {
        puts [format "RECORD %s %s %-28s none" $check_mode $check_corner $class]
        return
    }
    lassign $worst slack start end
    puts [format "RECORD %s %s %-28s %7.3f %s -> %s" $check_mode $check_corner $class $slack $start $end]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macro_inputs {}
set macro_clocks {}
foreach name $macros {
    foreach pin [get_pins $name/*] {
        if {[get_property $pin direction] ne "input"} continue
        if {[regexp {_CLK$} [get_property $pin lib_pin_name]]} {
            lappend macro_clocks $pin
        } else {
            lappend macro_inputs $pin
        }
    }
}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(clk_|scan_clk)}]
set dram_inputs [lsearch -all -inline -glob $data_inputs dram_*]
set other_inputs [lsearch -all -inline -not -glob $data_inputs dram_*]
set lockups [get_pins -quiet scan_lockup_*/D]

# the D pins of each clock's flops; SRAM pins and asynchronous clears form classes of their own
proc flop_inputs {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match */D [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}
if {$check_mode eq "func"} {
    foreach clock {clk_core clk_nand clk_in clk_reg} {
        record "$clock to $clock" -from [all_registers -clock $clock] -to [flop_inputs $clock]
    }
    record "clk_core to clk_nand" -from [all_registers -clock clk_core] -to [flop_inputs clk_nand]
    record "clk_nand to clk_core" -from [all_registers -clock clk_nand] -to [flop_inputs clk_core]
    record "reset removal" -to [get_pins -hierarchical */RESET_B]
    record "DRAM inputs" -from [get_ports $dram_inputs]
    record "other inputs" -from [get_ports $other_inputs]
    record "outputs" -to [all_outputs]
    record "SRAM inputs" -to $macro_inputs
} else {
    record "scan_clk to scan_clk" -from [get_clocks scan_clk] -to [get_clocks scan_clk]
    record "across lock-up latches" -through $lockups
    record "SRAM inputs" -to $macro_inputs
}
puts [format "RECORD %s %s %-28s %7.3f" $check_mode $check_corner "worst" [sta::worst_slack -min]]

# hold-fix cells by type and by what they drive, followed through buffers and delay cells, once
if {$check_mode ne "func" || $check_corner ne "typ"} {
    puts "PASS hold_record $check_mode $check_corner"
    exit 0
}
proc is_fix {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}
proc drives {inst} {
    set kinds {}
    set seen {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach output [$current getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            if {[llength [$net getBTerms]]} { dict set kinds output 1 }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [$load getMaster]
                if {[$master isBlock]} {
                    dict set kinds "SRAM input" 1
                } elseif {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                    if {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend queue $load
                    }
                } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
                    dict set kinds "scan input" 1
                } elseif {[string match sg13g2_dllrq* [$master getName]]} {
                    dict set kinds "scan input" 1
                } elseif {[regexp {^sg13g2_s?dfr} [$master getName]]} {
                    dict set kinds "register input" 1
                } else {
                    dict set kinds "logic" 1
                }
            }
        }
    }
    if {[dict exists $kinds "SRAM input"]} { return "SRAM input" }
    if {[dict exists $kinds output]} { return "output" }
    if {[dict exists $kinds "scan input"] && [dict size $kinds] == 1} { return "scan input" }
    if {[dict exists $kinds "register input"]} { return "register input" }
    return [lindex [dict keys $kinds] 0]
}
set cell_area 0.0
set by_type {}
set type_area {}
set by_place {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![is_fix $inst]} continue
    dict incr by_type [$master getName]
    dict set type_area [$master getName] [expr {[dict exists $type_area [$master getName]] ? [dict get $type_area [$master getName]] + $area : $area}]
    dict incr by_place [drives $inst]
}
set fix_area 0.0
dict for {type count} $by_type {
    set area [dict get $type_area $type]
    set fix_area [expr {$fix_area + $area}]
    puts [format "FIXCELL %-24s %6d %10.1f" $type $count $area]
}
dict for {place count} $by_place {
    puts [format "FIXPLACE %-16s %6d" $place $count]
}
puts [format "FIXTOTAL %.1f um2 of %.1f um2, %.2f%%" $fix_area $cell_area [expr {100 * $fix_area / $cell_area}]]
puts "PASS hold_record $check_mode $check_corner"
