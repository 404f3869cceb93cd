
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# the outline is fixed; the utilization that the netlist gives in it is printed
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} {
        set master [$db findMaster $scan_twin([$master getName])]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
lassign $core_area core_x0 core_y0 core_x1 core_y1
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f at the start" \
    $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    [expr {($cell_area + $macro_area) / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]

# routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $signal_layers -]

# macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
proc on_grid {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}
# place_macro moves a macro east by up to one track to put its pins on the Metal2 tracks,
# so one that then crosses the east core edge is set back a track
set placed {}
proc put_macro {inst x y} {
    global placed core_x1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [on_grid $x 0.48] [on_grid $y 0.005]]
    place_macro -macro_name [$inst getName] -location $location -orientation R0
    if {[[$inst getBBox] xMax] > round($core_x1 * $dbu)} {
        lset location 0 [expr {[lindex $location 0] - 0.48}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location $location -orientation R0
    }
    lappend placed $inst
}

# channel buffers, two rows of two against the east edge, pins south to the read return band;
# the lane data and read data of the upper row pass between the columns, in a channel as wide as
# the one between the rows
set buffers [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height
set column_east [expr {$core_x1 - $buffer_width}]
set column_west [expr {$column_east - $buffer_column_gap - $buffer_width}]
set row_low [expr {$core_y0 + $buffer_row_height}]
set row_high [expr {$row_low + $buffer_height + $buffer_row_gap}]
foreach inst $buffers x [list $column_west $column_east $column_west $column_east] y [list $row_low $row_low $row_high $row_high] {
    put_macro $inst $x $y
}

# journal banks side by side against the north and east edges, pins south to the journal control
set banks [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set bank_y [expr {$core_y1 - $bank_height}]
put_macro [lindex $banks 1] [expr {$core_x1 - $bank_width}] $bank_y
put_macro [lindex $banks 0] [expr {$core_x1 - 2 * $bank_width - 2 * $halo_side}] $bank_y

# descriptor table in the west, above the upper buffer row so that no row of macros spans the die,
# with a signal channel to the west pins; its pin edge lies on a global route cell boundary,
# because a cell that the edge cuts leaves too few vertical tracks for the pins at its corner
set table [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set route_cell 7.2
set table_y [expr {ceil(($row_high + $buffer_height + $halo_side + $halo_pins) / $route_cell) * $route_cell}]
put_macro $table [expr {$core_x0 + $halo_side + $signal_channel}] $table_y

# the run stops on a macro off the core, off the grid or over another
set core_box [$block getCoreArea]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "[$inst getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# halos as hard placement blockages, wider on the pin side
foreach inst $placed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_side * $dbu}]
    set y0 [expr {[$box yMin] - $halo_pins * $dbu}]
    set x1 [expr {[$box xMax] + $halo_side * $dbu}]
    set y1 [expr {[$box yMax] + $halo_side * $dbu}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
    $inst setPlacementStatus FIRM
}
cut_rows

# Metal1 keepout under the south edges
# the kit's SRAMs have a 2 um Metal1 bar along the south edge, which their LEF shows only as a
# plain obstruction, so the router held its wires 0.18 um from it; M1.e wants 0.22 um from metal
# over 0.3 um wide, and a routing blockage that deep lies under each south edge
set wide_metal1_space 0.22
set metal1 [[$db getTech] findLayer Metal1]
foreach inst $placed {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [$box xMin] [expr {[$box yMin] - round($wide_metal1_space * $dbu)}] [$box xMax] [$box yMin]
}

# outline and macro boxes for the pin order and the checks
set outline [open $flow_dir/2_1_outline.txt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $outline "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $outline "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
foreach inst $placed {
    set box [$inst getBBox]
    puts $outline "macro [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $outline


