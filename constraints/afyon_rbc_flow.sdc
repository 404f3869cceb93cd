source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

source $constraints/afyon_rbc_clocks.sdc

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
# scan_clk meets the functional clocks only at the four clock muxes, which pass one or the other
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_nand clk_in clk_reg}]

source $constraints/afyon_rbc_environment.sdc
source $constraints/afyon_rbc_ports.sdc

# scan ports, half a scan_clk period each way as in shift mode
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 20.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 20.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# scan_mode
# scan_mode changes only while the clocks are stopped. It is bounded by one clk_core period, so that the
# reset bypass that it selects is buffered like any other path, instead of being cut.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_mode]
# it never changes near a clock edge
set_false_path -hold -from [get_ports scan_mode]
