module rbc_async_fifo #(
    parameter WIDTH      = 66,
    parameter DEPTH_LOG2 = 4,
    parameter SYNC_STAGES = 2
) (
    input              wr_clk,
    input              wr_rst_n,
    input              wr_valid,
    output             wr_ready,
    input  [WIDTH-1:0] wr_data,
    input              rd_clk,
    input              rd_rst_n,
    output             rd_valid,
    input              rd_ready,
    output [WIDTH-1:0] rd_data
);

localparam DEPTH = 1 << DEPTH_LOG2;

reg [WIDTH-1:0] storage [0:DEPTH-1];

reg  [DEPTH_LOG2:0] wr_binary;
reg  [DEPTH_LOG2:0] wr_gray;
reg                 wr_ready_reg;
wire [DEPTH_LOG2:0] rd_gray_synced;
reg  [DEPTH_LOG2:0] rd_binary;
reg  [DEPTH_LOG2:0] rd_gray;
reg                 rd_valid_reg;
wire [DEPTH_LOG2:0] wr_gray_synced;

// write side
wire                wr_push = wr_valid & wr_ready_reg;
wire [DEPTH_LOG2:0] wr_binary_next = wr_binary + {{DEPTH_LOG2{1'b0}}, wr_push};
wire [DEPTH_LOG2:0] wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);
wire [DEPTH_LOG2:0] rd_gray_wrapped = rd_gray_synced ^ {2'b11, {(DEPTH_LOG2 - 1){1'b0}}};
wire                full_next = (wr_gray_next == rd_gray_wrapped);

always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
        wr_binary <= {(DEPTH_LOG2 + 1){1'b0}};
        wr_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        wr_ready_reg <= 1'b0;
    end else begin
        wr_binary <= wr_binary_next;
        wr_gray <= wr_gray_next;
        wr_ready_reg <= ~full_next;
    end
end

always @(posedge wr_clk) begin
    if (wr_push)
        storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
end

rbc_sync #(
    .WIDTH  (DEPTH_LOG2 + 1),
    .STAGES (SYNC_STAGES)
) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
);

assign wr_ready = wr_ready_reg;

// read side
wire                rd_pop = rd_valid_reg & rd_ready;
wire [DEPTH_LOG2:0] rd_binary_next = rd_binary + {{DEPTH_LOG2{1'b0}}, rd_pop};
wire [DEPTH_LOG2:0] rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);
wire                empty_next = (rd_gray_next == wr_gray_synced);

always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
        rd_binary <= {(DEPTH_LOG2 + 1){1'b0}};
        rd_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        rd_valid_reg <= 1'b0;
    end else begin
        rd_binary <= rd_binary_next;
        rd_gray <= rd_gray_next;
        rd_valid_reg <= ~empty_next;
    end
end

rbc_sync #(
    .WIDTH  (DEPTH_LOG2 + 1),
    .STAGES (SYNC_STAGES)
) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
);

assign rd_valid = rd_valid_reg;

// the head entry was written at least SYNC_STAGES read clocks before rd_valid rose, so the
// unregistered read mux is stable while it is shown
assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];

endmodule
