module rbc_ingress (
    input              clk_in,
    input              rst_link_n,
    input              in_valid,
    output reg         in_ready,
    input      [63:0]  in_data,
    input              in_sop,
    input              in_eop,
    output reg         in_retx_valid,
    input              in_retx_ready,
    output reg [31:0]  in_retx_seq,

    input              clk_core,
    input              rst_core_n,
    input              rst_fifo_n,
    input              link_reset_n,

    input      [15:0]  pad_timeout,
    input              force_pad,
    input              rewind,
    input      [31:0]  rewind_seq,

    output             beat_valid,
    input              beat_ready,
    output     [127:0] beat_data,
    output             beat_end,
    output             beat_aligned,
    output             beat_pad,
    output             beat_realign,
    output     [31:0]  beat_seq,
    output     [7:0]   beat_length,
    output             header_placed,
    output             header_high,
    output             abort,

    output reg         seq_error,
    output reg         first_header,
    output reg [31:0]  first_seq,
    output reg         expected_known,
    output reg [31:0]  expected_seq,

    input              scan_en
);

// link side: port registers and a two-word skid in front of the fifo

reg        port_valid;
reg [63:0] port_data;
reg        port_sop;
reg        port_eop;
reg        ready_seen;
reg [65:0] skid0;
reg [65:0] skid1;
reg [1:0]  skid_count;
reg        retx_seen;

wire        core_running_link;
wire        retx_toggle_link;
wire        fifo_wr_ready;
wire        taken = port_valid && ready_seen;
wire [65:0] port_word = {port_sop, port_eop, port_data};
wire        fifo_wr_valid = (skid_count != 2'd0) || taken;
wire [65:0] fifo_wr_data = (skid_count != 2'd0) ? skid0 : port_word;
wire        fifo_push = fifo_wr_valid && fifo_wr_ready;
wire [1:0]  skid_count_next = skid_count + {1'b0, taken} - {1'b0, fifo_push};

always @(posedge clk_in or negedge rst_link_n) begin
    if (!rst_link_n) begin
        port_valid <= 1'b0;
        port_data <= 64'd0;
        port_sop <= 1'b0;
        port_eop <= 1'b0;
        ready_seen <= 1'b0;
        in_ready <= 1'b0;
        skid_count <= 2'd0;
    end else begin
        port_valid <= in_valid;
        port_data <= in_data;
        port_sop <= in_sop;
        port_eop <= in_eop;
        ready_seen <= in_ready;
        skid_count <= skid_count_next;

        // a word accepted now and one at the next edge must both find room
        in_ready <= core_running_link && ({1'b0, skid_count_next} + {2'd0, in_ready} <= 3'd1);
    end
end

// skid words

wire skid_full = skid_count[1];
wire skid0_load = ((skid_count == 2'd0) && taken && !fifo_push) ||
                  ((skid_count == 2'd1) && fifo_push && taken) ||
                  (skid_full && fifo_push);
wire skid1_load = ((skid_count == 2'd1) && !fifo_push && taken) || (skid_full && taken);
wire skid0_clock;
wire skid1_clock;

// gates open in reset, so that the registers behind them take their reset values also in a
// simulation that starts in reset, where no clock or reset edge would reach a closed gate
rbc_clock_gate u_gate_skid0 (
    .clk         (clk_in),
    .enable      (!rst_link_n || skid0_load),
    .test_enable (scan_en),
    .gclk        (skid0_clock)
);

rbc_clock_gate u_gate_skid1 (
    .clk         (clk_in),
    .enable      (!rst_link_n || skid1_load),
    .test_enable (scan_en),
    .gclk        (skid1_clock)
);

always @(posedge skid0_clock or negedge rst_link_n) begin
    if (!rst_link_n)
        skid0 <= 66'd0;
    else if (skid_full)
        skid0 <= skid1;
    else
        skid0 <= port_word;
end

always @(posedge skid1_clock or negedge rst_link_n) begin
    if (!rst_link_n)
        skid1 <= 66'd0;
    else
        skid1 <= port_word;
end

// link side: retransmission request

reg  [31:0] retx_hold;
reg         retx_toggle;
wire        retx_new = (retx_toggle_link != retx_seen);

always @(posedge clk_in or negedge rst_link_n) begin
    if (!rst_link_n) begin
        retx_seen <= 1'b0;
        in_retx_valid <= 1'b0;
        in_retx_seq <= 32'd0;
    end else begin
        if (retx_new) begin
            retx_seen <= retx_toggle_link;
            in_retx_valid <= 1'b1;
            in_retx_seq <= retx_hold;
        end else if (in_retx_valid && in_retx_ready) begin
            in_retx_valid <= 1'b0;
        end
    end
end

rbc_sync #(
    .STAGES (3)
) u_retx_toggle_sync (
    .clk   (clk_in),
    .rst_n (rst_link_n),
    .d     (retx_toggle),
    .q     (retx_toggle_link)
);

// fifo

wire        fifo_rd_valid;
wire        fifo_rd_ready;
wire [65:0] fifo_rd_data;

rbc_async_fifo #(
    .WIDTH      (66),
    .DEPTH_LOG2  (4),
    .SYNC_STAGES (3)
) u_fifo (
    .wr_clk   (clk_in),
    .wr_rst_n (rst_link_n),
    .wr_valid (fifo_wr_valid),
    .wr_ready (fifo_wr_ready),
    .wr_data  (fifo_wr_data),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_fifo_n),
    .rd_valid (fifo_rd_valid),
    .rd_ready (fifo_rd_ready),
    .rd_data  (fifo_rd_data)
);

// core side: running flag and retransmission handshake

reg  core_running;
wire retx_ack_core;
wire link_running_core;

always @(posedge clk_core or negedge rst_fifo_n) begin
    if (!rst_fifo_n)
        core_running <= 1'b0;
    else
        core_running <= 1'b1;
end

rbc_sync #(
    .STAGES (3)
) u_core_running_sync (
    .clk   (clk_in),
    .rst_n (rst_link_n),
    .d     (core_running),
    .q     (core_running_link)
);

rbc_sync #(
    .STAGES (3)
) u_retx_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_fifo_n),
    .d     (retx_seen),
    .q     (retx_ack_core)
);

// a link reset is seen as a level, synchronized because it asserts at any time
rbc_sync #(
    .STAGES (3)
) u_link_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (link_reset_n),
    .q     (link_running_core)
);

