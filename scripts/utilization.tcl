source scripts/read_design.tcl

proc area_of {box} {
    global dbu
    expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

# cells and macros over the core, and cells over the rows left between the macros and halos
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [area_of [$block getCoreArea]]
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [area_of [$row getBBox]]}]
}
if {$cell_area == 0.0 || $row_area == 0.0} {
    error "$design_file holds no placed standard cells"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set density [expr {$cell_area / $row_area}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2, rows %.0f um2" $cell_area $macro_area $core_area $row_area]

# the placer's target density, as the flow gives it
set handle [open flow/place.tcl]
set found [regexp {global_placement[^\n]*-density\s+([0-9.]+)} [read $handle] - target_density]
close $handle
if {!$found} {
    error "no -density in the global placement of flow/place.tcl"
}

puts [format "FIGURE utilization %.4f" $utilization]
puts [format "FIGURE utilization_growth %.4f" [expr {$utilization - $core_utilization}]]
puts [format "FIGURE row_density %.4f" $density]

# the outline is rounded up to whole rows and sites, which costs well under half a point
set failures {}
if {$core_utilization != $limit(start_utilization)} {
    lappend failures "the flow starts at $core_utilization, not $limit(start_utilization)"
}
if {$utilization < $limit(start_utilization) - 0.005} {
    lappend failures [format "utilization %.3f under the start of %.2f" $utilization $limit(start_utilization)]
}
if {$density > $target_density} {
    lappend failures [format "cells fill %.3f of the rows, over the placement density of %.2f" $density $target_density]
}
if {[llength $failures]} {
    puts "FAIL utilization: [join $failures {, }]"
    exit 1
}
puts [format "PASS utilization: %.1f%% of the core from a start of %.0f%%, rows %.1f%% full" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $density}]]
