module afyon_rbc #(
    parameter RRB_DEPTH = 12
) (
    input          clk_core,
    input          clk_nand,
    input          clk_in,
    input          clk_reg,
    input          scan_clk,
    input          rst_core_n,
    input          rst_in_n,
    input          rst_reg_n,
    input          scan_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,

    input          in_valid,
    output         in_ready,
    input  [63:0]  in_data,
    input          in_sop,
    input          in_eop,
    output         in_retx_valid,
    input          in_retx_ready,
    output [31:0]  in_retx_seq,

    output         dram_wr_valid,
    input          dram_wr_ready,
    output [23:0]  dram_wr_addr,
    output [143:0] dram_wr_data,
    output         dram_rd_req_valid,
    input          dram_rd_req_ready,
    output [23:0]  dram_rd_req_addr,
    input          dram_rd_valid,
    input  [143:0] dram_rd_data,
    input          dram_fault,
    output         dram_init_req,
    input          dram_init_done,

    output         nand0_wr_valid,
    input          nand0_wr_ready,
    output [31:0]  nand0_wr_data,
    output         nand0_wr_last,
    input          nand0_done,
    input          nand0_fault,
    output         nand0_init_req,
    input          nand0_init_done,
    output         nand1_wr_valid,
    input          nand1_wr_ready,
    output [31:0]  nand1_wr_data,
    output         nand1_wr_last,
    input          nand1_done,
    input          nand1_fault,
    output         nand1_init_req,
    input          nand1_init_done,
    output         nand2_wr_valid,
    input          nand2_wr_ready,
    output [31:0]  nand2_wr_data,
    output         nand2_wr_last,
    input          nand2_done,
    input          nand2_fault,
    output         nand2_init_req,
    input          nand2_init_done,
    output         nand3_wr_valid,
    input          nand3_wr_ready,
    output [31:0]  nand3_wr_data,
    output         nand3_wr_last,
    input          nand3_done,
    input          nand3_fault,
    output         nand3_init_req,
    input          nand3_init_done,

    input          reg_req,
    output         reg_ack,
    input          reg_write,
    input  [11:0]  reg_addr,
    input  [31:0]  reg_wdata,
    output [31:0]  reg_rdata,
    output         reg_irq
);

// chains are stitched after synthesis
assign scan_out = 8'd0;

// clock muxes

wire core_clock;
wire nand_clock;
wire link_clock;
wire host_clock;

rbc_clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
);

rbc_clock_mux u_clk_nand_mux (
    .clk_func  (clk_nand),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (nand_clock)
);

rbc_clock_mux u_clk_in_mux (
    .clk_func  (clk_in),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (link_clock)
);

rbc_clock_mux u_clk_reg_mux (
    .clk_func  (clk_reg),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (host_clock)
);

// reset synchronizers, one for each reset in each domain that it reaches

wire core_reset_core_n;
wire core_reset_nand_n;
wire core_reset_link_n;
wire core_reset_host_n;
wire link_reset_link_n;
wire link_reset_core_n;
wire host_reset_host_n;
wire host_reset_core_n;

rbc_reset_sync #(
    .STAGES (3)
) u_rst_core_core_sync (
    .clk       (core_clock),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_core_n)
);

rbc_reset_sync u_rst_core_nand_sync (
    .clk       (nand_clock),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_nand_n)
);

rbc_reset_sync #(
    .STAGES (3)
) u_rst_core_in_sync (
    .clk       (link_clock),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_link_n)
);

rbc_reset_sync u_rst_core_reg_sync (
    .clk       (host_clock),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_host_n)
);

