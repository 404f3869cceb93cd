`timescale 1ns/1ps

module journal_sram_compare;

  localparam int CYCLES = 200000;

  logic clock = 1'b0;
  logic bist_clock = 1'b0;
  logic enable, write, read, delay;
  logic bist_enable, bist_memory, bist_write, bist_read;
  logic [8:0] address, bist_address;
  logic [63:0] data, mask, bist_data, bist_mask;
  wire [63:0] kit_out;
  wire [63:0] own_out;
  int differences = 0;

  RM_IHPSG13_1P_512x64_c2_bm_bist kit (
    .A_CLK(clock), .A_MEN(enable), .A_WEN(write), .A_REN(read), .A_ADDR(address), .A_DIN(data), .A_DLY(delay),
    .A_DOUT(kit_out), .A_BM(mask), .A_BIST_CLK(bist_clock), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_memory),
    .A_BIST_WEN(bist_write), .A_BIST_REN(bist_read), .A_BIST_ADDR(bist_address), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  rbc_journal_sram_own own (
    .A_CLK(clock), .A_MEN(enable), .A_WEN(write), .A_REN(read), .A_ADDR(address), .A_DIN(data), .A_DLY(delay),
    .A_DOUT(own_out), .A_BM(mask), .A_BIST_CLK(bist_clock), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_memory),
    .A_BIST_WEN(bist_write), .A_BIST_REN(bist_read), .A_BIST_ADDR(bist_address), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  // a few addresses, so that writes, reads and write-through meet often
  initial begin
    for (int i = 0; i < 512; i++) begin
      kit.i_SRAM_1P_behavioral_bm_bist.memory[i] = {$urandom, $urandom};
      own.memory[i] = kit.i_SRAM_1P_behavioral_bm_bist.memory[i];
    end
    kit.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    own.dout = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      enable = $urandom_range(0, 3) != 0;
      write = $urandom_range(0, 1);
      read = $urandom_range(0, 1);
      delay = $urandom_range(0, 1);
      address = $urandom_range(0, 15);
      data = {$urandom, $urandom};
      mask = $urandom_range(0, 3) == 0 ? {$urandom, $urandom} : {64{1'($urandom_range(0, 1))}};
      bist_enable = $urandom_range(0, 9) == 0;
      bist_memory = $urandom_range(0, 1);
      bist_write = $urandom_range(0, 1);
      bist_read = $urandom_range(0, 1);
      bist_address = $urandom_range(0, 15);
      bist_data = {$urandom, $urandom};
      bist_mask = {$urandom, $urandom};
      #1;
      if (bist_enable)
        bist_clock = 1'b1;
      else
        clock = 1'b1;
      #1;
      clock = 1'b0;
      bist_clock = 1'b0;
      #1;
      if (kit_out !== own_out) begin
        differences++;
        if (differences <= 5)
          $display("cycle %0d: kit %016x, own %016x", cycle, kit_out, own_out);
      end
    end
    for (int i = 0; i < 512; i++)
      if (kit.i_SRAM_1P_behavioral_bm_bist.memory[i] !== own.memory[i])
        differences++;
    $display("%s: %0d cycles, %0d differences in the output and the array", differences == 0 ? "PASS" : "FAIL", CYCLES,
             differences);
    $finish;
  end

endmodule
