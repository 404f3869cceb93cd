`timescale 1ns/1ps

module replay_tb;

reg  [296:0] frame_inputs;
reg  [4:0]   clocks;
reg  [3:0]   controls;
wire [4:0]   unused_clocks;
wire [3:0]   unused_controls;

wire         clk_core, clk_nand, clk_in, clk_reg, scan_clk;
wire         rst_core_n, rst_in_n, rst_reg_n, scan_mode;
wire         scan_en;
wire [7:0]   scan_in;
wire         in_valid;
wire [63:0]  in_data;
wire         in_sop, in_eop, in_retx_ready;
wire         dram_wr_ready, dram_rd_req_ready, dram_rd_valid;
wire [143:0] dram_rd_data;
wire         dram_fault, dram_init_done;
wire         nand0_wr_ready, nand0_done, nand0_fault, nand0_init_done;
wire         nand1_wr_ready, nand1_done, nand1_fault, nand1_init_done;
wire         nand2_wr_ready, nand2_done, nand2_fault, nand2_init_done;
wire         nand3_wr_ready, nand3_done, nand3_fault, nand3_init_done;
wire         reg_req, reg_write;
wire [11:0]  reg_addr;
wire [31:0]  reg_wdata;

wire [7:0]   scan_out;
wire         in_ready, in_retx_valid;
wire [31:0]  in_retx_seq;
wire         dram_wr_valid;
wire [23:0]  dram_wr_addr;
wire [143:0] dram_wr_data;
wire         dram_rd_req_valid;
wire [23:0]  dram_rd_req_addr;
wire         dram_init_req;
wire         nand0_wr_valid, nand0_wr_last, nand0_init_req;
wire         nand1_wr_valid, nand1_wr_last, nand1_init_req;
wire         nand2_wr_valid, nand2_wr_last, nand2_init_req;
wire         nand3_wr_valid, nand3_wr_last, nand3_init_req;
wire [31:0]  nand0_wr_data, nand1_wr_data, nand2_wr_data, nand3_wr_data;
wire         reg_ack, reg_irq;
wire [31:0]  reg_rdata;

// port order of the trace file, as the top module declares its inputs
assign {unused_clocks, unused_controls, scan_en, scan_in, in_valid, in_data, in_sop, in_eop, in_retx_ready,
        dram_wr_ready, dram_rd_req_ready, dram_rd_valid, dram_rd_data, dram_fault, dram_init_done,
        nand0_wr_ready, nand0_done, nand0_fault, nand0_init_done, nand1_wr_ready, nand1_done, nand1_fault,
        nand1_init_done, nand2_wr_ready, nand2_done, nand2_fault, nand2_init_done, nand3_wr_ready, nand3_done,
        nand3_fault, nand3_init_done, reg_req, reg_write, reg_addr, reg_wdata} = frame_inputs;
assign {clk_core, clk_nand, clk_in, clk_reg, scan_clk} = clocks;
assign {rst_core_n, rst_in_n, rst_reg_n, scan_mode} = controls;

afyon_rbc dut (.*);

wire [401:0] outputs = {scan_out, in_ready, in_retx_valid, in_retx_seq, dram_wr_valid, dram_wr_addr, dram_wr_data,
                        dram_rd_req_valid, dram_rd_req_addr, dram_init_req, nand0_wr_valid, nand0_wr_data,
                        nand0_wr_last, nand0_init_req, nand1_wr_valid, nand1_wr_data, nand1_wr_last, nand1_init_req,
                        nand2_wr_valid, nand2_wr_data, nand2_wr_last, nand2_init_req, nand3_wr_valid, nand3_wr_data,
                        nand3_wr_last, nand3_init_req, reg_ack, reg_rdata, reg_irq};

// Each frame lasts 10 ns. Clocks take the frame's value 1 ns in, so an edge samples the data of the
// frame before, as the proof reads it, and data follow 2 ns later. The resets and scan_mode change
// with the data, after the edge, or with +early_clear 1 ns before it, so that a clear that ends in
// a frame ends after or before that frame's edge, the two orders that recovery and removal allow.
reg [296:0] frames [0:63];
integer frame_count;

initial begin
    integer file, index;
    string line;
    bit early_clear;
    early_clear = $test$plusargs("early_clear");
    file = $fopen("trace.txt", "r");
    if (file == 0) begin
        $display("REPLAY FAIL no trace.txt");
        $finish;
    end
    frame_count = 0;
    while ($fgets(line, file)) begin
        if (line.len() > 1 && line[0] != "#") begin
            void'($sscanf(line, "%h", frames[frame_count]));
            frame_count = frame_count + 1;
        end
    end
    if (frame_count == 0) begin
        $display("REPLAY FAIL trace.txt holds no frame");
        $finish;
    end
    for (index = 0; index < frame_count; index = index + 1) begin
        if (early_clear)
            controls = frames[index][291:288];
        #1;
        clocks = frames[index][296:292];
        #2;
        frame_inputs = frames[index];
        if (!early_clear)
            controls = frames[index][291:288];
        #5;
        $display("frame %0d men %b wen %b addr %h din %h din34 %b outputs %h", index,
                 dut.u_desc_table.u_table.u_macro.A_MEN, dut.u_desc_table.u_table.u_macro.A_WEN,
                 dut.u_desc_table.u_table.u_macro.A_ADDR, dut.u_desc_table.u_table.u_macro.A_DIN,
                 dut.u_desc_table.u_table.u_macro.A_DIN[34], outputs);
        #2;
    end
    $display("REPLAY DONE %0d frames", frame_count);
    $finish;
end

endmodule
