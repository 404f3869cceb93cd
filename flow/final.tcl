# fill cells only: the kit's decap cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
global_connect
check_placement

# netlist without fill, for simulation and the hand-off
write_verilog -remove_cells $fill_cells [file rootname $::env(STAGE_OUTPUT)].v