wire link_flush = !link_running_core;

// core side: word register

reg        word_valid;
reg [63:0] word_data;
reg        word_sop;
reg        word_eop;
wire       consume;

assign fifo_rd_ready = !word_valid || consume;

always @(posedge clk_core or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
        word_valid <= 1'b0;
        word_data <= 64'd0;
        word_sop <= 1'b0;
        word_eop <= 1'b0;
    end else if (fifo_rd_ready) begin
        word_valid <= fifo_rd_valid;
        if (fifo_rd_valid) begin
            word_data <= fifo_rd_data[63:0];
            word_eop <= fifo_rd_data[64];
            word_sop <= fifo_rd_data[65];
        end
    end
end

// sequence check

reg        in_segment;
reg [7:0]  remaining;
reg [31:0] segment_seq;
reg [7:0]  segment_length;
reg        dropping;
reg        skipping;

wire [31:0] header_seq = word_data[31:0];
wire [7:0]  header_length = word_data[39:32];
wire [31:0] seq_behind = expected_seq - header_seq;
wire        length_ok = (header_length >= 8'd4) && (header_length <= 8'd254);
wire        seq_ok = !expected_known || (header_seq == expected_seq);
wire        header_good = word_sop && !word_eop && length_ok && seq_ok;
wire        header_named = word_sop && expected_known && (header_seq == expected_seq);
wire        duplicate = word_sop && expected_known && (seq_behind != 32'd0) && !seq_behind[31];
wire        segment_last = (remaining == 8'd1);
wire        active = word_valid && !link_flush && !rewind;

// a duplicate header and the words after it are dropped without an error
wire        start_good = active && !in_segment && header_good;
wire        start_duplicate = active && !in_segment && !header_good && duplicate;
wire        between_drop = active && !in_segment && !header_good && !duplicate;
// a malformed header with the expected number ends a drop as an error of its own
wire        between_error = between_drop && (!dropping || header_named) && !(skipping && !word_sop);
wire        sop_error = active && in_segment && word_sop;
wire        word_good = active && in_segment && !word_sop && (word_eop == segment_last);
wire        word_error = active && in_segment && !word_sop && (word_eop != segment_last);

// packer

reg [63:0] low_word;
reg        low_valid;
reg        low_end;
reg        low_restored;
reg [31:0] low_seq;
reg [7:0]  low_length;
reg [63:0] saved_word;
reg [31:0] saved_seq;
reg        open_high;
reg [15:0] pad_timer;

wire pass = start_good || word_good;
// a forced pad goes ahead of a waiting word
wire pad_forced = low_valid && low_end && force_pad;
wire pad_timed = low_valid && (low_end || low_restored) && !word_valid && (pad_timer >= pad_timeout);
wire pad_due = (pad_forced || pad_timed) && !rewind && !link_flush;
wire pad_fire = pad_due && beat_ready;
wire place = pass && (!low_valid || beat_ready) && !pad_due;
wire place_high = place && low_valid;
wire place_low = place && !low_valid;
wire placed_last = word_good && word_eop;
wire [31:0] placed_seq = start_good ? header_seq : segment_seq;
wire [7:0]  placed_length = start_good ? header_length : segment_length;

assign consume = place || start_duplicate || between_drop || word_error || sop_error;

assign beat_valid = place_high || pad_fire;
assign beat_data = pad_fire ? {64'd0, low_word} : {word_data, low_word};
assign beat_end = pad_fire ? low_end : (placed_last || low_end);
assign beat_aligned = pad_fire || placed_last;
assign beat_pad = pad_fire;
assign beat_realign = pad_fire && low_restored;
assign beat_seq = (pad_fire || !placed_last) ? low_seq : segment_seq;
assign beat_length = (pad_fire || !placed_last) ? low_length : segment_length;
assign header_placed = place && start_good;
assign header_high = low_valid;

wire segment_fault = word_error || sop_error;
assign abort = segment_fault || (link_flush && in_segment);

// expected_seq names the next header; it goes back to the open segment's number when
// that segment is dropped
reg retx_after_reset;

// A rewind before the first header leaves the sequence unknown. In the cycle after the first
// header the journal is still learning its number, so that number is taken directly.
wire [31:0] rewind_next = first_header ? first_seq : rewind_seq;

always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        in_segment <= 1'b0;
        remaining <= 8'd0;
        segment_seq <= 32'd0;
        segment_length <= 8'd0;
        dropping <= 1'b0;
        skipping <= 1'b0;
        expected_known <= 1'b0;
        expected_seq <= 32'd0;
        retx_after_reset <= 1'b0;
        seq_error <= 1'b0;
        first_header <= 1'b0;
        first_seq <= 32'd0;
    end else begin
        seq_error <= between_error || segment_fault;
        first_header <= place && start_good && !expected_known;
        if (place && start_good)
            first_seq <= header_seq;

        // a request made while the link side is in reset is raised again after it
        if (rewind) begin
            in_segment <= 1'b0;
            skipping <= 1'b0;
            if (expected_known) begin
                dropping <= 1'b1;
                expected_seq <= rewind_next;
            end
            retx_after_reset <= link_flush && expected_known;
        end else if (link_flush) begin
            in_segment <= 1'b0;
            skipping <= 1'b0;
            if (in_segment)
                expected_seq <= segment_seq;
            if (expected_known) begin
                dropping <= 1'b1;
                retx_after_reset <= 1'b1;
            end
        end else begin
            if (retx_after_reset)
                retx_after_reset <= 1'b0;
            if (segment_fault) begin
                in_segment <= 1'b0;
                dropping <= 1'b1;
                expected_seq <= segment_seq;
            end else if (between_error) begin
                dropping <= 1'b1;
                skipping <= 1'b0;
            end else if (start_duplicate) begin
                skipping <= 1'b1;
            end else if (place && start_good) begin
                in_segment <= 1'b1;
                remaining <= header_length - 8'd1;
                segment_seq <= header_seq;
                segment_length <= header_length;
                dropping <= 1'b0;
                skipping <= 1'b0;
                expected_known <= 1'b1;
                expected_seq <= header_seq + 32'd1;
            end else if (place) begin
                remaining <= remaining - 8'd1;
                if (word_eop)
                    in_segment <= 1'b0;
            end
        end
    end
end

always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        low_word <= 64'd0;
        low_valid <= 1'b0;
        low_end <= 1'b0;
        low_restored <= 1'b0;
        low_seq <= 32'd0;
        low_length <= 8'd0;
        saved_word <= 64'd0;
        saved_seq <= 32'd0;
        open_high <= 1'b0;
        pad_timer <= 16'd0;
    end else if (rewind) begin
        low_valid <= 1'b0;
        low_end <= 1'b0;
        low_restored <= 1'b0;
        open_high <= 1'b0;
    end else if (abort) begin
        // the low half goes back to the word of the previous segment
        low_valid <= open_high;
        low_word <= saved_word;
        low_seq <= saved_seq;
        low_end <= 1'b0;
        low_restored <= open_high;
        open_high <= 1'b0;
        pad_timer <= 16'd0;
    end else if (pad_fire) begin
        low_valid <= 1'b0;
        low_end <= 1'b0;
        low_restored <= 1'b0;
    end else if (place_low) begin
        low_word <= word_data;
        low_valid <= 1'b1;
        low_end <= placed_last;
        low_restored <= 1'b0;
        low_seq <= placed_seq;
        low_length <= placed_length;
        pad_timer <= 16'd0;
        if (start_good)
            open_high <= 1'b0;
    end else if (place_high) begin
        low_valid <= 1'b0;
        low_end <= 1'b0;
        low_restored <= 1'b0;
        if (start_good) begin
            open_high <= 1'b1;
            saved_word <= low_word;
            saved_seq <= low_seq;
        end
    end else if (low_valid && (pad_timer != 16'hffff)) begin
        pad_timer <= pad_timer + 16'd1;
    end
end

// core side: retransmission requests, a newer one replacing a waiting one; a header
// accepted while a request is outstanding moves the request to the next number

reg        retx_pending;
reg [31:0] retx_pending_seq;
wire       link_retx_valid;

wire retx_idle = (retx_ack_core == retx_toggle);
wire retx_outstanding = retx_pending || !retx_idle || link_retx_valid;
wire retx_error = (between_error || segment_fault) && expected_known;
wire retx_follow = place && start_good && retx_outstanding;
wire retx_resume = retx_after_reset && !link_flush;
wire retx_request = (rewind && expected_known) || retx_error || retx_follow || retx_resume;

reg [31:0] retx_request_seq;

always @(*) begin
    if (rewind)
        retx_request_seq = rewind_next;
    else if (segment_fault)
        retx_request_seq = segment_seq;
    else if (retx_follow)
        retx_request_seq = header_seq + 32'd1;
    else
        retx_request_seq = expected_seq;
end

rbc_sync #(
    .STAGES (3)
) u_retx_valid_sync (
    .clk   (clk_core),
    .rst_n (rst_fifo_n),
    .d     (in_retx_valid),
    .q     (link_retx_valid)
);

always @(posedge clk_core or negedge rst_fifo_n) begin
    if (!rst_fifo_n) begin
        retx_pending <= 1'b0;
        retx_pending_seq <= 32'd0;
        retx_toggle <= 1'b0;
        retx_hold <= 32'd0;
    end else begin
        if (retx_request) begin
            retx_pending <= 1'b1;
            retx_pending_seq <= retx_request_seq;
        end else if (retx_pending && retx_idle) begin
            retx_pending <= 1'b0;
        end
        if (retx_pending && retx_idle && !retx_request) begin
            retx_hold <= retx_pending_seq;
            retx_toggle <= !retx_toggle;
        end
    end
end

endmodule
