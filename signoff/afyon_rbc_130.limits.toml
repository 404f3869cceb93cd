# afyon_rbc_130: limits of the specification for the 130 MHz speed grade of the block
# clk_core at 130 MHz and clk_nand at 65 MHz, still synchronous 2:1; clk_in, clk_reg, scan_clk,
# the port budgets in ns, hold, IR drop, routing, throughput in cycles and the outline as for 115 MHz

kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the planned 32,000 instances, because synthesis settings alone move the count by half
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

# signals on Metal1 to Metal5; the block grid ends on TopMetal1, where the SoC grid lands from TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, setup uncertainty 3% of each period rounded up to the ps, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.231]

[[timing.clock]]
name = "clk_nand"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "clk_in"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets, ns from the mean clock arrival at the registers; output minimum is the neighbour's hold;
# the neighbours' delays are the same logic at the faster clock, so the budgets stay in ns
[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.5, 3.9]
output_ns = [-0.4, 3.5]

[[timing.port]]
name = "nand*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [-0.6, 7.0]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# throughput, from the capacity runs (read, write) and the workload (ingress)
[[goal]]
figure = "bench_read_cycles_per_kbeat"
max = 2000

[[goal]]
figure = "bench_write_cycles_per_kbeat"
max = 2000

[[goal]]
figure = "bench_ingress_cycles_per_kword"
max = 1000

# the NAND side carries the same rate as the DRAM read port, counted at the four NAND ports
[[goal]]
figure = "bench_nand_cycles_per_kbeat"
max = 2000

# outline fixed at RTL freeze: 52% starting utilization of cells and macros in a 1.6:1 core, die 2354.88 x 1485.54 um
[[goal]]
figure = "die_area_um2"
max = 3500000
