module rbc_nand_channel (
    input             clk_core,
    input             rst_core_n,
    input             clk_nand,
    input             rst_nand_n,

    input             flush,
    input             init_request,
    input             lane_valid,
    input      [31:0] lane_data,
    input             lane_last,
    output reg        room,
    output reg [4:0]  pages_done,
    output reg        fault_seen,
    output reg        init_done_seen,

    input             any_fault,
    output            fault_nand,

    output reg        nand_wr_valid,
    input             nand_wr_ready,
    output     [31:0] nand_wr_data,
    output            nand_wr_last,
    input             nand_done,
    input             nand_fault,
    output reg        nand_init_req,
    input             nand_init_done
);

localparam QUEUE_DEPTH = 5;

integer entry;

// core side: buffer write registers

reg        write_enable;
reg [8:0]  write_address;
reg [31:0] write_data;
reg [9:0]  write_pointer;
reg [9:0]  write_pointer_delayed;
reg [9:0]  write_pointer_public;
reg [9:0]  page_end [0:7];
reg [3:0]  end_write;
reg [3:0]  end_write_delayed;
reg [3:0]  end_write_public;
reg [9:0]  read_pointer_core;
reg [3:0]  end_read_core;

wire [9:0] write_pointer_next = write_pointer + 10'd1;
wire [9:0] words_held = write_pointer - read_pointer_core;
wire [3:0] pages_held = end_write - end_read_core;

always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        write_enable <= 1'b0;
        write_address <= 9'd0;
        write_data <= 32'd0;
        write_pointer <= 10'd0;
        write_pointer_delayed <= 10'd0;
        write_pointer_public <= 10'd0;
        end_write <= 4'd0;
        end_write_delayed <= 4'd0;
        end_write_public <= 4'd0;
        room <= 1'b0;
    end else if (flush) begin
        write_enable <= 1'b0;
        write_pointer <= 10'd0;
        write_pointer_delayed <= 10'd0;
        write_pointer_public <= 10'd0;
        end_write <= 4'd0;
        end_write_delayed <= 4'd0;
        end_write_public <= 4'd0;
        room <= 1'b0;
    end else begin
        write_enable <= lane_valid;
        write_address <= write_pointer[8:0];
        write_data <= lane_data;
        if (lane_valid)
            write_pointer <= write_pointer_next;
        if (lane_valid && lane_last)
            end_write <= end_write + 4'd1;

        // the read side sees a word one cycle after the macro has written it
        write_pointer_delayed <= write_pointer;
        write_pointer_public <= write_pointer_delayed;
        end_write_delayed <= end_write;
        end_write_public <= end_write_delayed;

        // three words, each possibly a page end, can be on their way when room is used
        room <= (words_held < 10'd508) && (pages_held < 4'd6);
    end
end

always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        for (entry = 0; entry < 8; entry = entry + 1)
            page_end[entry] <= 10'd0;
    end else if (lane_valid && lane_last && !flush) begin
        page_end[end_write[2:0]] <= write_pointer_next;
    end
end

// core side: capture of the read side's state

reg [9:0] read_pointer_public;
reg [3:0] end_read;
reg [4:0] done_count;
reg       fault_input;
reg       init_done_input;

always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
        read_pointer_core <= 10'd0;
        end_read_core <= 4'd0;
        pages_done <= 5'd0;
        fault_seen <= 1'b0;
        init_done_seen <= 1'b0;
    end else begin
        read_pointer_core <= read_pointer_public;
        end_read_core <= end_read;
        pages_done <= done_count;
        fault_seen <= fault_input;
        init_done_seen <= init_done_input;
    end
end

// nand side: port inputs and core controls

reg       flush_nand;
reg [9:0] write_pointer_nand;
reg [3:0] end_write_nand;
reg       done_input;
reg       kill;

always @(posedge clk_nand or negedge rst_nand_n) begin
    if (!rst_nand_n) begin
        flush_nand <= 1'b1;
        write_pointer_nand <= 10'd0;
        end_write_nand <= 4'd0;
        done_input <= 1'b0;
        fault_input <= 1'b0;
        init_done_input <= 1'b0;
        nand_init_req <= 1'b0;
    end else begin
        flush_nand <= flush;
        write_pointer_nand <= write_pointer_public;
        end_write_nand <= end_write_public;
        done_input <= nand_done;
        fault_input <= nand_fault;
        init_done_input <= nand_init_done;
        nand_init_req <= init_request;
    end
