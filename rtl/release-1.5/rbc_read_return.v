module rbc_read_return #(
    parameter RRB_DEPTH = 12
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    input              dram_rd_valid,
    input      [143:0] dram_rd_data,

    input              reserve,
    input              reserve_last,
    input              request_accepted,
    output             credit,

    input              discard,
    input              release_slots,
    input              reinit,

    input      [3:0]   room,
    output             lane_valid,
    output     [127:0] lane_data,
    output             lane_last,

    output reg [1:0]   corrected,
    output reg         uncorrectable,
    output reg         dropped
);

localparam SLOT_BITS = 4;

// port input registers

reg         input_valid;
reg [143:0] input_data;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        input_valid <= 1'b0;
        input_data <= 144'd0;
    end else begin
        input_valid <= dram_rd_valid;
        input_data <= dram_rd_data;
    end
end

// slot accounting: a flush keeps the slots of reads still in flight until their beats
// have been dropped, and a dram reinitialization releases every slot

reg [SLOT_BITS-1:0] reserve_slot;
reg [SLOT_BITS-1:0] write_slot;
reg [SLOT_BITS-1:0] read_slot;
reg [SLOT_BITS:0]   reserved;
reg [4:0]           outstanding;
reg [4:0]           to_drop;
reg [RRB_DEPTH-1:0] slot_valid;
reg [RRB_DEPTH-1:0] slot_last;
reg                 halt;
reg                 out_valid;
reg                 out_last;
reg [143:0]         out_data;

wire [143:0] slot_data [0:RRB_DEPTH-1];