rbc_reset_sync #(
    .STAGES (3)
) u_rst_in_in_sync (
    .clk       (link_clock),
    .rst_n     (rst_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (link_reset_link_n)
);

// The link and register-port resets reach the core's registers through synchronizers whose
// output asserts at a core edge, because the registers that they clear are read by others on
// the core reset alone.
rbc_reset_sync_clocked #(
    .STAGES (3)
) u_rst_in_core_sync (
    .clk         (core_clock),
    .rst_n       (rst_in_n),
    .local_rst_n (core_reset_core_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (link_reset_core_n)
);

rbc_reset_sync u_rst_reg_reg_sync (
    .clk       (host_clock),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_reset_host_n)
);

rbc_reset_sync_clocked #(
    .STAGES (3)
) u_rst_reg_core_sync (
    .clk         (core_clock),
    .rst_n       (rst_reg_n),
    .local_rst_n (core_reset_core_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (host_reset_core_n)
);

// either side's reset clears both sides of a crossing
wire link_side_reset_n = link_reset_link_n & core_reset_link_n;
wire fifo_core_reset_n = core_reset_core_n & link_reset_core_n;
wire host_side_reset_n = host_reset_host_n & core_reset_host_n;
wire handshake_core_reset_n = core_reset_core_n & host_reset_core_n;

// configuration and status

wire        read_hold;
wire [9:0]  checkpoint_interval;
wire [8:0]  extent_target;
wire [15:0] extent_idle;
wire [15:0] pad_timeout;
wire [23:0] ring_mask;

wire        seq_error;
wire        first_header;
wire [31:0] first_seq;
wire        expected_known;
wire [31:0] expected_seq;
wire [31:0] oldest_seq;
wire [31:0] checkpoint_seq;
wire [23:0] checkpoint_beat;
wire [8:0]  checkpoint_index;
wire [8:0]  append_index;
wire [9:0]  since_checkpoint;
wire [23:0] write_beat;
wire [23:0] read_beat;
wire [8:0]  descriptors_held;
wire        ring_full;

// recovery controls

wire       flash_init_req;
wire       flush;
wire       write_stop;
wire       read_stop;
wire       rewind;
wire       replay_start;
wire       release_slots;
wire       fault_pending;
wire       irq_dram;
wire       irq_flash;
wire       irq_done;
wire       dram_busy;
wire       flash_busy;
wire       recovering;
wire [3:0] faulted;

// ingress to write path

wire         beat_valid;
wire         beat_ready;
wire [127:0] beat_data;
wire         beat_end;
wire         beat_aligned;
wire         beat_pad;
wire         beat_realign;
wire [31:0]  beat_seq;
wire [7:0]   beat_length;
wire         header_placed;
wire         header_high;
wire         abort;
wire         force_pad;

rbc_ingress u_ingress (
    .clk_in         (link_clock),
    .rst_link_n     (link_side_reset_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_retx_valid  (in_retx_valid),
    .in_retx_ready  (in_retx_ready),
    .in_retx_seq    (in_retx_seq),
    .clk_core       (core_clock),
    .rst_core_n     (core_reset_core_n),
    .rst_fifo_n     (fifo_core_reset_n),
    .link_reset_n   (link_reset_core_n),
    .pad_timeout    (pad_timeout),
    .force_pad      (force_pad),
    .rewind         (rewind),
    .rewind_seq     (checkpoint_seq + 32'd1),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_end       (beat_end),
    .beat_aligned   (beat_aligned),
    .beat_pad       (beat_pad),
    .beat_realign   (beat_realign),
    .beat_seq       (beat_seq),
    .beat_length    (beat_length),
    .header_placed  (header_placed),
    .header_high    (header_high),
    .abort          (abort),
    .seq_error      (seq_error),
    .first_header   (first_header),
    .first_seq      (first_seq),
    .expected_known (expected_known),
    .expected_seq   (expected_seq),
    .scan_en        (scan_en)
);

// write path

wire        extents_full;
wire        segment_written;
wire [24:0] segment_start;
wire [7:0]  segment_length;
wire        segment_pad;
wire [31:0] segment_seq;
wire        end_written;
wire        end_aligned;
wire [23:0] end_beat;

rbc_write_path u_write_path (
    .clk              (core_clock),
    .rst_n            (core_reset_core_n),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_end         (beat_end),
    .beat_aligned     (beat_aligned),
    .beat_pad         (beat_pad),
    .beat_realign     (beat_realign),
    .beat_seq         (beat_seq),
    .beat_length      (beat_length),
    .header_placed    (header_placed),
    .header_high      (header_high),
    .abort            (abort),
    .stop             (write_stop),
    .rewind           (rewind),
    .rewind_beat      (checkpoint_beat),
    .ring_mask        (ring_mask),
    .checkpoint_beat  (checkpoint_beat),
    .descriptors_held (descriptors_held),
    .extents_full     (extents_full),
    .force_pad        (force_pad),
    .ring_full        (ring_full),
    .write_beat       (write_beat),
    .dram_wr_valid    (dram_wr_valid),
    .dram_wr_ready    (dram_wr_ready),
    .dram_wr_addr     (dram_wr_addr),
    .dram_wr_data     (dram_wr_data),
    .segment_written  (segment_written),
    .segment_start    (segment_start),
    .segment_length   (segment_length),
    .segment_pad      (segment_pad),
    .segment_seq      (segment_seq),
    .end_written      (end_written),
    .end_aligned      (end_aligned),
    .end_beat         (end_beat),
    .scan_en          (scan_en)
);

// commit

wire        commit;
wire        commit_ready;
wire        retire;
wire        retire_skip;
wire [23:0] retire_start;
wire [23:0] retire_end;
wire [31:0] retire_last;
wire        retire_ready;
// the journal or the descriptor table is still working on a commit
wire        commit_busy = commit || !commit_ready || !retire_ready;

rbc_desc_table u_desc_table (
    .clk           (core_clock),
    .rst_n         (core_reset_core_n),
    .append        (segment_written),
    .append_start  (segment_start),
    .append_length (segment_length),
    .append_pad    (segment_pad),
    .append_seq    (segment_seq),
    .retire        (retire),
    .retire_skip   (retire_skip),
    .retire_start  (retire_start),
    .retire_end    (retire_end),
    .retire_last   (retire_last),
    .retire_ready  (retire_ready),
    .clear         (rewind),
    .ring_mask     (ring_mask),
    .held          (descriptors_held),
    .oldest_seq    (oldest_seq),
    .scan_en       (scan_en)
);

// read scheduler

wire        stage;
wire [31:0] stage_first;
wire [31:0] stage_last;
wire [23:0] stage_start;
wire [23:0] stage_end;
wire [8:0]  stage_index;
wire        fetch;
wire [8:0]  fetch_index;
wire        fetch_mapped;
wire        fetch_done;
wire        credit;
wire        reserve;
wire        reserve_last;
wire        request_accepted;
wire [19:0] pages_done;
wire [56:0] journal_word0;
wire [56:0] journal_word1;

rbc_read_sched u_read_sched (
    .clk               (core_clock),
    .rst_n             (core_reset_core_n),
    .end_written       (end_written),
    .end_aligned       (end_aligned),
    .end_beat          (end_beat),
    .end_seq           (segment_seq),
    .extent_target     (extent_target),
    .extent_idle       (extent_idle),
    .read_hold         (read_hold),
    .ring_mask         (ring_mask),
    .stage             (stage),
    .stage_first       (stage_first),
    .stage_last        (stage_last),
    .stage_start       (stage_start),
    .stage_end         (stage_end),
    .stage_full        (extents_full),
    .stage_index       (stage_index),
    .append_index      (append_index),
    .checkpoint_index  (checkpoint_index),
    .fetch             (fetch),
    .fetch_index       (fetch_index),
    .fetch_mapped      (fetch_mapped),
    .fetch_done        (fetch_done),
    .fetch_word0       (journal_word0),
    .fetch_word1       (journal_word1),
    .dram_rd_req_valid (dram_rd_req_valid),
    .dram_rd_req_ready (dram_rd_req_ready),
    .dram_rd_req_addr  (dram_rd_req_addr),
    .credit            (credit),
    .reserve           (reserve),
    .reserve_last      (reserve_last),
    .request_accepted  (request_accepted),
    .pages_done        (pages_done),
    .commit            (commit),
    .commit_ready      (commit_ready),
    .retire_ready      (retire_ready),
    .stop              (read_stop),
    .flush             (flush),
    .fault_pending     (fault_pending),
    .replay_start      (replay_start),
    .clear             (rewind),
    .rewind_beat       (checkpoint_beat),
    .read_beat         (read_beat),
    .scan_en           (scan_en)
);

// read return

wire [3:0]   room;
wire         lane_valid;
wire [127:0] lane_data;
wire         lane_last;
wire [1:0]   corrected;
wire         uncorrectable;
wire         dropped;

rbc_read_return #(
    .RRB_DEPTH (RRB_DEPTH)
) u_read_return (
    .clk               (core_clock),
    .rst_n             (core_reset_core_n),
    .scan_en           (scan_en),
    .dram_rd_valid     (dram_rd_valid),
    .dram_rd_data      (dram_rd_data),
    .reserve           (reserve),
    .reserve_last      (reserve_last),
    .request_accepted  (request_accepted),
    .credit            (credit),
    .discard           (flush),
    .release_slots     (release_slots),
    .reinit            (dram_busy),
    .room              (room),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_last         (lane_last),
    .corrected         (corrected),
    .uncorrectable     (uncorrectable),
    .dropped           (dropped)
);

// nand channels

wire [3:0] fault_seen;
wire [3:0] init_done_seen;
wire [3:0] fault_nand;
wire       any_fault = |fault_nand;

rbc_nand_channel u_nand0 (
    .clk_core       (core_clock),
    .rst_core_n     (core_reset_core_n),
    .clk_nand       (nand_clock),
    .rst_nand_n     (core_reset_nand_n),
    .flush          (flush),
    .init_request   (flash_init_req),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[31:0]),
    .lane_last      (lane_last),
    .room           (room[0]),
    .pages_done     (pages_done[4:0]),
    .fault_seen     (fault_seen[0]),
    .init_done_seen (init_done_seen[0]),
    .any_fault      (any_fault),
    .fault_nand     (fault_nand[0]),
    .nand_wr_valid  (nand0_wr_valid),
    .nand_wr_ready  (nand0_wr_ready),
    .nand_wr_data   (nand0_wr_data),
    .nand_wr_last   (nand0_wr_last),
    .nand_done      (nand0_done),
    .nand_fault     (nand0_fault),
    .nand_init_req  (nand0_init_req),
    .nand_init_done (nand0_init_done)
);

rbc_nand_channel u_nand1 (
    .clk_core       (core_clock),
    .rst_core_n     (core_reset_core_n),
    .clk_nand       (nand_clock),
    .rst_nand_n     (core_reset_nand_n),
    .flush          (flush),
    .init_request   (flash_init_req),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[63:32]),
    .lane_last      (lane_last),
    .room           (room[1]),
    .pages_done     (pages_done[9:5]),
    .fault_seen     (fault_seen[1]),
    .init_done_seen (init_done_seen[1]),
    .any_fault      (any_fault),
    .fault_nand     (fault_nand[1]),
    .nand_wr_valid  (nand1_wr_valid),
    .nand_wr_ready  (nand1_wr_ready),
    .nand_wr_data   (nand1_wr_data),
    .nand_wr_last   (nand1_wr_last),
    .nand_done      (nand1_done),
    .nand_fault     (nand1_fault),
    .nand_init_req  (nand1_init_req),
    .nand_init_done (nand1_init_done)
);

rbc_nand_channel u_nand2 (
    .clk_core       (core_clock),
    .rst_core_n     (core_reset_core_n),
    .clk_nand       (nand_clock),
    .rst_nand_n     (core_reset_nand_n),
    .flush          (flush),
    .init_request   (flash_init_req),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[95:64]),
    .lane_last      (lane_last),
    .room           (room[2]),
    .pages_done     (pages_done[14:10]),
    .fault_seen     (fault_seen[2]),
    .init_done_seen (init_done_seen[2]),
    .any_fault      (any_fault),
    .fault_nand     (fault_nand[2]),
    .nand_wr_valid  (nand2_wr_valid),
    .nand_wr_ready  (nand2_wr_ready),
    .nand_wr_data   (nand2_wr_data),
    .nand_wr_last   (nand2_wr_last),
    .nand_done      (nand2_done),
    .nand_fault     (nand2_fault),
    .nand_init_req  (nand2_init_req),
    .nand_init_done (nand2_init_done)
);

rbc_nand_channel u_nand3 (
    .clk_core       (core_clock),
    .rst_core_n     (core_reset_core_n),
    .clk_nand       (nand_clock),
    .rst_nand_n     (core_reset_nand_n),
    .flush          (flush),
    .init_request   (flash_init_req),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data[127:96]),
    .lane_last      (lane_last),
    .room           (room[3]),
    .pages_done     (pages_done[19:15]),
    .fault_seen     (fault_seen[3]),
    .init_done_seen (init_done_seen[3]),
    .any_fault      (any_fault),
    .fault_nand     (fault_nand[3]),
    .nand_wr_valid  (nand3_wr_valid),
    .nand_wr_ready  (nand3_wr_ready),
    .nand_wr_data   (nand3_wr_data),
    .nand_wr_last   (nand3_wr_last),
    .nand_done      (nand3_done),
    .nand_fault     (nand3_fault),
    .nand_init_req  (nand3_init_req),
    .nand_init_done (nand3_init_done)
);

// journal

wire       journal_read;
wire [8:0] journal_index;
wire       journal_done;
wire [1:0] journal_corrected;
wire [1:0] journal_double;
wire       inject_arm;
wire [5:0] inject_first;
wire [5:0] inject_second;
wire       inject_two;
wire       inject_bank;
wire       inject_written;
wire       journal_fault;
wire        map_write_a;
wire        map_write_b;
wire [19:0] map_wdata;
wire [3:0]  map_valid;
wire [35:0] map_index;
wire        suspect_valid;
wire [8:0]  suspect_index;
wire        map_added;
wire        map_overflow;

rbc_journal u_journal (
    .clk                 (core_clock),
    .rst_n               (core_reset_core_n),
    .stage               (stage),
    .stage_first         (stage_first),
    .stage_last          (stage_last),
    .stage_start         (stage_start),
    .stage_end           (stage_end),
    .stage_full          (extents_full),
    .fetch               (fetch),
    .fetch_index         (fetch_index),
    .fetch_done          (fetch_done),
    .commit              (commit),
    .commit_ready        (commit_ready),
    .retire              (retire),
    .retire_skip         (retire_skip),
    .retire_start        (retire_start),
    .retire_end          (retire_end),
    .retire_last         (retire_last),
    .register_read       (journal_read),
    .register_index      (journal_index),
    .register_done       (journal_done),
    .read_word0          (journal_word0),
    .read_word1          (journal_word1),
    .word_corrected      (journal_corrected),
    .word_double         (journal_double),
    .journal_fault       (journal_fault),
    .inject_arm          (inject_arm),
    .inject_first        (inject_first),
    .inject_second       (inject_second),
    .inject_two          (inject_two),
    .inject_bank         (inject_bank),
    .inject_written      (inject_written),
    .checkpoint_interval (checkpoint_interval),
    .ring_mask           (ring_mask),
    .write_beat          (write_beat),
    .rewind              (rewind),
    .replay_start        (replay_start),
    .first_header        (first_header),
    .first_seq           (first_seq),
    .checkpoint_seq      (checkpoint_seq),
    .checkpoint_beat     (checkpoint_beat),
    .checkpoint_index    (checkpoint_index),
    .append_index        (append_index),
    .stage_index         (stage_index),
    .since_checkpoint    (since_checkpoint),
    .fetch_mapped        (fetch_mapped),
    .map_write_a         (map_write_a),
    .map_write_b         (map_write_b),
    .map_wdata           (map_wdata),
    .map_valid           (map_valid),
    .map_index           (map_index),
    .suspect_valid       (suspect_valid),
    .suspect_index       (suspect_index),
    .map_added           (map_added),
    .map_overflow        (map_overflow),
    .scan_en             (scan_en)
);

// recovery

rbc_recovery u_recovery (
    .clk               (core_clock),
    .rst_n             (core_reset_core_n),
    .dram_fault        (dram_fault),
    .dram_init_req     (dram_init_req),
    .dram_init_done    (dram_init_done),
    .double_error      (uncorrectable || journal_fault),
    .flash_fault       (fault_seen),
    .flash_init_done   (init_done_seen),
    .commit_busy       (commit_busy),
    .flash_init_req    (flash_init_req),
    .flush             (flush),
    .write_stop        (write_stop),
    .read_stop         (read_stop),
    .rewind            (rewind),
    .replay_start      (replay_start),
    .release_slots     (release_slots),
    .fault_pending     (fault_pending),
    .irq_dram          (irq_dram),
    .irq_flash         (irq_flash),
    .irq_done          (irq_done),
    .dram_busy         (dram_busy),
    .flash_busy        (flash_busy),
    .recovering        (recovering),
    .faulted           (faulted)
);

// registers

rbc_regs u_regs (
    .clk_reg             (host_clock),
    .rst_port_n          (host_side_reset_n),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_irq             (reg_irq),
    .clk_core            (core_clock),
    .rst_core_n          (core_reset_core_n),
    .rst_handshake_n     (handshake_core_reset_n),
    .read_hold           (read_hold),
    .checkpoint_interval (checkpoint_interval),
    .extent_target       (extent_target),
    .extent_idle         (extent_idle),
    .pad_timeout         (pad_timeout),
    .ring_mask           (ring_mask),
    .ring_empty          (write_beat == checkpoint_beat),
    .corrected           (corrected),
    .uncorrectable       (uncorrectable),
    .seq_error           (seq_error),
    .dropped             (dropped),
    .commit              (retire),
    .irq_dram            (irq_dram),
    .irq_flash           (irq_flash),
    .irq_done            (irq_done),
    .dram_busy           (dram_busy),
    .flash_busy          (flash_busy),
    .recovering          (recovering),
    .expected_known      (expected_known),
    .ring_full           (ring_full),
    .faulted             (faulted),
    .oldest_seq          (oldest_seq),
    .expected_seq        (expected_seq),
    .checkpoint_seq      (checkpoint_seq),
    .checkpoint_beat     (checkpoint_beat),
    .write_beat          (write_beat),
    .read_beat           (read_beat),
    .descriptors_held    (descriptors_held),
    .records_since       (since_checkpoint),
    .journal_read        (journal_read),
    .journal_index       (journal_index),
    .journal_done        (journal_done),
    .journal_word0       (journal_word0),
    .journal_word1       (journal_word1),
    .journal_corrected   (journal_corrected),
    .journal_double      (journal_double),
    .inject_arm          (inject_arm),
    .inject_first        (inject_first),
    .inject_second       (inject_second),
    .inject_two          (inject_two),
    .inject_bank         (inject_bank),
    .inject_written      (inject_written),
    .map_write_a         (map_write_a),
    .map_write_b         (map_write_b),
    .map_wdata           (map_wdata),
    .map_valid           (map_valid),
    .map_index           (map_index),
    .suspect_valid       (suspect_valid),
    .suspect_index       (suspect_index),
    .irq_mapped          (map_added),
    .irq_map_full        (map_overflow),
    .scan_en             (scan_en)
);

endmodule
