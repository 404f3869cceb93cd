source scripts/read_design.tcl

# the targets are those of the trees themselves, so arrivals are taken without derates
unset_timing_derate

# a two-port SRAM counts as a register of both its clocks, with both clock pins, so each
# pin is kept only under the clock that reaches it
proc arrivals {clock pattern} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match $pattern [get_full_name $pin]]} continue
        if {$clock ni [get_full_name [get_property $pin clocks]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "$clock has no arrival at [get_full_name $pin]"
        }
        lappend found $arrival
    }
    if {![llength $found]} {
        error "no sink of $clock matches $pattern"
    }
    return $found
}

set failures {}
proc judge {name value limit} {
    global failures
    puts [format "FIGURE %s %.3f" $name $value]
    if {$value > $limit} {
        lappend failures [format "%s %.3f over %.3f" $name $value $limit]
    }
}

# every sink of each functional tree, SRAM clock pins included
foreach clock {clk_core clk_nand clk_in clk_reg} {
    set sinks [arrivals $clock *]
    set latest [tcl::mathfunc::max {*}$sinks]
    set earliest [tcl::mathfunc::min {*}$sinks]
    puts [format "%s: %d sinks, arrival %.3f to %.3f ns" $clock [llength $sinks] $earliest $latest]
    judge ${clock}_insertion_$check_corner $latest $limit(insertion_delay)
    judge ${clock}_skew_$check_corner [expr {$latest - $earliest}] $limit(clock_skew)
}

# clk_core against clk_nand at the flops of each channel, mean against mean
set worst 0.0
foreach channel {0 1 2 3} {
    set core [arrivals clk_core u_nand$channel.*/CLK]
    set nand [arrivals clk_nand u_nand$channel.*/CLK]
    set core_mean [expr {[tcl::mathop::+ {*}$core] / [llength $core]}]
    set nand_mean [expr {[tcl::mathop::+ {*}$nand] / [llength $nand]}]
    puts [format "channel %d: clk_core %.3f ns at %d flops, clk_nand %.3f ns at %d flops" \
        $channel $core_mean [llength $core] $nand_mean [llength $nand]]
    set worst [expr {max($worst, abs($core_mean - $nand_mean))}]
}
judge clk_core_nand_channel_difference_$check_corner $worst $limit(channel_clock_difference)

if {[llength $failures]} {
    puts "FAIL clock_report $check_corner: [join $failures {, }]"
    exit 1
}
puts "PASS clock_report $check_corner: insertion delay, skew and the channel difference within their limits"
