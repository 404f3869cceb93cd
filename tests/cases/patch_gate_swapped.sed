# deliberate bad input: the first copied nand2 of the patch becomes a nor2
0,/sg13g2_nand2_1 eco_patch_cell_/s//sg13g2_nor2_1 eco_patch_cell_/
