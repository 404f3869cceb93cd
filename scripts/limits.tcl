# targets of the specification that the sign-off command does not measure; times in ns
set limit(insertion_delay) 2.7
set limit(clock_skew) 0.6
set limit(channel_clock_difference) 0.1
set limit(hold_fix_share) 0.08
set limit(hold_slack) 0.0
set limit(start_utilization) 0.52
set limit(gate_distance) 100
set limit(gate_slack) 0.0
