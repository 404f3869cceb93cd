source scripts/read_design.tcl

# hold-fix cells: the buffers that hold repair names holdN, and every delay cell, since
# synthesis uses none and the flow inserts them only for hold
set cell_area 0.0
set fix_area 0.0
set fix_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set fix_area [expr {$fix_area + $area}]
        incr fix_count
    }
}
if {$cell_area == 0.0} {
    error "no standard cells in $design_file"
}
set share [expr {$fix_area / $cell_area}]
puts [format "hold-fix cells: %d, %.0f um2 of %.0f um2 of standard cells" $fix_count $fix_area $cell_area]

set slack [sta::worst_slack -min]
if {![string is double -strict $slack]} {
    error "no hold slack in mode $check_mode: $slack"
}

puts [format "FIGURE hold_fix_share %.4f" $share]
puts [format "FIGURE hold_slack_%s_%s %.3f" $check_corner $check_mode $slack]
set failures {}
if {$share >= $limit(hold_fix_share)} {
    lappend failures [format "hold-fix share %.1f%% not under %.1f%%" [expr {100 * $share}] [expr {100 * $limit(hold_fix_share)}]]
}
if {$slack < $limit(hold_slack)} {
    lappend failures [format "hold slack %.3f ns at %s in %s" $slack $check_corner $check_mode]
}
if {[llength $failures]} {
    puts "FAIL hold_report $check_mode: [join $failures {, }]"
    exit 1
}
puts [format "PASS hold_report %s: hold-fix share %.1f%%, worst hold slack %.3f ns at %s" \
    $check_mode [expr {100 * $share}] $slack $check_corner]
