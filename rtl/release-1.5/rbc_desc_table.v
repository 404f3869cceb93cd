module rbc_desc_table (
    input             clk,
    input             rst_n,

    input             append,
    input      [24:0] append_start,
    input      [7:0]  append_length,
    input             append_pad,
    input      [31:0] append_seq,

    input             retire,
    input             retire_skip,
    input      [23:0] retire_start,
    input      [23:0] retire_end,
    input      [31:0] retire_last,
    output            retire_ready,

    input             clear,
    input      [23:0] ring_mask,
    output reg [8:0]  held,
    output reg [31:0] oldest_seq,

    input             scan_en
);

reg        retiring;
reg [7:0]  head;
reg [7:0]  tail;
reg [7:0]  read_pointer;
reg [8:0]  reads_left;
reg [3:0]  read_stage;
reg [23:0] last_beat;
reg [23:0] span;
reg [23:0] extent_start;
reg [31:0] extent_last;

reg        memory_enable;
reg        memory_write;
reg [7:0]  memory_address;
reg [47:0] memory_wdata;
reg [47:0] read_word;

wire [47:0] memory_rdata;

assign retire_ready = !retiring;

// the segment's last word decides whether it lies in the extent being retired; its beat
// is registered before the compare to keep the adders in separate cycles
wire [24:0] word_mask = {ring_mask, 1'b1};
wire [24:0] last_word = (read_word[24:0] + {17'd0, read_word[32:25]} - 25'd1) & word_mask;
wire [23:0] offset = (last_beat - extent_start) & ring_mask;
wire        in_extent = (offset < span);

// reads run ahead of the compare, one a cycle, and are dropped at the first descriptor
// outside the extent
wire compare = retiring && read_stage[3];
wire retire_one = compare && in_extent;
wire stop_retire = (compare && !in_extent) ||
                   (retiring && (reads_left == 9'd0) && (read_stage == 4'd0));
wire issue_read = retiring && !stop_retire && !append && (reads_left != 9'd0);

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        retiring <= 1'b0;
        head <= 8'd0;
        read_pointer <= 8'd0;
        reads_left <= 9'd0;
        read_stage <= 4'd0;
        held <= 9'd0;
        oldest_seq <= 32'd0;
    end else if (clear) begin
        retiring <= 1'b0;
        read_stage <= 4'd0;
        head <= tail;
        held <= 9'd0;
    end else begin
        if (retire_one)
            head <= head + 8'd1;
        held <= held + {8'd0, append} - {8'd0, retire_one};

        if (append && (held == 9'd0))
            oldest_seq <= append_seq;
        else if (retire_one)
            oldest_seq <= oldest_seq + 32'd1;
        else if (stop_retire)
            oldest_seq <= extent_last + 32'd1;

        if (!retiring && retire && !retire_skip) begin
            retiring <= 1'b1;
            read_pointer <= head;
            reads_left <= held;
            read_stage <= 4'd0;
        end else if (stop_retire) begin
            retiring <= 1'b0;
            read_stage <= 4'd0;
        end else begin
            read_stage <= {read_stage[2:0], issue_read};
            if (issue_read) begin
                read_pointer <= read_pointer + 8'd1;
                reads_left <= reads_left - 9'd1;
            end
        end
    end
end

// extent being retired

wire extent_clock;

// gates open in reset, so that the registers behind them take their reset values also in a
// simulation that starts in reset, where no clock or reset edge would reach a closed gate
rbc_clock_gate u_gate_extent (
    .clk         (clk),
    .enable      (!rst_n || (!clear && !retiring && retire && !retire_skip)),
    .test_enable (scan_en),
    .gclk        (extent_clock)
);

always @(posedge extent_clock or negedge rst_n) begin
    if (!rst_n) begin
        extent_start <= 24'd0;
        span <= 24'd0;
        extent_last <= 32'd0;
    end else begin
        extent_start <= retire_start;
        span <= (retire_end - retire_start) & ring_mask;
        extent_last <= retire_last;
    end
end

// append point

wire tail_clock;

rbc_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (!rst_n || (!clear && append)),
    .test_enable (scan_en),
    .gclk        (tail_clock)
);

always @(posedge tail_clock or negedge rst_n) begin
    if (!rst_n)
        tail <= 8'd0;
    else
        tail <= tail + 8'd1;
end

// macro port, writes first
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        memory_enable <= 1'b0;
        memory_write <= 1'b0;
        memory_address <= 8'd0;
    end else begin
        memory_enable <= (append || issue_read) && !clear;
        memory_write <= append;
        memory_address <= append ? tail : read_pointer;
    end
end

wire wdata_clock;

rbc_clock_gate u_gate_wdata (
    .clk         (clk),
    .enable      (!rst_n || append),
    .test_enable (scan_en),
    .gclk        (wdata_clock)
);

always @(posedge wdata_clock or negedge rst_n) begin
    if (!rst_n)
        memory_wdata <= 48'd0;
    else
        memory_wdata <= {12'd0, 2'b01, append_pad, append_length, append_start};
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        read_word <= 48'd0;
    else
        read_word <= memory_rdata;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
        last_beat <= 24'd0;
    else
        last_beat <= last_word[24:1];
end

rbc_sram_1p256x48 u_table (
    .clk   (clk),
    .en    (memory_enable),
    .write (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
);

endmodule
