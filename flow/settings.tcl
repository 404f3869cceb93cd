set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries
set tech_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters { string cat $pdk_ref/sg13g2_sram/lef/$master.lef }]

set corners {slow typ fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(typ) typ_1p20V_25C
set corner_suffix(fast) fast_1p32V_m40C
set macro_suffix(slow) slow_1p08V_125C
set macro_suffix(typ) typ_1p20V_25C
set macro_suffix(fast) fast_1p32V_m55C
set shift_corners {slow fast}
set shift_sdc constraints/afyon_rbc_shift.sdc
foreach corner $corners {
    set liberty($corner) [list $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
    foreach master $macro_masters {
        lappend liberty($corner) $pdk_ref/sg13g2_sram/lib/${master}_$macro_suffix($corner).lib
    }
}

# synthesis
set synth_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# floorplan
set core_utilization 0.52
set aspect_ratio 1.6

# outline, fixed at RTL freeze: 767,010 um2 of cells (flops at their scan size) and 973,655 um2 of macros
# at 0.52 give 3,347,433 um2, which at 1.6:1 rounds up to 4,822 sites by 383 rows, with a 20 um margin
set core_area {20.16 18.9 2334.72 1466.64}
set die_area {0 0 2354.88 1485.54}
set site CoreSite
set halo_side 10
set halo_pins 30
set signal_channel 40
set buffer_row_height 320
set buffer_row_gap 80
set buffer_column_gap 80

# port registers, placed in the lowest rows above their pins; the wire-ready inputs of the
# link and the flash channels feed their handshake logic directly
set port_register_pattern {^(in_|dram_|nand[0-3]_)}
set port_unregistered_pattern {^(in_retx_ready|nand[0-3]_wr_ready)$}
set port_register_rows 7
set port_register_reach 45

# layers
set signal_layers {Metal1 Metal5}
set pin_layer_south Metal2
set pin_layer_west Metal3

# scan
set scan_chains 8
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set lockup_master sg13g2_dllrq_1

# layout repair
set layout_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
}

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
