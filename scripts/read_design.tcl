source flow/settings.tcl
source $::env(CHECK_LIMITS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# one corner only, because with several loaded the timer gives the extremes over all of them
if {[info exists ::env(CHECK_CORNER)]} {
    set check_corner $::env(CHECK_CORNER)
    foreach file $liberty($check_corner) {
        read_liberty $file
    }
}

set design_file $::env(CHECK_DB)
if {![file exists $design_file]} {
    error "no design at $design_file"
}
if {[file extension $design_file] eq ".def"} {
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(CHECK_MODE)]} {
    return
}

# constraints of one mode, behind the tree; the port budgets then count from the mean arrival
set check_mode $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc constraints/afyon_rbc_$check_mode.sdc
set_propagated_clock [all_clocks]

# parasitics from the given SPEF, else extracted from the routes, else estimated from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    set flow_dir $::env(CHECK_OUT)
    source flow/extract.tcl
    set spef $flow_dir/[file rootname [file tail $design_file]]_$check_corner.spef
    define_process_corner -ext_model_index 0 $check_corner
    extract_parasitics -ext_model_file [corner_rules $check_corner]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routes at the $check_corner corner"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "design $design_file, corner $check_corner, mode $check_mode, parasitics $parasitics"
