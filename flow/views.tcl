source $::env(FLOW_SETTINGS)

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN)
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
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$flow_dir/7_eco.odb"}]

# the parasitics of each corner come from the ECO stage's own extraction at that corner
set spef $views_dir/${design}_$corner_suffix($corner).spef

switch $step {
    abstract {
        write_abstract_lef -bloat_occupied_layers $views_dir/raw/$design.lef
    }
    sdc {
        # each mode as it applies behind the tree, with the reference registers of its port budgets
        set mode $::env(VIEW_MODE)
        set ::clock_tree_built 1
        read_sdc constraints/${design}_$mode.sdc
        set_propagated_clock [all_clocks]
        read_spef $spef
        write_sdc $views_dir/${design}_$mode.sdc
    }
    liberty {
        # the copy of the constraints leaves out the drivers, which would count the slow
        # library's buffer into every arc at every corner
        set mode $::env(VIEW_MODE)
        set ::clock_tree_built 1
        read_sdc $views_dir/sdc_without_drivers/${design}_$mode.sdc
        set_propagated_clock [all_clocks]
        read_spef $spef
        set name ${design}_${mode}_$corner_suffix($corner)
        write_timing_model -library_name $name $views_dir/raw/$name.lib
    }
}
