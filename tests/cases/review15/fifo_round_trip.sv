`timescale 1ns/1ps

module fifo_round_trip;

`ifndef DEPTH_LOG2
`define DEPTH_LOG2 4
`endif
`ifndef SYNC_STAGES
`define SYNC_STAGES 3
`endif
  localparam DEPTH_LOG2 = `DEPTH_LOG2;
  localparam DEPTH = 1 << DEPTH_LOG2;

  real core_period = 7.692;
  real link_period = 10.0;
  real phase = 0.0;
  integer words = 2000;

  reg link_clock = 1'b0;
  reg core_clock = 1'b0;
  reg reset_n = 1'b0;

  reg         write_valid = 1'b0;
  wire        write_ready;
  reg  [65:0] write_data = 66'd0;
  wire        read_valid;
  wire [65:0] read_data;

  rbc_async_fifo #(
      .WIDTH       (66),
      .DEPTH_LOG2  (DEPTH_LOG2),
      .SYNC_STAGES (`SYNC_STAGES)
  ) dut (
      .wr_clk   (link_clock),
      .wr_rst_n (reset_n),
      .wr_valid (write_valid),
      .wr_ready (write_ready),
      .wr_data  (write_data),
      .rd_clk   (core_clock),
      .rd_rst_n (reset_n),
      .rd_valid (read_valid),
      .rd_ready (1'b1),
      .rd_data  (read_data)
  );

  // clocks

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("phase=%f", phase));
    #(phase);
    forever begin
      core_clock = 1'b1;
      #(core_period / 2.0);
      core_clock = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1;
    forever begin
      link_clock = 1'b1;
      #(link_period / 2.0);
      link_clock = 1'b0;
      #(link_period / 2.0);
    end
  end

  // checks

  integer pushed = 0;
  integer popped = 0;
  integer errors = 0;
  integer ready_low = 0;
  integer least_room = DEPTH;
  integer room;
  integer most_latency = 0;
  integer least_latency = 1000;
  integer latency;
  integer core_edges = 0;
  integer pushed_at_edge [0:65535];

  function integer gray_to_binary(input [DEPTH_LOG2:0] gray);
    integer bit_index;
    reg [DEPTH_LOG2:0] binary;
    begin
      binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
      for (bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index = bit_index - 1)
        binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
      gray_to_binary = binary;
    end
  endfunction

  always @(posedge link_clock) begin
    if (reset_n && write_valid && !write_ready)
      ready_low = ready_low + 1;
    if (write_valid && write_ready) begin
      pushed_at_edge[pushed] = core_edges;
      pushed = pushed + 1;
    end
  end

  // room that the write side sees: its own pointer against the synchronized read pointer
  always @(negedge link_clock) begin
    if (reset_n) begin
      room = DEPTH - ((dut.wr_binary - gray_to_binary(dut.rd_gray_synced)) & (2 * DEPTH - 1));
      if (room < least_room)
        least_room = room;
    end
  end

  // latency: core edges from the last one before the write to the one that pops the word
  always @(posedge core_clock) begin
    core_edges = core_edges + 1;
    if (read_valid) begin
      if (read_data !== {2'b00, popped[31:0], popped[31:0]}) begin
        errors = errors + 1;
        if (errors < 5)
          $display("ERROR word %0d read as %h", popped, read_data);
      end
      latency = core_edges - pushed_at_edge[popped];
      if (latency > most_latency)
        most_latency = latency;
      if (latency < least_latency)
        least_latency = latency;
      popped = popped + 1;
    end
  end

  // stimulus: a word at every clk_in edge

  initial begin
    void'($value$plusargs("words=%d", words));
    #50;
    @(negedge link_clock);
    reset_n = 1'b1;
    repeat (8) @(negedge link_clock);
    write_valid = 1'b1;
    write_data = 66'd0;
    while (pushed < words) begin
      @(posedge link_clock);
      #0.1;
      write_data = {2'b00, pushed[31:0], pushed[31:0]};
    end
    write_valid = 1'b0;
    repeat (40) @(posedge core_clock);

    $display("depth %0d, %0d stages, core period %0.3f ns, phase %0.1f ns: %0d words written, %0d read, least room seen %0d, wr_ready low in %0d cycles, words popped %0d to %0d core edges after their write",
             DEPTH, `SYNC_STAGES, core_period, phase, pushed, popped, least_room, ready_low, least_latency,
             most_latency);
    if (errors != 0 || popped != pushed || pushed != words || ready_low != 0 || least_room < 1)
      $display("FAIL fifo_round_trip");
    else
      $display("PASS fifo_round_trip");
    $finish;
  end

endmodule