wire expected = (outstanding != 5'd0);
wire arrival = input_valid && !reinit;
wire silent = arrival && expected && (discard || (to_drop != 5'd0));
wire store = arrival && expected && !silent;
wire unexpected = input_valid && (reinit || !expected);
wire [4:0] outstanding_next = outstanding + {4'd0, request_accepted} - {4'd0, arrival && expected};

wire [RRB_DEPTH-1:0] reserve_select;
wire [RRB_DEPTH-1:0] read_select;
wire                 head_valid = |(slot_valid & read_select);
wire                 head_last = |(slot_last & read_select);
wire                 depart = head_valid && (&room) && !halt && !discard;

assign credit = (reserved < RRB_DEPTH);

wire [RRB_DEPTH-1:0] stored_slot;
wire [RRB_DEPTH-1:0] departed_slot;

function [SLOT_BITS-1:0] next_slot;
    input [SLOT_BITS-1:0] slot;
    begin
        if (slot == RRB_DEPTH - 1)
            next_slot = {SLOT_BITS{1'b0}};
        else
            next_slot = slot + 1'b1;
    end
endfunction

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        reserve_slot <= {SLOT_BITS{1'b0}};
        write_slot <= {SLOT_BITS{1'b0}};
        read_slot <= {SLOT_BITS{1'b0}};
        reserved <= {(SLOT_BITS + 1){1'b0}};
        outstanding <= 5'd0;
        to_drop <= 5'd0;
        slot_valid <= {RRB_DEPTH{1'b0}};
        slot_last <= {RRB_DEPTH{1'b0}};
    end else if (release_slots) begin
        reserve_slot <= {SLOT_BITS{1'b0}};
        write_slot <= {SLOT_BITS{1'b0}};
        read_slot <= {SLOT_BITS{1'b0}};
        reserved <= {(SLOT_BITS + 1){1'b0}};
        outstanding <= 5'd0;
        to_drop <= 5'd0;
        slot_valid <= {RRB_DEPTH{1'b0}};
    end else if (discard) begin
        reserve_slot <= {SLOT_BITS{1'b0}};
        write_slot <= {SLOT_BITS{1'b0}};
        read_slot <= {SLOT_BITS{1'b0}};
        reserved <= outstanding_next;
        outstanding <= outstanding_next;
        to_drop <= outstanding_next;
        slot_valid <= {RRB_DEPTH{1'b0}};
    end else begin
        if (reserve)
            reserve_slot <= next_slot(reserve_slot);
        slot_last <= (slot_last & ~reserve_select) | (reserve_select & {RRB_DEPTH{reserve_last}});
        if (store)
            write_slot <= next_slot(write_slot);
        if (depart)
            read_slot <= next_slot(read_slot);
        reserved <= reserved + {{SLOT_BITS{1'b0}}, reserve} - {{SLOT_BITS{1'b0}}, depart} -
                    {{SLOT_BITS{1'b0}}, silent};
        outstanding <= outstanding_next;
        to_drop <= to_drop - {4'd0, silent};
        slot_valid <= (slot_valid | stored_slot) & ~departed_slot;
    end
end

// entries, each on its own gated clock

genvar g;
generate
    for (g = 0; g < RRB_DEPTH; g = g + 1) begin : g_slot
        wire        slot_clock;
        reg [143:0] data;

        localparam [SLOT_BITS-1:0] INDEX = g;

        assign reserve_select[g] = reserve && (reserve_slot == INDEX);
        assign read_select[g] = (read_slot == INDEX);
        assign stored_slot[g] = store && (write_slot == INDEX);
        assign departed_slot[g] = depart && (read_slot == INDEX);

        rbc_clock_gate u_gate (
            .clk         (clk),
            .enable      (stored_slot[g]),
            .test_enable (scan_en),
            .gclk        (slot_clock)
        );

        always @(posedge slot_clock or negedge rst_n) begin
            if (!rst_n)
                data <= 144'd0;
            else
                data <= input_data;
        end

        assign slot_data[g] = data;
    end
endgenerate

// head register, then decode into the channel write registers

reg     [143:0] head_data;
integer         slot;

always @(*) begin
    head_data = 144'd0;
    for (slot = 0; slot < RRB_DEPTH; slot = slot + 1)
        head_data = head_data | (slot_data[slot] & {144{read_select[slot]}});
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        out_valid <= 1'b0;
    end else begin
        out_valid <= depart;
    end
end

wire out_clock;

// gates open in reset, so that the registers behind them take their reset values also in a
// simulation that starts in reset, where no clock or reset edge would reach a closed gate
rbc_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (!rst_n || depart),
    .test_enable (scan_en),
    .gclk        (out_clock)
);

always @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
        out_last <= 1'b0;
        out_data <= 144'd0;
    end else begin
        out_last <= head_last;
        out_data <= head_data;
    end
end

wire [71:0] codeword0;
wire [71:0] codeword1;
wire [63:0] data0;
wire [63:0] data1;
wire        single0;
wire        single1;
wire        double0;
wire        double1;

genvar b;
generate
    for (b = 0; b < 72; b = b + 1) begin : g_deinterleave
        assign codeword0[b] = out_data[2 * b];
        assign codeword1[b] = out_data[2 * b + 1];
    end
    for (b = 0; b < 64; b = b + 1) begin : g_merge
        assign lane_data[2 * b] = data0[b];
        assign lane_data[2 * b + 1] = data1[b];
    end
endgenerate

rbc_secded72_dec u_decode0 (
    .code   (codeword0),
    .data   (data0),
    .single (single0),
    .double (double0)
);

rbc_secded72_dec u_decode1 (
    .code   (codeword1),
    .data   (data1),
    .single (single1),
    .double (double1)
);

wire beat_double = double0 || double1;

assign lane_valid = out_valid && !beat_double && !halt;
assign lane_last = out_last;

// a double error stops the buffer until recovery discards it
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        halt <= 1'b0;
        corrected <= 2'd0;
        uncorrectable <= 1'b0;
        dropped <= 1'b0;
    end else begin
        if (discard)
            halt <= 1'b0;
        else if (out_valid && beat_double)
            halt <= 1'b1;
        corrected <= (out_valid && !halt) ? ({1'b0, single0} + {1'b0, single1}) : 2'd0;
        uncorrectable <= out_valid && !halt && beat_double;
        dropped <= unexpected;
    end
end

endmodule
