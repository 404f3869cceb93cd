# hold and setup slack per endpoint on the flow's extraction against another SPEF of the same
# layout (CORRELATE_SPEF), in one mode at one corner
source scripts/read_design.tcl

proc endpoint_slacks {delay} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
    }
    if {![dict size $slacks]} {
        error "no $delay paths"
    }
    return $slacks
}

set own_min [endpoint_slacks min]
set own_max [endpoint_slacks max]
read_spef $::env(CORRELATE_SPEF)
set other_min [endpoint_slacks min]
set other_max [endpoint_slacks max]

# own minus other: positive where the flow's extraction is the more optimistic, for hold over
# the endpoints within CORRELATE_NEAR ns of failing, and for setup over every endpoint
set hold_near [expr {[info exists ::env(CORRELATE_NEAR)] ? $::env(CORRELATE_NEAR) : 1e9}]
foreach {check own other near} [list hold $own_min $other_min $hold_near setup $own_max $other_max 1e9] {
    set worst_difference -1e9
    set worst_pin ""
    set total 0.0
    set count 0
    dict for {pin slack} $own {
        if {![dict exists $other $pin] || $slack > $near} continue
        set difference [expr {$slack - [dict get $other $pin]}]
        set total [expr {$total + $difference}]
        incr count
        if {$difference > $worst_difference} {
            set worst_difference $difference
            set worst_pin $pin
        }
    }
    if {!$count} {
        error "no common $check endpoints"
    }
    set own_worst [tcl::mathfunc::min {*}[dict values $own]]
    set other_worst [tcl::mathfunc::min {*}[dict values $other]]
    puts [format "CORRELATION %s %s %s below %s ns, endpoints %d mean %.4f most_optimistic %.4f at %s (own %.3f, other %.3f) worst own %.3f other %.3f" \
        $check_mode $check_corner $check $near $count [expr {$total / $count}] $worst_difference $worst_pin \
        [dict get $own $worst_pin] [dict get $other $worst_pin] $own_worst $other_worst]
}
