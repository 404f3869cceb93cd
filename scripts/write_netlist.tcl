source scripts/read_design.tcl
write_verilog $::env(CHECK_NETLIST)
