# ingress
set ingress_inputs [get_ports {in_valid in_data* in_sop in_eop in_retx_ready}]
set ingress_outputs [get_ports {in_ready in_retx_valid in_retx_seq*}]
set ingress_clock [at_mean_arrival clk_in]
set_input_delay {*}$ingress_clock -max 5.0 $ingress_inputs
set_input_delay {*}$ingress_clock -min 0.0 $ingress_inputs
set_output_delay {*}$ingress_clock -max 4.0 $ingress_outputs
set_output_delay {*}$ingress_clock -min 0.0 $ingress_outputs

# dram
set dram_inputs [get_ports {dram_wr_ready dram_rd_req_ready dram_rd_valid dram_rd_data* dram_fault dram_init_done}]
set dram_outputs [get_ports {dram_wr_valid dram_wr_addr* dram_wr_data* dram_rd_req_valid dram_rd_req_addr* dram_init_req}]
set dram_clock [at_mean_arrival clk_core]
set_input_delay {*}$dram_clock -max 3.9 $dram_inputs
set_input_delay {*}$dram_clock -min 0.5 $dram_inputs
set_output_delay {*}$dram_clock -max 3.5 $dram_outputs
set_output_delay {*}$dram_clock -min -0.4 $dram_outputs

# nand channels
set nand_inputs [get_ports {nand*_wr_ready nand*_done nand*_fault nand*_init_done}]
set nand_outputs [get_ports {nand*_wr_valid nand*_wr_data* nand*_wr_last nand*_init_req}]
set nand_clock [at_mean_arrival clk_nand]
set_input_delay {*}$nand_clock -max 8.7 $nand_inputs
set_input_delay {*}$nand_clock -min 0.0 $nand_inputs
set_output_delay {*}$nand_clock -max 7.0 $nand_outputs
set_output_delay {*}$nand_clock -min -0.6 $nand_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set register_clock [at_mean_arrival clk_reg]
set_input_delay {*}$register_clock -max 16.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 16.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs
