# the specification's limits with the hold-fix share cut to 0.1%
source scripts/limits.tcl
set limit(hold_fix_share) 0.001
