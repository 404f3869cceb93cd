# release 1.2 on the spare cells of release 1.1: pins that leave their nets and join others
# (connect INSTANCE PIN NET), and the nets that the patch adds (net NAME)

net u_journal.read_stale
net read_stale_next
net read_stale_hold_n
net journal_busy
net fetch_done_enable
net journal_fault_mask_n
net journal_fault_mask

# group 13, beside the journal's state: the new register and its next state
connect spare_13_sg13g2_sdfrbpq_1_0 Q u_journal.read_stale
connect spare_13_sg13g2_sdfrbpq_1_0 D read_stale_next
connect spare_13_sg13g2_sdfrbpq_1_0 CLK clknet_leaf_637__00482_
connect spare_13_sg13g2_sdfrbpq_1_0 RESET_B net11377
connect spare_13_sg13g2_inv_1_0 A _00921_
connect spare_13_sg13g2_inv_1_0 Y journal_busy
connect spare_13_sg13g2_o21ai_1_0 A1 journal_busy
connect spare_13_sg13g2_o21ai_1_0 A2 u_journal.state[2]
connect spare_13_sg13g2_o21ai_1_0 B1 u_journal.read_stale
connect spare_13_sg13g2_o21ai_1_0 Y read_stale_hold_n
connect spare_13_sg13g2_nand2_1_0 A read_stale_hold_n
connect spare_13_sg13g2_nand2_1_0 B net7768
connect spare_13_sg13g2_nand2_1_0 Y read_stale_next

# group 13: a fetch decoded with the register set is not reported done
connect spare_13_sg13g2_a21oi_1_0 A1 u_journal.read_purpose[1]
connect spare_13_sg13g2_a21oi_1_0 A2 u_journal.read_purpose[1]
connect spare_13_sg13g2_a21oi_1_0 B1 u_journal.read_stale
connect spare_13_sg13g2_a21oi_1_0 Y fetch_done_enable
connect eco_patch_cell_772 B fetch_done_enable

# group 12, beside the register-read flag: its double error then reaches no recovery
connect spare_12_sg13g2_nor2_1_0 A u_journal.register_done
connect spare_12_sg13g2_nor2_1_0 B u_journal.read_stale
connect spare_12_sg13g2_nor2_1_0 Y journal_fault_mask_n
connect spare_12_sg13g2_inv_1_2 A journal_fault_mask_n
connect spare_12_sg13g2_inv_1_2 Y journal_fault_mask
connect eco_patch_cell_919 A journal_fault_mask
