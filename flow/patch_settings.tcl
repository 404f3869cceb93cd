# hold after the patch, as in the release's ECO stage: missed under 30 ps, repaired to 40 ps
set hold_floor 0.03
set hold_margin 0.04

# spare cells: one group of fourteen at each free point of an 8 x 4 grid, in the mix of the
# patch's own cone, with one scan flop a group
set spare_columns 8
set spare_rows 4
set spare_group {
    sg13g2_inv_1 4
    sg13g2_a22oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 1
    sg13g2_a21oi_1 1
    sg13g2_xnor2_1 1
    sg13g2_sdfrbpq_1 1
}
set spare_tie_fanout 8

# new flops take a clock leaf, a reset branch and a scan enable branch below this many loads
set patch_fanout_limit 8
set patch_chain_joins {}
set patch_stage 8_patch
# 0 leaves the new cells where their neighbours pull them
set patch_spread_density 0
