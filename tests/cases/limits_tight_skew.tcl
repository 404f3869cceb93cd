# the specification's limits with the clock skew limit cut to 0.01 ns
source scripts/limits.tcl
set limit(clock_skew) 0.01
