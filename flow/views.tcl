source $::env(FLOW_SETTINGS)

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN)
set final_db $flow_dir/6_final.odb
set step $::env(VIEW_STEP)
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# one corner a session: with several loaded, a model takes the extremes over all of them
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "typ"}]
foreach file $liberty($corner) {
    read_liberty $file
}
read_db $final_db
set block [ord::get_db_block]

switch $step {
    abstract {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
        write_verilog -remove_cells $fill_cells $views_dir/$design.v

        # sign-off's parasitics of this layout where they are newer than it, else an extraction with the
        # platform's rules, which hold one model for all corners
        set spef_dir $::env(ECO_SPEF_DIR)
        foreach corner $corners {
            set spef $spef_dir/$corner_suffix($corner).spef
            set view $views_dir/${design}_$corner_suffix($corner).spef
            if {[file exists $spef] && [file mtime $spef] >= [file mtime $final_db]} {
                file copy -force $spef $view
                puts "views: $view from sign-off"
            } else {
                if {![info exists extracted]} {
                    define_process_corner -ext_model_index 0 X
                    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
                    set extracted 1
                }
                write_spef $view
                puts "views: $view extracted"
            }
        }
    }
    sdc {
        # each mode as it applies behind the tree, with the reference registers of its port budgets
        set mode $::env(VIEW_MODE)
        set ::clock_tree_built 1
        read_sdc constraints/${design}_$mode.sdc
        set_propagated_clock [all_clocks]
        read_spef $views_dir/${design}_$corner_suffix($corner).spef
        write_sdc $views_dir/${design}_$mode.sdc
    }
    liberty {
        # functional mode; the copy of its constraints leaves out the drivers, which would count the
        # slow library's buffer into every arc at every corner
        set ::clock_tree_built 1
        read_sdc $views_dir/sdc_without_drivers/${design}_func.sdc
        set_propagated_clock [all_clocks]
        read_spef $views_dir/${design}_$corner_suffix($corner).spef
        write_timing_model -library_name ${design}_$corner_suffix($corner) $views_dir/${design}_$corner_suffix($corner).lib
    }
}
