source scripts/read_design.tcl

unset_timing_derate

# mean arrival over the register clock pins of each clock of the mode, the reference of the port budgets
set found 0
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ni [get_full_name [get_property $pin clocks]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "$clock has no arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} continue
    puts [format "FIGURE %s_mean_arrival_%s_%s %.3f (%d registers)" $clock $check_mode $check_corner [expr {$total / $count}] $count]
    incr found
}
if {$found == 0} {
    puts "FAIL clock_means: no clock of mode $check_mode reaches a register"
    exit 1
}
puts "PASS clock_means $check_mode $check_corner: $found clocks"
