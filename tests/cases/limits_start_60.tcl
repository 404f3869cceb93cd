# the specification's limits with a starting utilization of 60%
source scripts/limits.tcl
set limit(start_utilization) 0.60
