`timescale 1ns/1ps

module xcheck_tb;

  // clocks
  logic clk_core = 1'b0;
  logic clk_nand = 1'b0;
  logic clk_in = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;

  always #4.3475 clk_core = ~clk_core;
  always #8.695 clk_nand = ~clk_nand;
  always #5.0 clk_in = ~clk_in;
  always #20.0 clk_reg = ~clk_reg;
  always #20.0 scan_clk = ~scan_clk;

  // resets and scan, functional mode
  logic rst_core_n = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // ingress, idle
  logic in_valid = 1'b0;
  wire in_ready;
  logic [63:0] in_data = 64'd0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  wire in_retx_valid;
  logic in_retx_ready = 1'b1;
  wire [31:0] in_retx_seq;

  // dram, idle and ready
  wire dram_wr_valid;
  logic dram_wr_ready = 1'b1;
  wire [23:0] dram_wr_addr;
  wire [143:0] dram_wr_data;
  wire dram_rd_req_valid;
  logic dram_rd_req_ready = 1'b1;
  wire [23:0] dram_rd_req_addr;
  logic dram_rd_valid = 1'b0;
  logic [143:0] dram_rd_data = 144'd0;
  logic dram_fault = 1'b0;
  wire dram_init_req;
  logic dram_init_done = 1'b0;

  // nand channels, idle and ready
  wire nand0_wr_valid, nand1_wr_valid, nand2_wr_valid, nand3_wr_valid;
  wire [31:0] nand0_wr_data, nand1_wr_data, nand2_wr_data, nand3_wr_data;
  wire nand0_wr_last, nand1_wr_last, nand2_wr_last, nand3_wr_last;
  wire nand0_init_req, nand1_init_req, nand2_init_req, nand3_init_req;
  logic nand0_wr_ready = 1'b1, nand1_wr_ready = 1'b1, nand2_wr_ready = 1'b1, nand3_wr_ready = 1'b1;
  logic nand0_done = 1'b0, nand1_done = 1'b0, nand2_done = 1'b0, nand3_done = 1'b0;
  logic nand0_fault = 1'b0, nand1_fault = 1'b0, nand2_fault = 1'b0, nand3_fault = 1'b0;
  logic nand0_init_done = 1'b0, nand1_init_done = 1'b0, nand2_init_done = 1'b0, nand3_init_done = 1'b0;

  // register port, idle
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire [31:0] reg_rdata;
  wire reg_irq;

  // a port missing here, or an extra one in the design, stops the build
  afyon_rbc dut (.*);

  // every output but the data buses
  localparam int CONTROLS = 27;
  wire [CONTROLS-1:0] control = {
    in_ready, in_retx_valid,
    dram_wr_valid, dram_rd_req_valid, dram_init_req,
    nand0_wr_valid, nand0_wr_last, nand0_init_req,
    nand1_wr_valid, nand1_wr_last, nand1_init_req,
    nand2_wr_valid, nand2_wr_last, nand2_init_req,
    nand3_wr_valid, nand3_wr_last, nand3_init_req,
    reg_ack, reg_irq,
    scan_out
  };
  string names [CONTROLS] = '{
    "in_ready", "in_retx_valid",
    "dram_wr_valid", "dram_rd_req_valid", "dram_init_req",
    "nand0_wr_valid", "nand0_wr_last", "nand0_init_req",
    "nand1_wr_valid", "nand1_wr_last", "nand1_init_req",
    "nand2_wr_valid", "nand2_wr_last", "nand2_init_req",
    "nand3_wr_valid", "nand3_wr_last", "nand3_init_req",
    "reg_ack", "reg_irq",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
  };

  // a bit counts as unknown if it is X or Z at any sample of a window
  bit unknown [2][CONTROLS];

  task automatic watch(input int window, input int samples);
    repeat (samples) begin
      #1;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[CONTROLS-1-i] !== 1'b0 && control[CONTROLS-1-i] !== 1'b1) begin
          unknown[window][i] = 1'b1;
        end
      end
    end
  endtask

  // 20 clk_reg cycles are more than 20 cycles of every other clock
  localparam int SETTLE_NS = 20 * 40;

  initial begin
    #(SETTLE_NS / 2);
    watch(0, SETTLE_NS / 2);

    #3.3;
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_reg_n = 1'b1;

    #(SETTLE_NS);
    watch(1, SETTLE_NS);

    for (int i = 0; i < CONTROLS; i++) begin
      $display("XCHECK %s %s %s", names[i], unknown[0][i] ? "X" : "ok", unknown[1][i] ? "X" : "ok");
    end
    $display("XCHECK end");
    $finish;
  end

endmodule
