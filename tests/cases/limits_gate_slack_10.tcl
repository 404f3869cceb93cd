source scripts/limits.tcl
set limit(gate_slack) 10.0
