# worst and total negative setup slack of each clock at the slow corner, and the worst paths
proc report_setup_by_clock {prefix} {
    report_checks -path_delay max -corner slow -group_path_count 1000000 -format end > $prefix.endpoints.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $prefix.paths.rpt
    set handle [open $prefix.endpoints.rpt]
    set worst {}
    set total {}
    foreach line [split [read $handle] \n] {
        if {[regexp {group (\S+)} $line - group]} {
            dict set worst $group 1e9
            dict set total $group 0.0
        } elseif {[regexp {\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line - required actual slack]} {
            if {$slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
            if {$slack < 0} {
                dict set total $group [expr {[dict get $total $group] + $slack}]
            }
        }
    }
    close $handle
    set summary [open $prefix.setup.rpt w]
    puts $summary [format "%-12s %10s %10s" clock "WNS (ns)" "TNS (ns)"]
    dict for {group slack} $worst {
        puts $summary [format "%-12s %10.3f %10.3f" $group $slack [dict get $total $group]]
    }
    close $summary
    puts [format "setup at the slow corner, from %s.setup.rpt" $prefix]
    set summary [open $prefix.setup.rpt]
    puts [read $summary]
    close $summary
}
