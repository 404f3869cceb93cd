`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_EDGES = 8192;

  // shift mode, only scan_clk runs
  logic clk_core = 1'b0;
  logic clk_nand = 1'b0;
  logic clk_in = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // resets held inactive, because in shift mode they reach the flops directly
  logic rst_core_n = 1'b1;
  logic rst_in_n = 1'b1;
  logic rst_reg_n = 1'b1;

  // functional inputs at zero
  logic in_valid = 1'b0;
  wire in_ready;
  logic [63:0] in_data = 64'd0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  wire in_retx_valid;
  logic in_retx_ready = 1'b0;
  wire [31:0] in_retx_seq;
  wire dram_wr_valid;
  logic dram_wr_ready = 1'b0;
  wire [23:0] dram_wr_addr;
  wire [143:0] dram_wr_data;
  wire dram_rd_req_valid;
  logic dram_rd_req_ready = 1'b0;
  wire [23:0] dram_rd_req_addr;
  logic dram_rd_valid = 1'b0;
  logic [143:0] dram_rd_data = 144'd0;
  logic dram_fault = 1'b0;
  wire dram_init_req;
  logic dram_init_done = 1'b0;
  wire nand0_wr_valid, nand1_wr_valid, nand2_wr_valid, nand3_wr_valid;
  wire [31:0] nand0_wr_data, nand1_wr_data, nand2_wr_data, nand3_wr_data;
  wire nand0_wr_last, nand1_wr_last, nand2_wr_last, nand3_wr_last;
  wire nand0_init_req, nand1_init_req, nand2_init_req, nand3_init_req;
  logic nand0_wr_ready = 1'b0, nand1_wr_ready = 1'b0, nand2_wr_ready = 1'b0, nand3_wr_ready = 1'b0;
  logic nand0_done = 1'b0, nand1_done = 1'b0, nand2_done = 1'b0, nand3_done = 1'b0;
  logic nand0_fault = 1'b0, nand1_fault = 1'b0, nand2_fault = 1'b0, nand3_fault = 1'b0;
  logic nand0_init_done = 1'b0, nand1_init_done = 1'b0, nand2_init_done = 1'b0, nand3_init_done = 1'b0;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire [31:0] reg_rdata;
  wire reg_irq;

  afyon_rbc dut (.*);

  // The clock trees are skewed in chain order (register, link, core, NAND) by up to 15 ns of
  // the 40 ns period. A chain that changes tree without its lock-up latch then skips a bit.
  logic clk_in_tree;
  logic clk_core_tree;
  logic clk_nand_tree;
  assign #5 clk_in_tree = scan_clk;
  assign #10 clk_core_tree = scan_clk;
  assign #15 clk_nand_tree = scan_clk;
  initial begin
    force dut.\u_clk_in_mux.u_cell .X = clk_in_tree;
    force dut.\u_clk_core_mux.u_cell .X = clk_core_tree;
    force dut.\u_clk_nand_mux.u_cell .X = clk_nand_tree;
  end

  // chain lengths from the flow's chain report, as plusargs
  int length [CHAINS];
  int edges;
  logic sent [CHAINS][MAX_EDGES];
  logic seen [CHAINS][MAX_EDGES];

  initial begin
    int longest;
    logic [15:0] lfsr;
    int arrival;
    int mismatches;
    int unknown;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("SCAN error: no length for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end

    // twice the longest chain, so that every flop holds the pattern and passes it on
    edges = 2 * longest + 16;
    if (edges > MAX_EDGES) begin
      $display("SCAN error: chains of %0d flops exceed the testbench", longest);
      $finish;
    end

    // a different pseudo-random pattern on each chain
    for (int k = 0; k < CHAINS; k++) begin
      lfsr = 16'hACE1 + 16'(k * 4099);
      for (int t = 0; t < edges; t++) begin
        sent[k][t] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    // drive while the clock is low, sample just before it falls
    for (int t = 0; t < edges; t++) begin
      #10;
      for (int k = 0; k < CHAINS; k++) scan_in[k] = sent[k][t];
      #10;
      scan_clk = 1'b1;
      #19;
      for (int k = 0; k < CHAINS; k++) seen[k][t] = scan_out[k];
      #1;
      scan_clk = 1'b0;
    end

    // arrival: the first edge after which the output is known
    for (int k = 0; k < CHAINS; k++) begin
      arrival = -1;
      mismatches = 0;
      unknown = 0;
      for (int t = 0; t < edges; t++) begin
        if (arrival < 0 && (seen[k][t] === 1'b0 || seen[k][t] === 1'b1)) arrival = t + 1;
      end
      for (int t = length[k] - 1; t < edges; t++) begin
        if (seen[k][t] !== 1'b0 && seen[k][t] !== 1'b1) unknown++;
        else if (seen[k][t] !== sent[k][t - length[k] + 1]) mismatches++;
      end
      $display("SCAN chain %0d length %0d arrival %0d compared %0d mismatches %0d unknown %0d",
               k, length[k], arrival, edges - length[k] + 1, mismatches, unknown);
    end
    $display("SCAN end");
    $finish;
  end

endmodule
