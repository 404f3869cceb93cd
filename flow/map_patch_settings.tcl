# release 1.3 on release 1.2's database: the spare groups are there already, and the spare flop
# that holds read_stale since release 1.2 joins a scan chain
set patch_stage 10_patch
set spare_rows 0
set patch_chain_joins {spare_13_sg13g2_sdfrbpq_1_0}

# the patch is some 2,300 cells, most of them in the journal's and the register unit's cones
set patch_spread_density 0.6

# release 1.2's database was read from a DEF and holds no supply rules, which the new cells and
# the fill need; these are the power grid stage's rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
