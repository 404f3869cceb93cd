source flow/settings.tcl

# placement
set reset_sync_centred u_rst_core_core_sync
set clock_gate_master sg13g2_slgcp_1
set clock_gate_status FIRM
set scan_end_off_macros 1

# clock tree
# Leaves of up to eight sinks within 150 um are driven by sg13g2_buf_2, the levels above by the
# two strong buffers. Release 1.3's tree drove every leaf with sg13g2_buf_8 or sg13g2_buf_16 and
# filled a leaf with 4.5 sinks on average, which made most of its clock power.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_cluster_diameter 150
set cts_max_skew 0.2
