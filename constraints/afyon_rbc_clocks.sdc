source [file join [file dirname [info script]] afyon_rbc_grade.sdc]

# functional clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_nand -period $nand_period [get_ports clk_nand]
create_clock -name clk_in -period 10.0 [get_ports clk_in]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

# uncertainty
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $nand_setup_uncertainty [get_clocks clk_nand]
set_clock_uncertainty -setup 0.3 [get_clocks clk_in]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_nand clk_in clk_reg}]

# clk_core and clk_nand
# The two clock pins may differ by up to 0.1 ns in the SoC tree, while the block is timed as if they were
# equal. That skew is added to the capturing clock's uncertainty on every path between them.
set_clock_uncertainty -setup $core_to_nand_setup_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_nand]
set_clock_uncertainty -setup $nand_to_core_setup_uncertainty -from [get_clocks clk_nand] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_nand]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_nand] -to [get_clocks clk_core]

# clk_in and clk_core
# The link clock is asynchronous. Its crossings (the Gray write pointer, the FIFO words that the synchronized
# pointer qualifies, the retransmission acknowledge toggle and pending flag) are bounded by one clk_core
# period, which keeps the pointer bits within one period of either clock, instead of being cut.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_in] -to [get_clocks clk_core]
# hold across the crossing is left to the synchronizers
set_false_path -hold -from [get_clocks clk_in] -to [get_clocks clk_core]

# The core sends the Gray read pointer, the retransmission toggle with its held sequence number and the
# core reset-done flag. One clk_core period keeps the read pointer bits within one period of the launching clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_in]
# hold across the crossing is left to the synchronizers
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_in]

# clk_reg and clk_core
# The register port is asynchronous. The request toggle and the held address, write data and direction are
# bounded by the destination period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# hold across the crossing is left to the synchronizers and the held data
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The acknowledge toggle, the held read data, the interrupt level and the core reset-done flag are bounded by
# one clk_core period, well inside the 40 ns destination period, so that the data settle before the toggle
# has passed its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# hold across the crossing is left to the synchronizers and the held data
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# resets
# The three resets are asynchronous at the pins and are synchronized in each domain that they reach.
# They are bounded by one clk_core period, the shortest period that they reach, in place of a budget.
set reset_ports [get_ports {rst_core_n rst_in_n rst_reg_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# release is timed by the reset synchronizers
set_false_path -hold -from $reset_ports
