# global route, with room held back for the router on the layers that carry the cell pins;
# Metal4 holds nothing back: it carries the vertical wires past the macros and under the
# TopMetal1 straps, whose via stacks take two thirds of its tracks in places
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal [join $signal_layers -] -clock Metal3-Metal5
log_begin $flow_dir/5_route_global.log
global_route -congestion_report_file $flow_dir/5_route_congestion.rpt -verbose
log_end

# the run stops on overflow before detailed routing
set handle [open $flow_dir/5_route_global.log]
set congestion [regexp -inline -line {^Total\s.*$} [read $handle]]
close $handle
set overflow [lindex [split [string trim [lindex $congestion 0]]] end]
puts "global route overflow: $overflow"
if {$overflow eq "" || $overflow != 0} {
    error "global route leaves an overflow of $overflow, see $flow_dir/5_route_congestion.rpt"
}

# repair on global routes, then antennas
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.1

# hold in shift mode, whose port paths the flow constraints leave to the functional clocks
time_shift_mode
estimate_parasitics -global_routing
set_mode shift
repair_timing -hold -hold_margin 0.1
set_mode flow

detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
estimate_parasitics -global_routing
report_setup_by_clock $flow_dir/5_route_global
report_worst_slack -min

# detailed route
detailed_route -output_drc $flow_dir/5_route_drc.rpt -verbose 0
check_antennas
