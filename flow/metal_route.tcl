source flow/metal_settings.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(METAL_SCRATCH)

# every net but the patch's is special here, so the router sees its wires as fixed and routes
# the patch alone, below Metal4
set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { incr held }
}
puts "metal route: [expr {[llength [$block getNets]] - $held}] nets to route, $held held"

set_routing_layers -signal $metal_patch_layers
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $metal_patch_layers -] 0] \
    -top_routing_layer [lindex [split $metal_patch_layers -] 1] \
    -output_drc $::env(METAL_DRC) -verbose 0
write_def $::env(METAL_ROUTED)
