source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# scan_mode at 1 puts scan_clk on all four clock trees and bypasses the reset synchronizers, and scan_en at 1
# selects the chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The reset pins reach the registers directly in this mode, and any reset would clear the chains, so the
# tester holds all three inactive while shifting.
set_case_analysis 1 [get_ports {rst_core_n rst_in_n rst_reg_n}]

source $constraints/afyon_rbc_environment.sdc

# ports
# While shifting, the tester reads only scan_out and the neighbours read no functional port, so every
# port gets half a scan_clk period each way.
set port_inputs [get_ports -filter "direction == input" {scan_in* in_* dram_* nand* reg_*}]
set port_outputs [get_ports -filter "direction == output" {scan_out* in_* dram_* nand* reg_*}]
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 20.0 $port_inputs
set_input_delay {*}$scan_clock -min 0.0 $port_inputs
set_output_delay {*}$scan_clock -max 20.0 $port_outputs
set_output_delay {*}$scan_clock -min 0.0 $port_outputs
