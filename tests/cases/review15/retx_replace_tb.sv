`timescale 1ns/1ps

module retx_replace_tb;

  real core_period = 7.692;
  real link_period = 10.0;
  int take = 0;

  localparam logic [31:0] FIRST_SEQ = 32'd100;
  localparam logic [31:0] WRONG_SEQ = 32'd105;
  localparam logic [31:0] REWIND_SEQ = 32'd50;

  reg clk_in = 1'b0;
  reg clk_core = 1'b0;
  reg reset_n = 1'b0;
  reg in_valid = 1'b0;
  reg [63:0] in_data = 64'd0;
  reg in_sop = 1'b0;
  reg in_eop = 1'b0;
  reg in_retx_ready = 1'b0;
  reg rewind = 1'b0;
  wire in_ready;
  wire in_retx_valid;
  wire [31:0] in_retx_seq;

  rbc_ingress dut (
      .clk_in         (clk_in),
      .rst_link_n     (reset_n),
      .in_valid       (in_valid),
      .in_ready       (in_ready),
      .in_data        (in_data),
      .in_sop         (in_sop),
      .in_eop         (in_eop),
      .in_retx_valid  (in_retx_valid),
      .in_retx_ready  (in_retx_ready),
      .in_retx_seq    (in_retx_seq),
      .clk_core       (clk_core),
      .rst_core_n     (reset_n),
      .rst_fifo_n     (reset_n),
      .link_reset_n   (1'b1),
      .pad_timeout    (16'd32),
      .force_pad      (1'b0),
      .rewind         (rewind),
      .rewind_seq     (REWIND_SEQ),
      .beat_ready     (1'b1),
      .scan_en        (1'b0)
  );

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(link_period / 2.0) clk_in = ~clk_in;
    end
  end

  // link: words at the link edge, and the requests it takes

  task automatic send_word(logic [63:0] data, bit sop, bit eop);
    @(negedge clk_in);
    in_valid = 1'b1;
    in_data = data;
    in_sop = sop;
    in_eop = eop;
    do @(posedge clk_in); while (!in_ready);
    #0.1;
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_eop = 1'b0;
  endtask

  task automatic send_header(logic [31:0] seq);
    send_word({24'd0, 8'd4, seq}, 1, 0);
    send_word(64'h1, 0, 0);
    send_word(64'h2, 0, 0);
    send_word(64'h3, 0, 1);
  endtask

  logic [31:0] taken[$];

  always @(posedge clk_in) begin
    if (in_retx_valid && in_retx_ready)
      taken.push_back(in_retx_seq);
    in_retx_ready <= take && in_retx_valid && !in_retx_ready;
  end

  // core side: the first request, counted in core cycles

  longint core_cycle = 0;
  longint request_cycle = -1;

  always @(posedge clk_core) begin
    core_cycle++;
    if (request_cycle < 0 && dut.retx_request)
      request_cycle = core_cycle;
  end

  int failures = 0;
  int pending_cases = 0;
  int flight_cases = 0;
  int holding_cases = 0;

  task automatic round(int offset);
    string state;
    int waited;
    reset_n = 1'b0;
    taken.delete();
    request_cycle = -1;
    repeat (3) @(posedge clk_core);
    #0.2 reset_n = 1'b1;

    // a good segment, then a header with the wrong number, which asks for FIRST_SEQ + 1
    send_header(FIRST_SEQ);
    send_header(WRONG_SEQ);
    do begin
      @(posedge clk_core);
      #0.2;
    end while (request_cycle < 0);

    // the rewind of a DRAM fault, seen offset core cycles after that request
    repeat (offset) @(posedge clk_core);
    #0.2;
    state = $sformatf("pending %b, toggle in flight %b, link holding %b", dut.retx_pending, !dut.retx_idle,
                      dut.link_retx_valid);
    pending_cases += dut.retx_pending;
    flight_cases += !dut.retx_idle;
    holding_cases += dut.link_retx_valid;
    rewind = 1'b1;
    @(posedge clk_core);
    #0.2 rewind = 1'b0;

    // the rewind's number must reach the port, and nothing may follow it
    waited = 0;
    while (!(in_retx_valid && in_retx_seq == REWIND_SEQ) && waited < 60) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (80) @(posedge clk_core);
    if (take) begin
      if (taken.size() == 0 || taken[$] != REWIND_SEQ || in_retx_valid) begin
        failures++;
        $display("FAIL retx_replace offset %0d (%s): the link took %p and in_retx_valid is %b", offset, state, taken,
                 in_retx_valid);
      end
    end else if (!in_retx_valid || in_retx_seq != REWIND_SEQ) begin
      failures++;
      $display("FAIL retx_replace offset %0d (%s): the link holds %0d, valid %b, expected %0d", offset, state,
               in_retx_seq, in_retx_valid, REWIND_SEQ);
    end
    $display("offset %2d: %s; rewind's number on the port after %0d core cycles, link took %p", offset, state,
             waited, taken);
  endtask

  initial begin
    void'($value$plusargs("take=%d", take));
    #20;
    for (int offset = 0; offset <= 24; offset++)
      round(offset);
    $display("core period %0.3f ns, link %s: rewinds with a request pending %0d, with a toggle in flight %0d, with the link holding one %0d",
             core_period, take ? "taking requests" : "holding requests", pending_cases, flight_cases, holding_cases);
    if (failures == 0 && pending_cases > 0 && flight_cases > 0 && holding_cases > 0)
      $display("PASS retx_replace");
    else
      $display("FAIL retx_replace: %0d rounds failed", failures);
    $finish;
  end

endmodule
