# slack of the port paths and of the paths behind the port registers, in one mode at one corner
source scripts/read_design.tcl

proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return "none"
    }
    format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set groups {
    dram_rd_data {dram_rd_data*}
    in_data {in_data*}
    nand_ports {nand*}
    dram_wr_data {dram_wr_data*}
}
foreach {name pattern} $groups {
    set ports [get_ports $pattern]
    set inputs [lsearch -all -inline -exact [lmap port $ports { get_property $port direction }] input]
    if {[llength $inputs]} {
        set registers {}
        foreach end [find_timing_paths -path_delay max -from $ports -group_path_count 1000 -endpoint_path_count 1] {
            lappend registers [get_cells -of_objects [$end pin]]
        }
        puts [format "PORTPATH %s %s %-14s pin-to-register setup %s hold %s, register-onward setup %s hold %s" $check_mode $check_corner $name \
            [worst max -from $ports] [worst min -from $ports] \
            [worst max -from $registers] [worst min -from $registers]]
    } else {
        puts [format "PORTPATH %s %s %-14s register-to-pin setup %s hold %s" $check_mode $check_corner $name \
            [worst max -to $ports] [worst min -to $ports]]
    }
}
