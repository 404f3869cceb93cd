module rbc_write_path (
    input              clk,
    input              rst_n,

    input              beat_valid,
    output             beat_ready,
    input      [127:0] beat_data,
    input              beat_end,
    input              beat_aligned,
    input              beat_pad,
    input              beat_realign,
    input      [31:0]  beat_seq,
    input      [7:0]   beat_length,
    input              header_placed,
    input              header_high,
    input              abort,

    input              stop,
    input              rewind,
    input      [23:0]  rewind_beat,
    input      [23:0]  ring_mask,
    input      [23:0]  checkpoint_beat,
    input      [8:0]   descriptors_held,
    input              extents_full,
    output reg         force_pad,
    output reg         ring_full,
    output     [23:0]  write_beat,

    output reg         dram_wr_valid,
    input              dram_wr_ready,
    output reg [23:0]  dram_wr_addr,
    output reg [143:0] dram_wr_data,

    output reg         segment_written,
    output reg [24:0]  segment_start,
    output reg [7:0]   segment_length,
    output reg         segment_pad,
    output reg [31:0]  segment_seq,
    output reg         end_written,
    output reg         end_aligned,
    output reg [23:0]  end_beat,

    input              scan_en
);

// ring write pointer and segment start

reg [23:0] beat_pointer;
reg [24:0] start_word;
reg [23:0] aligned_mark;

// stage one holds the packed beat with its address

reg         hold_valid;
reg [127:0] hold_data;
reg [23:0]  hold_address;
reg         hold_end;
reg         hold_aligned;
reg         hold_pad;
reg         hold_realign;
reg [31:0]  hold_seq;
reg [7:0]   hold_length;
reg [24:0]  hold_start;

// port stage

reg        port_full;
reg        ready_seen;
reg        valid_seen;
reg        port_end;
reg        port_aligned;
reg        port_pad;
reg        port_realign;
reg [31:0] port_seq;
reg [7:0]  port_length;
reg [24:0] port_start;

// An offer stays on the port until an edge with ready high takes it. The ready input only
// holds the valid register; the rest of the path learns of the take one cycle later from
// the registered pair, so a new beat follows no sooner than two cycles after the last.
wire accepted = valid_seen && ready_seen;
wire port_free = !port_full || accepted;

