source flow/settings.tcl

set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# slow corner, cells first for the units
read_liberty {*}$liberty(slow)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
set_dont_use $synth_dont_use

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# the clock muxes and the gates at fixed enables must survive as written
set_dont_touch [get_cells -hierarchical {*.u_cell}]

synthesize -stages $out/1_synth_stages
report_results
report_cell_usage > $out/1_synth_cells.txt
write_netlist $out/1_synth.v
