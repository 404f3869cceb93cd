# four functional trees, each below its scan clock mux, and a tree below each clock gate
estimate_parasitics -placement
# small leaf buffers, strong trunks
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew

# the gates, fixed among their registers while the tree was built, may move again for repair
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        $inst setPlacementStatus PLACED
    }
}

# port budgets count from the mean clock arrival, so the constraints are read again behind the tree
set ::clock_tree_built 1
read_modes
set_mode shift
set_propagated_clock [all_clocks]
set_mode flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_core and clk_nand within 100 ps at the channel registers, since the handshake between them
# is one core cycle. The earlier tree gets buffers ahead of its mux's functional input: behind the
# mux they delayed that tree in shift mode too, against the scan_clk balance of the tree builder.
set block [ord::get_db_block]
set added 0
for {set round 0} {$round < 12} {incr round} {
    set core_latency [mean_latency clk_core u_nand*]
    set nand_latency [mean_latency clk_nand u_nand*]
    puts [format "channel registers: clk_core %.3f ns, clk_nand %.3f ns" $core_latency $nand_latency]
    if {abs($core_latency - $nand_latency) <= 0.05} break
    set early [expr {$core_latency < $nand_latency ? "u_clk_core_mux" : "u_clk_nand_mux"}]
    set root [[[$block findInst $early.u_cell] findITerm A0] getNet]
    set step [expr {abs($core_latency - $nand_latency) > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -net [$root getName] -buffer_cell $step -buffer_name ${early}_balance_$added -net_name ${early}_balance_net_$added
    incr added
    estimate_parasitics -placement
}

report_clock_latency -clock {clk_core clk_nand clk_in clk_reg} > $flow_dir/4_cts_latency.rpt
report_clock_skew > $flow_dir/4_cts_skew.rpt
foreach clock {clk_core clk_nand clk_in clk_reg} {
    puts [format "%s: mean register latency %.3f ns" $clock [mean_latency $clock *]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set_case_analysis 0 [get_ports scan_mode]
            puts [format "%s: latency %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
            unset_case_analysis [get_ports scan_mode]
        }
    }
}
report_setup_by_clock $flow_dir/4_cts_before_repair

# repair at the slow and fast corners; SRAM inputs need hold margin
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# hold in shift mode, whose port paths the flow constraints leave to the functional clocks
time_shift_mode
estimate_parasitics -placement
set_mode shift
repair_timing -hold -hold_margin 0.1
set_mode flow

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_setup_by_clock $flow_dir/4_cts
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -corner fast > $flow_dir/4_cts.hold_paths.rpt
report_design_area
