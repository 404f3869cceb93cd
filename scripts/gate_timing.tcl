source scripts/read_design.tcl

# the worst setup and hold check at the enable pin of any clock gate
set pins [get_pins -hierarchical */GATE]
set gate_pins {}
foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} { lappend gate_pins $pin }
}
if {![llength $gate_pins]} {
    error "no clock gate enable pin found"
}
puts "clock gate enable pins: [llength $gate_pins]"
set failures {}
foreach delay {max min} {
    set path [lindex [find_timing_paths -to $gate_pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "no timed path to a clock gate enable ($delay)"
    }
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    set slack [get_property $path slack]
    puts [format "FIGURE gate_%s_slack_%s %.3f" $kind $check_corner $slack]
    if {$slack < $limit(gate_slack)} {
        lappend failures [format "gate %s slack %.3f ns at %s, under %g ns" $kind $slack $check_corner $limit(gate_slack)]
    }
    report_checks -to $gate_pins -path_delay $delay -format full -digits 3
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL gate_timing: $failure"
    }
    exit 1
}
puts "PASS gate_timing $check_corner: setup and hold met at every clock gate enable"
