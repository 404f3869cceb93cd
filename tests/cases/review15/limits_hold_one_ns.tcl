source scripts/limits.tcl
set limit(hold_slack) 1.0
