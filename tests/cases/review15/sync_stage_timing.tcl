source scripts/read_design.tcl

set delay_type $::env(SYNC_DELAY)
set expected $::env(SYNC_STAGE_PATHS)
set failures 0
set count 0

# every stage fed by the stage before it, at its functional and its scan input
foreach pin [concat [get_pins -hierarchical *stage2*/D] [get_pins -hierarchical *stage3*/D] \
                    [get_pins -hierarchical *stage2*/SCD] [get_pins -hierarchical *stage3*/SCD]] {
    set name [get_full_name $pin]
    set path [lindex [find_timing_paths -to $pin -path_delay $delay_type] 0]
    if {$path eq ""} {
        puts "FAIL sync_stage_timing: no $delay_type path to $name"
        incr failures
        continue
    }
    if {[string match */D $name]} {
        incr count
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_name [get_property $path endpoint_clock]]
    puts [format "FIGURE sync stage %s %s %s %s %s: %.3f ns from %s" $delay_type $check_mode $check_corner $clock \
        [string map {" " ""} $name] $slack $start]
    if {$delay_type eq "min" && $slack < $limit(hold_slack)} {
        puts [format "FAIL sync_stage_timing: hold %.3f ns at %s, under %.3f ns" $slack $name $limit(hold_slack)]
        incr failures
    }
    if {$delay_type eq "max" && $slack < 0.0} {
        puts [format "FAIL sync_stage_timing: setup %.3f ns at %s" $slack $name]
        incr failures
    }
}

if {$count != $expected} {
    puts "FAIL sync_stage_timing: $count stage-to-stage paths, expected $expected"
    incr failures
}
if {$failures} {
    puts "FAIL sync_stage_timing: $failures violations"
} else {
    puts "PASS sync_stage_timing: $count stages, $delay_type, $check_mode, $check_corner"
}
