source scripts/read_design.tcl

# every setup or hold path that keeps less than the margin, one per endpoint, in the mode and at the
# corner of this session; scripts/timing_plan.py sorts them into classes
set margin $::env(PLAN_MARGIN)
set delay_type $::env(PLAN_DELAY)
set report $::env(CHECK_OUT)/paths_${check_mode}_${check_corner}_${delay_type}.rpt
report_checks -path_delay $delay_type -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
    -fields {input_pin} -digits 3 > $report
set count [llength [find_timing_paths -path_delay $delay_type -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
puts "FIGURE paths $check_mode $check_corner $delay_type under $margin ns: $count"

# settling time of each synchronizer: the setup slack from each stage to the next (first to second,
# and second to third where there is one), by stage and as the worst of each clock
if {$delay_type eq "max"} {
    set settle {}
    foreach pin [concat [get_pins -hierarchical *stage2*/D] [get_pins -hierarchical *stage3*/D]] {
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq ""} continue
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        set stage [get_full_name [get_cells -of_objects $pin]]
        puts [format "FIGURE synchronizer stage slack %s %s %s %s: %.3f ns" $check_mode $check_corner $clock \
            [string map {" " ""} $stage] $slack]
        if {![dict exists $settle $clock] || $slack < [dict get $settle $clock]} {
            dict set settle $clock $slack
        }
    }
    dict for {clock slack} $settle {
        puts [format "FIGURE synchronizer settling slack %s %s %s: %.3f ns" $check_mode $check_corner $clock $slack]
    }

    # clock gate enables
    set gate_pins [get_pins -hierarchical */GATE]
    set worst [lindex [find_timing_paths -to $gate_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
    puts [format "FIGURE clock gate enable setup slack %s %s: %.3f ns (%s)" $check_mode $check_corner \
        [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
puts "PASS timing_plan: $report"