end

assign fault_nand = fault_input;

// nand side: buffer reads

reg        read_enable;
reg [8:0]  read_address;
reg        read_last;
reg [9:0]  read_pointer;
reg        macro_valid;
reg        macro_last;
reg        capture_valid;
reg        capture_last;
reg [31:0] capture_data;
reg [2:0]  in_flight;
reg [32:0] queue [0:QUEUE_DEPTH-1];
reg [2:0]  queue_count;

wire [31:0] macro_data;

wire       word_waiting = (read_pointer != write_pointer_nand);
wire       end_waiting = (end_read != end_write_nand);
wire [9:0] read_pointer_next = read_pointer + 10'd1;
wire       issue = word_waiting && (in_flight < 3'd5) && !kill && !any_fault;
wire       issue_last = end_waiting && (read_pointer_next == page_end[end_read[2:0]]);
wire       pop = nand_wr_valid && nand_wr_ready;
wire [2:0] queue_count_next = queue_count + {2'd0, capture_valid} - {2'd0, pop};

always @(posedge clk_nand or negedge rst_nand_n) begin
    if (!rst_nand_n) begin
        read_enable <= 1'b0;
        read_address <= 9'd0;
        read_last <= 1'b0;
        read_pointer <= 10'd0;
        read_pointer_public <= 10'd0;
        end_read <= 4'd0;
        macro_valid <= 1'b0;
        macro_last <= 1'b0;
        capture_valid <= 1'b0;
        capture_last <= 1'b0;
        in_flight <= 3'd0;
        queue_count <= 3'd0;
        nand_wr_valid <= 1'b0;
        kill <= 1'b0;
        done_count <= 5'd0;
    end else if (flush_nand) begin
        read_enable <= 1'b0;
        read_pointer <= 10'd0;
        read_pointer_public <= 10'd0;
        end_read <= 4'd0;
        macro_valid <= 1'b0;
        capture_valid <= 1'b0;
        in_flight <= 3'd0;
        queue_count <= 3'd0;
        nand_wr_valid <= 1'b0;
        kill <= any_fault;
        done_count <= 5'd0;
    end else begin
        read_enable <= issue;
        read_address <= read_pointer[8:0];
        read_last <= issue_last;
        if (issue)
            read_pointer <= read_pointer_next;
        if (issue && issue_last)
            end_read <= end_read + 4'd1;

        // a slot is given back to the core after the macro has read it
        if (read_enable)
            read_pointer_public <= read_pointer_public + 10'd1;

        macro_valid <= read_enable;
        macro_last <= read_last;
        capture_valid <= macro_valid;
        capture_last <= macro_last;
        in_flight <= in_flight + {2'd0, issue} - {2'd0, pop};
        queue_count <= queue_count_next;

        // fault input register, this gate, then the output register; the core's flush is
        // taken directly, so that the port is quiet before the reinitialization request
        nand_wr_valid <= (queue_count_next != 3'd0) && !any_fault && !kill && !flush;
        kill <= kill || any_fault;

        done_count <= done_count + {4'd0, done_input};
    end
end

// the capture register takes the macro output every cycle, because the macro holds
// it until the next read
always @(posedge clk_nand or negedge rst_nand_n) begin
    if (!rst_nand_n)
        capture_data <= 32'd0;
    else
        capture_data <= macro_data;
end

// output queue, head on the port

genvar level;
generate
    for (level = 0; level < QUEUE_DEPTH; level = level + 1) begin : g_queue
        localparam [2:0] POSITION = level;

        wire [32:0] behind;

        if (level < QUEUE_DEPTH - 1) begin : g_inner
            assign behind = queue[level + 1];
        end else begin : g_last
            assign behind = 33'd0;
        end

        always @(posedge clk_nand or negedge rst_nand_n) begin
            if (!rst_nand_n) begin
                queue[level] <= 33'd0;
            end else if (pop) begin
                if (capture_valid && (queue_count == POSITION + 3'd1))
                    queue[level] <= {capture_last, capture_data};
                else
                    queue[level] <= behind;
            end else if (capture_valid && (queue_count == POSITION)) begin
                queue[level] <= {capture_last, capture_data};
            end
        end
    end
endgenerate

assign nand_wr_data = queue[0][31:0];
assign nand_wr_last = queue[0][32];

rbc_sram_2p512x32 u_buffer (
    .wr_clk  (clk_core),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .rd_clk  (clk_nand),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (macro_data)
);

endmodule