// every segment end on its way to the descriptor table counts against its 256 entries
wire [8:0]  descriptors_coming = {8'd0, port_full && port_end} + {8'd0, segment_written};
wire        descriptors_full = (descriptors_held + descriptors_coming >= 9'd256);

// the ring check is registered for the beat that holds stage one next; a checkpoint only
// frees space, so a check one cycle old is safe
reg         ring_ok;
wire        load = !dram_wr_valid && port_free && hold_valid && ring_ok && !stop && !rewind &&
                   !descriptors_full && !extents_full;
wire        reoffer = !dram_wr_valid && port_full && !accepted && !stop && !rewind;
wire        offer_held = dram_wr_valid && !dram_wr_ready && !stop && !rewind;

assign beat_ready = !hold_valid || load;
assign write_beat = beat_pointer;

wire take = beat_valid && beat_ready;

wire [23:0] hold_address_next = take ? beat_pointer : hold_address;
wire [23:0] ring_used = (hold_address_next - checkpoint_beat) & ring_mask;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        ring_ok <= 1'b0;
    else
        ring_ok <= (ring_used < ring_mask - 24'd1);
end

// aligned_mark is the beat after the last beat-aligned segment end
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        beat_pointer <= 24'd0;
        start_word <= 25'd0;
        aligned_mark <= 24'd0;
    end else if (rewind) begin
        beat_pointer <= rewind_beat;
        start_word <= {rewind_beat, 1'b0};
        aligned_mark <= rewind_beat;
    end else if (abort) begin
        beat_pointer <= start_word[24:1];
    end else begin
        if (take)
            beat_pointer <= (beat_pointer + 24'd1) & ring_mask;
        if (take && beat_aligned)
            aligned_mark <= (beat_pointer + 24'd1) & ring_mask;
        if (header_placed)
            start_word <= {beat_pointer, header_high};
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        hold_valid <= 1'b0;
        hold_data <= 128'd0;
        hold_address <= 24'd0;
        hold_end <= 1'b0;
        hold_aligned <= 1'b0;
        hold_pad <= 1'b0;
        hold_realign <= 1'b0;
        hold_seq <= 32'd0;
        hold_length <= 8'd0;
        hold_start <= 25'd0;
    end else if (rewind) begin
        hold_valid <= 1'b0;
    end else begin
        if (take) begin
            hold_valid <= 1'b1;
            hold_data <= beat_data;
            hold_address <= beat_pointer;
            hold_end <= beat_end;
            hold_aligned <= beat_aligned;
            hold_pad <= beat_pad;
            hold_realign <= beat_realign;
            hold_seq <= beat_seq;
            hold_length <= beat_length;
            hold_start <= start_word;
        end else if (load) begin
            hold_valid <= 1'b0;
        end
    end
end

// encode and interleave

wire [63:0]  even_bits;
wire [63:0]  odd_bits;
wire [71:0]  codeword0;
wire [71:0]  codeword1;
wire [143:0] encoded;

genvar b;
generate
    for (b = 0; b < 64; b = b + 1) begin : g_split
        assign even_bits[b] = hold_data[2 * b];
        assign odd_bits[b] = hold_data[2 * b + 1];
    end
    for (b = 0; b < 72; b = b + 1) begin : g_interleave
        assign encoded[2 * b] = codeword0[b];
        assign encoded[2 * b + 1] = codeword1[b];
    end
endgenerate

rbc_secded72_enc u_encode0 (
    .data (even_bits),
    .code (codeword0)
);

rbc_secded72_enc u_encode1 (
    .data (odd_bits),
    .code (codeword1)
);

// port registers

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        dram_wr_valid <= 1'b0;
        dram_wr_addr <= 24'd0;
        dram_wr_data <= 144'd0;
        ready_seen <= 1'b0;
        valid_seen <= 1'b0;
        port_full <= 1'b0;
    end else begin
        ready_seen <= dram_wr_ready;
        valid_seen <= dram_wr_valid;
        dram_wr_valid <= load || reoffer || offer_held;
        if (rewind)
            port_full <= 1'b0;
        else
            port_full <= load || (port_full && !accepted);
        if (load) begin
            dram_wr_addr <= hold_address;
            dram_wr_data <= encoded;
        end
    end
end

// segment fields of the beat on the port

wire port_clock;

// gates open in reset, so that the registers behind them take their reset values also in a
// simulation that starts in reset, where no clock or reset edge would reach a closed gate
rbc_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (!rst_n || load),
    .test_enable (scan_en),
    .gclk        (port_clock)
);

always @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
        port_end <= 1'b0;
        port_aligned <= 1'b0;
        port_pad <= 1'b0;
        port_realign <= 1'b0;
        port_seq <= 32'd0;
        port_length <= 8'd0;
        port_start <= 25'd0;
    end else begin
        port_end <= hold_end;
        port_aligned <= hold_aligned;
        port_pad <= hold_pad;
        port_realign <= hold_realign;
        port_seq <= hold_seq;
        port_length <= hold_length;
        port_start <= hold_start;
    end
end

// written events, once the port has accepted the beat

wire [23:0] address_next = (dram_wr_addr + 24'd1) & ring_mask;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        segment_written <= 1'b0;
        segment_start <= 25'd0;
        segment_length <= 8'd0;
        segment_pad <= 1'b0;
        segment_seq <= 32'd0;
        end_written <= 1'b0;
        end_aligned <= 1'b0;
        end_beat <= 24'd0;
        force_pad <= 1'b0;
        ring_full <= 1'b0;
    end else begin
        segment_written <= accepted && port_full && port_end && !rewind;
        segment_start <= port_start;
        segment_length <= port_length;
        segment_pad <= port_pad;
        segment_seq <= port_seq;
        end_written <= accepted && port_full && (port_end || port_realign) && !rewind;
        end_aligned <= port_aligned;
        end_beat <= port_aligned ? address_next : dram_wr_addr;

        // without an aligned end no extent can close, so a segment ending in a low half
        // is padded at once after 128 beats without one
        force_pad <= (((beat_pointer - aligned_mark) & ring_mask) >= 24'd128);
        ring_full <= hold_valid && !ring_ok;
    end
end

endmodule
