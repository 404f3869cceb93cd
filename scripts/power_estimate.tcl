source scripts/read_design.tcl

# workload estimate: data toggles at the timer's default rate, clocks at every edge, and a gated
# clock at twice its gate's enable duty, given as "gate duty" lines in POWER_DUTY
set_power_activity -input -activity 0.1 -duty 0.5
set gates 0
if {[info exists ::env(POWER_DUTY)] && $::env(POWER_DUTY) ne ""} {
    set handle [open $::env(POWER_DUTY)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "unparsed duty line: $line"
        }
        lassign $line gate duty
        set pin [get_pins -quiet $gate/GCLK]
        if {![llength $pin]} {
            error "no clock gate $gate"
        }
        set_power_activity -pins $pin -activity [expr {2.0 * $duty}] -duty [expr {$duty / 2.0}]
        incr gates
    }
    close $handle
}
puts "gates with a duty: $gates"

report_power -digits 4 > $::env(CHECK_OUT)/power.rpt
set handle [open $::env(CHECK_OUT)/power.rpt]
set text [read $handle]
close $handle
puts $text
set found 0
foreach group {Sequential Combinational Clock Macro Total} {
    if {[regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        puts [format "FIGURE power_%s_mw %.3f" [string tolower $group] [expr {$total * 1e3}]]
        incr found
    }
}
if {$found != 5} {
    error "the power report lacks a group"
}
puts PASS
