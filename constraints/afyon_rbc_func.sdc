source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

source $constraints/afyon_rbc_clocks.sdc

# functional mode
# scan_mode at 0 selects the functional clocks at the four clock muxes and the synchronized resets, and
# scan_en at 0 selects every register's functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_in reaches only scan inputs of registers, which scan_en at 0 deselects, so its value changes nothing here
set_case_analysis 0 [get_ports scan_in*]

source $constraints/afyon_rbc_environment.sdc
source $constraints/afyon_rbc_ports.sdc

# scan_out
# scan_out shows the last register of each chain and is read only while shifting. Here it is bounded by one
# clk_core period, like an asynchronous output, since no clock of this mode is the tester's.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
# no neighbour samples it in this mode
set_false_path -hold -to [get_ports scan_out*]
