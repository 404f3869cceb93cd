`timescale 1ns/1ps

// upsets for the journal banks, posted by the testbench
package rbc_upset_pkg;

  typedef struct {
    int bank;
    int address;
    logic [63:0] bits;
  } upset_t;

  upset_t waiting[$];
  int unsigned posted = 0;
  int unsigned landed = 0;

  // The bits are inverted at once. Post an upset away from the macro's clock edges, because a write
  // in the same time step may land before or after it.
  function automatic void strike(int bank, int address, logic [63:0] bits);
    upset_t upset;
    upset.bank = bank;
    upset.address = address;
    upset.bits = bits;
    waiting.push_back(upset);
    posted++;
  endfunction

  // Stuck cells hold their value from the time they are posted, across every write, until they are
  // let go. A cell that is let go keeps the value that it held until the next write.
  typedef struct {
    int bank;
    int address;
    int bit_index;
    logic value;
    bit stuck;
  } stuck_t;

  stuck_t stuck_waiting[$];
  int unsigned stuck_posted = 0;
  int unsigned stuck_landed = 0;

  function automatic void stick(int bank, int address, int bit_index, logic value);
    stuck_t entry;
    entry.bank = bank;
    entry.address = address;
    entry.bit_index = bit_index;
    entry.value = value;
    entry.stuck = 1;
    stuck_waiting.push_back(entry);
    stuck_posted++;
  endfunction

  function automatic void unstick(int bank, int address, int bit_index);
    stuck_t entry;
    entry.bank = bank;
    entry.address = address;
    entry.bit_index = bit_index;
    entry.value = 1'b0;
    entry.stuck = 0;
    stuck_waiting.push_back(entry);
    stuck_posted++;
  endfunction

endpackage

// The journal's SRAM as the kit describes it, with an array that takes upsets. An instance knows
// its bank from its path (u_bank0 or u_bank1), which holds in the RTL and in flattened netlists.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] dout;
  int bank = -1;
  logic [63:0] stuck_mask [0:511] = '{default: '0};
  logic [63:0] stuck_value [0:511] = '{default: '0};

  // port selection
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);
  wire [63:0] stored = (merged & ~stuck_mask[address]) | (stuck_value[address] & stuck_mask[address]);

  assign A_DOUT = dout;

  // a write with read enable high also drives the written word out
  always @(posedge clock)
    if (enable && write) begin
      memory[address] <= stored;
      if (read)
        dout <= stored;
    end else if (enable && read) begin
      dout <= memory[address];
    end

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank" && (path[i + 6] == "0" || path[i + 6] == "1"))
        bank = path[i + 6] - "0";
  end

  always @(rbc_upset_pkg::posted)
    for (int i = 0; i < rbc_upset_pkg::waiting.size(); i++)
      if (rbc_upset_pkg::waiting[i].bank == bank) begin
        memory[rbc_upset_pkg::waiting[i].address] = memory[rbc_upset_pkg::waiting[i].address] ^
                                                    rbc_upset_pkg::waiting[i].bits;
        rbc_upset_pkg::waiting.delete(i);
        rbc_upset_pkg::landed++;
        i--;
      end

  always @(rbc_upset_pkg::stuck_posted)
    for (int i = 0; i < rbc_upset_pkg::stuck_waiting.size(); i++)
      if (rbc_upset_pkg::stuck_waiting[i].bank == bank) begin
        rbc_upset_pkg::stuck_t entry;
        entry = rbc_upset_pkg::stuck_waiting[i];
        stuck_mask[entry.address][entry.bit_index] = entry.stuck;
        stuck_value[entry.address][entry.bit_index] = entry.value;
        if (entry.stuck)
          memory[entry.address][entry.bit_index] = entry.value;
        rbc_upset_pkg::stuck_waiting.delete(i);
        rbc_upset_pkg::stuck_landed++;
        i--;
      end

endmodule
