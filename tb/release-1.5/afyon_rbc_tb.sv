`timescale 1ns/1ps

module afyon_rbc_tb;
  import rbc_model_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] CKPT_INTERVAL = 12'h008;
  localparam logic [11:0] EXTENT_TARGET = 12'h00C;
  localparam logic [11:0] EXTENT_IDLE = 12'h010;
  localparam logic [11:0] PAD_TIMEOUT = 12'h014;
  localparam logic [11:0] RING_LOG2 = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] IRQ_STATUS = 12'h020;
  localparam logic [11:0] IRQ_ENABLE = 12'h024;
  localparam logic [11:0] ECC_CORRECTED = 12'h028;
  localparam logic [11:0] ECC_DOUBLE = 12'h02C;
  localparam logic [11:0] SEQ_ERRORS = 12'h030;
  localparam logic [11:0] DROPPED_BEATS = 12'h034;
  localparam logic [11:0] OLDEST_SEQ = 12'h038;
  localparam logic [11:0] EXPECTED_SEQ = 12'h03C;
  localparam logic [11:0] CKPT_SEQ = 12'h040;
  localparam logic [11:0] CKPT_BEAT = 12'h044;
  localparam logic [11:0] WRITE_BEAT = 12'h048;
  localparam logic [11:0] READ_BEAT = 12'h04C;
  localparam logic [11:0] COUNTS = 12'h050;
  localparam logic [11:0] COMMITS = 12'h054;
  localparam logic [11:0] JOURNAL_INDEX = 12'h058;
  localparam logic [11:0] JOURNAL_FIRST = 12'h05C;
  localparam logic [11:0] JOURNAL_LAST = 12'h060;
  localparam logic [11:0] JOURNAL_START = 12'h064;
  localparam logic [11:0] JOURNAL_END = 12'h068;
  localparam logic [11:0] JOURNAL_ECC = 12'h06C;
  localparam logic [11:0] ECC_INJECT = 12'h070;
  localparam logic [11:0] JOURNAL_MAP_A = 12'h074;
  localparam logic [11:0] JOURNAL_MAP_B = 12'h078;
  localparam logic [11:0] MAP_STATE = 12'h07C;
  localparam logic [11:0] RELEASE = 12'h080;

  // ports

  logic clk_core = 1'b0;
  logic clk_nand = 1'b0;
  logic clk_in = 1'b0;
  logic clk_reg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  wire [7:0] scan_out;

  logic in_valid = 1'b0;
  wire in_ready;
  logic [63:0] in_data = '0;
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
  logic [143:0] dram_rd_data = '0;
  logic dram_fault = 1'b0;
  wire dram_init_req;
  logic dram_init_done = 1'b0;

  wire nand0_wr_valid, nand1_wr_valid, nand2_wr_valid, nand3_wr_valid;
  wire [31:0] nand0_wr_data, nand1_wr_data, nand2_wr_data, nand3_wr_data;
  wire nand0_wr_last, nand1_wr_last, nand2_wr_last, nand3_wr_last;
  wire nand0_init_req, nand1_init_req, nand2_init_req, nand3_init_req;
  logic nand_wr_ready[4] = '{default: 1'b0};
  logic nand_done[4] = '{default: 1'b0};
  logic nand_fault[4] = '{default: 1'b0};
  logic nand_init_done[4] = '{default: 1'b0};

  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire reg_irq;

  afyon_rbc dut (
    .clk_core(clk_core),
    .clk_nand(clk_nand),
    .clk_in(clk_in),
    .clk_reg(clk_reg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_in_n(rst_in_n),
    .rst_reg_n(rst_reg_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_sop(in_sop),
    .in_eop(in_eop),
    .in_retx_valid(in_retx_valid),
    .in_retx_ready(in_retx_ready),
    .in_retx_seq(in_retx_seq),
    .dram_wr_valid(dram_wr_valid),
    .dram_wr_ready(dram_wr_ready),
    .dram_wr_addr(dram_wr_addr),
    .dram_wr_data(dram_wr_data),
    .dram_rd_req_valid(dram_rd_req_valid),
    .dram_rd_req_ready(dram_rd_req_ready),
    .dram_rd_req_addr(dram_rd_req_addr),
    .dram_rd_valid(dram_rd_valid),
    .dram_rd_data(dram_rd_data),
    .dram_fault(dram_fault),
    .dram_init_req(dram_init_req),
    .dram_init_done(dram_init_done),
    .nand0_wr_valid(nand0_wr_valid),
    .nand0_wr_ready(nand_wr_ready[0]),
    .nand0_wr_data(nand0_wr_data),
    .nand0_wr_last(nand0_wr_last),
    .nand0_done(nand_done[0]),
    .nand0_fault(nand_fault[0]),
    .nand0_init_req(nand0_init_req),
    .nand0_init_done(nand_init_done[0]),
    .nand1_wr_valid(nand1_wr_valid),
    .nand1_wr_ready(nand_wr_ready[1]),
    .nand1_wr_data(nand1_wr_data),
    .nand1_wr_last(nand1_wr_last),
    .nand1_done(nand_done[1]),
    .nand1_fault(nand_fault[1]),
    .nand1_init_req(nand1_init_req),
    .nand1_init_done(nand_init_done[1]),
    .nand2_wr_valid(nand2_wr_valid),
    .nand2_wr_ready(nand_wr_ready[2]),
    .nand2_wr_data(nand2_wr_data),
    .nand2_wr_last(nand2_wr_last),
    .nand2_done(nand_done[2]),
    .nand2_fault(nand_fault[2]),
    .nand2_init_req(nand2_init_req),
    .nand2_init_done(nand_init_done[2]),
    .nand3_wr_valid(nand3_wr_valid),
    .nand3_wr_ready(nand_wr_ready[3]),
    .nand3_wr_data(nand3_wr_data),
    .nand3_wr_last(nand3_wr_last),
    .nand3_done(nand_done[3]),
    .nand3_fault(nand_fault[3]),
    .nand3_init_req(nand3_init_req),
    .nand3_init_done(nand_init_done[3]),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq)
  );

  logic nand_wr_valid[4];
  logic [31:0] nand_wr_data[4];
  logic nand_wr_last[4];
  logic nand_init_req[4];

  assign nand_wr_valid[0] = nand0_wr_valid;
  assign nand_wr_valid[1] = nand1_wr_valid;
  assign nand_wr_valid[2] = nand2_wr_valid;
  assign nand_wr_valid[3] = nand3_wr_valid;
  assign nand_wr_data[0] = nand0_wr_data;
  assign nand_wr_data[1] = nand1_wr_data;
  assign nand_wr_data[2] = nand2_wr_data;
  assign nand_wr_data[3] = nand3_wr_data;
  assign nand_wr_last[0] = nand0_wr_last;
  assign nand_wr_last[1] = nand1_wr_last;
  assign nand_wr_last[2] = nand2_wr_last;
  assign nand_wr_last[3] = nand3_wr_last;
  assign nand_init_req[0] = nand0_init_req;
  assign nand_init_req[1] = nand1_init_req;
  assign nand_init_req[2] = nand2_init_req;
  assign nand_init_req[3] = nand3_init_req;

  rbc_dram_store store;
  rbc_model model;
  string test;
  bit started = 0;
  bit finishing = 0;
  bit test_ready = 0;
  real watchdog_us = 3000.0;

  // verdict

  bit keep_going = 0;

  function automatic void fail(string reason);
    if (keep_going && started) begin
      $display("[%0t] mismatch: %s", $time, reason);
      return;
    end
    if (!finishing) begin
      finishing = 1;
      $display("[%0t] BENCH FAIL %s", $time, reason);
      $error("%s", reason);
      $finish;
    end
  endfunction

  int model_errors_seen = 0;

  always @(posedge clk_core)
    if (started && model.errors != model_errors_seen) begin
      model_errors_seen = model.errors;
      fail(model.first_error);
    end

  // clocks

  real period_ns = 8.695;
  real in_period_ns = 10.0;
  real reg_period_ns = 40.0;

  // both edges in one process, so that core and nand flops see the same time step
  initial begin
    real half;
    #1;
    half = period_ns / 2.0;
    forever begin
      clk_core = 1'b1;
      clk_nand = ~clk_nand;
      #(half);
      clk_core = 1'b0;
      #(half);
    end
  end

  initial begin
    #2.37;
    forever begin
      clk_in = 1'b1;
      #(in_period_ns / 2.0);
      clk_in = 1'b0;
      #(in_period_ns / 2.0);
    end
  end

  initial begin
    #3.91;
    forever begin
      clk_reg = 1'b1;
      #(reg_period_ns / 2.0);
      clk_reg = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  longint core_cycle = 0;
  realtime core_edge_at[256];
  longint nand_cycle = 0;
  longint in_cycle = 0;
  longint last_activity = 0;

  always @(posedge clk_in)
    in_cycle++;

  // link

  typedef struct {
    logic [63:0] data;
    bit sop;
    bit eop;
  } link_word_t;

  link_word_t link_queue[$];
  bit link_enable = 0;
  int link_segments_left = 0;
  int link_len_min = 4;
  int link_len_max = 4;
  int link_valid_pct = 100;
  int link_gap_cycles = 0;
  int link_gap_left = 0;
  int link_pause_inside = 0;
  longint link_pause_at = -1;
  int unsigned link_next_seq = 32'h1000_0000;
  int link_error = 0;
  int link_error_after_retx = 0;
  int link_bad_length = 0;
  bit link_retx_hold = 0;
  bit link_wait_retx = 0;
  bit link_retx_taking = 0;
  int link_retx_taken = 0;
  int link_len_of[int unsigned];
  int unsigned link_open_seq = 0;
  longint words_accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = 0;
  int reset_window = 40;

  function automatic int segment_length(int unsigned seq);
    if (!link_len_of.exists(seq))
      link_len_of[seq] = link_len_min + $urandom_range(0, link_len_max - link_len_min);
    return link_len_of[seq];
  endfunction

  function automatic void push_word(logic [63:0] data, bit sop, bit eop);
    link_word_t w;
    w.data = data;
    w.sop = sop;
    w.eop = eop;
    link_queue.push_back(w);
  endfunction

  // error kinds: 1 wrong sequence, 2 bad length, 3 early eop, 4 late eop, 5 sop inside, 6 word without sop,
  // 7 a duplicate of an earlier segment, which is no error, 8 the expected segment with link_bad_length in
  // its length field, or with in_eop on its header when link_bad_length is -1, after which the link goes on
  function automatic void generate_segment();
    int unsigned seq;
    int len;
    seq = link_next_seq;
    len = segment_length(seq);
    case (link_error)
      1: begin
        push_word(header_word(seq + 7, len), 1, 0);
        for (int i = 1; i < len; i++)
          push_word(payload_word(seq + 7, len, i), 0, i == len - 1);
        link_error = 0;
        link_wait_retx = 1;
        return;
      end
      2: begin
        push_word(header_word(seq, 3), 1, 0);
        push_word(payload_word(seq, 3, 1), 0, 0);
        push_word(payload_word(seq, 3, 2), 0, 1);
        link_error = 0;
        link_wait_retx = 1;
        return;
      end
      3: begin
        push_word(header_word(seq, len), 1, 0);
        for (int i = 1; i < len - 1; i++)
          push_word(payload_word(seq, len, i), 0, i == len - 2);
        link_error = 0;
        link_wait_retx = 1;
        return;
      end
      4: begin
        push_word(header_word(seq, len), 1, 0);
        for (int i = 1; i <= len; i++)
          push_word(payload_word(seq, len, i), 0, i == len);
        link_error = 0;
        link_wait_retx = 1;
        return;
      end
      5: begin
        push_word(header_word(seq, len), 1, 0);
        push_word(payload_word(seq, len, 1), 0, 0);
        push_word(header_word(seq + 3, len), 1, 0);
        for (int i = 1; i < len; i++)
          push_word(payload_word(seq + 3, len, i), 0, i == len - 1);
        link_error = 0;
        link_wait_retx = 1;
        return;
      end
      6: begin
        push_word(payload_word(seq, len, 1), 0, 0);
        push_word(payload_word(seq, len, 2), 0, 1);
        link_error = 0;
        link_wait_retx = 1;
        return;
      end
      7: begin
        len = segment_length(seq - 2);
        push_word(header_word(seq - 2, len), 1, 0);
        for (int i = 1; i < len; i++)
          push_word(payload_word(seq - 2, len, i), 0, i == len - 1);
        link_error = 0;
        return;
      end
      8: begin
        push_word(header_word(seq, link_bad_length < 0 ? len : link_bad_length), 1, link_bad_length < 0);
        for (int i = 1; i < len; i++)
          push_word(payload_word(seq, len, i), 0, i == len - 1);
        link_error = 0;
        link_next_seq = seq + 1;
        if (link_segments_left > 0)
          link_segments_left--;
        return;
      end
      default: ;
    endcase
    if (link_pause_inside > 0) begin
      link_pause_at = words_accepted + link_queue.size() + 1;
      link_pause_inside = 0;
    end
    push_word(header_word(seq, len), 1, 0);
    for (int i = 1; i < len; i++)
      push_word(payload_word(seq, len, i), 0, i == len - 1);
    link_next_seq = seq + 1;
    if (link_segments_left > 0)
      link_segments_left--;
  endfunction

  function automatic void link_restart(int unsigned seq);
    link_queue.delete();
    link_next_seq = seq;
    link_gap_left = 0;
  endfunction

  always @(posedge clk_in) begin
    if (started) begin
      if (in_valid && in_ready) begin
        if (!rst_in_n || !rst_core_n)
          fail("in_ready high while a link-side reset is asserted");
        model.link_word(in_data, in_sop, in_eop);
        if (in_sop)
          link_open_seq = in_data[31:0];
        words_accepted++;
        if (first_accept_cycle < 0)
          first_accept_cycle = in_cycle;
        last_accept_cycle = in_cycle;
        void'(link_queue.pop_front());
        if (in_eop && link_gap_cycles > 0)
          link_gap_left = link_gap_cycles;
        if (words_accepted == link_pause_at) begin
          link_gap_left = 120;
          link_pause_at = -1;
        end
      end
      if ((!rst_in_n || !rst_core_n) && in_retx_valid)
        fail("in_retx_valid high while a link-side reset is asserted");
      if (in_retx_valid && in_retx_ready) begin
        model.retx_taken(in_retx_seq);
        // the link sends again every segment from the requested one on
        if (link_next_seq - in_retx_seq < 32'h1000)
          link_segments_left += link_next_seq - in_retx_seq;
        link_restart(in_retx_seq);
        link_wait_retx = 0;
        link_retx_taken++;
        if (link_error_after_retx != 0) begin
          link_error = link_error_after_retx;
          link_error_after_retx = 0;
        end
      end

      if (link_gap_left > 0)
        link_gap_left--;
      while (link_enable && !link_wait_retx && link_queue.size() < 8 && (link_segments_left != 0 || link_error != 0))
        generate_segment();

      link_retx_taking = in_retx_valid && !link_retx_hold && !in_retx_ready &&
                         (link_queue.size() == 0 || link_queue[0].sop) && rst_in_n && rst_core_n;
      in_retx_ready <= link_retx_taking;
      if (link_queue.size() > 0 && !link_retx_taking && link_gap_left == 0 && rst_in_n && rst_core_n &&
          $urandom_range(1, 100) <= link_valid_pct) begin
        in_valid <= 1'b1;
        in_data <= link_queue[0].data;
        in_sop <= link_queue[0].sop;
        in_eop <= link_queue[0].eop;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // dram controller

  typedef struct {
    longint due;
    int unsigned addr;
    logic [143:0] data;
    int epoch;
  } read_t;

  read_t read_queue[$];
  int dram_latency = 8;
  bit dram_latency_mixed = 0;
  int dram_wr_pct = 100;
  int dram_rd_pct = 100;
  bit dram_hold_writes = 0;
  int dram_epoch = 0;
  bit dram_init_seen = 0;
  int dram_init_wait = 0;
  int dram_init_count = 0;
  int injected = 0;
  longint write_beats = 0;
  longint read_beats = 0;
  longint write_cycle_at[longint];
  longint read_cycle_at[longint];
  longint release_cycle = -1;
  int orphan_early = 0;
  int orphan_late = 0;
  int poisoned_address = -1;
  bit dram_fault_window = 0;
  bit dram_init_fast = 0;
  bit dram_init_hold = 0;

  // With dram_ready_parity at 0 or 1, both readies are high at the edges of that parity only. With
  // dram_offer_strict set, an offer may not be withdrawn before it is taken, and with dram_offer_bound
  // above 0 the port must take a beat within that many core cycles of an offer, withdrawn or not.
  int dram_ready_parity = -1;
  bit dram_offer_strict = 0;
  int dram_offer_bound = 0;

  // With dram_stall_run above 0, dram_wr_ready is high at one edge and then low for a run of edges,
  // runs of 2 to 7 edges in turn, starting at dram_stall_run; the read port's ready stays high.
  int dram_stall_run = 0;
  int dram_stall_left = 0;

  // untaken offers, 0 the write port and 1 the read port
  string offer_port[2] = '{"write", "read"};
  bit offer_waiting[2] = '{default: 0};
  bit offer_untaken[2] = '{default: 0};
  longint offer_since[2] = '{default: 0};
  logic [23:0] offer_addr[2];
  logic [143:0] offer_data[2];

  // an offer that no edge has taken must be on the port unchanged at the next edge
  function automatic void watch_offer(int port, logic valid, logic ready, logic [23:0] addr, logic [143:0] data);
    if (offer_waiting[port]) begin
      if (!valid) begin
        if (dram_offer_strict)
          fail($sformatf("dram %s offer of beat %06x withdrawn at core edge %0d, untaken since edge %0d",
                         offer_port[port], offer_addr[port], core_cycle, offer_since[port]));
      end else if (addr !== offer_addr[port] || data !== offer_data[port]) begin
        fail($sformatf("dram %s offer of beat %06x changed to beat %06x at core edge %0d, untaken since edge %0d",
                       offer_port[port], offer_addr[port], addr, core_cycle, offer_since[port]));
      end
    end
    if (offer_untaken[port] && dram_offer_bound > 0 && core_cycle - offer_since[port] >= dram_offer_bound)
      fail($sformatf("dram %s port takes no beat within %0d core cycles of the offer of beat %06x at edge %0d",
                     offer_port[port], dram_offer_bound, offer_addr[port], offer_since[port]));
    if (valid && !ready) begin
      if (!offer_untaken[port])
        offer_since[port] = core_cycle;
      offer_waiting[port] = 1;
      offer_untaken[port] = 1;
      offer_addr[port] = addr;
      offer_data[port] = data;
    end else begin
      offer_waiting[port] = 0;
      offer_untaken[port] = offer_untaken[port] && !valid;
    end
  endfunction

  // dram bits flipped in the next returned beat, second is -1 for a single flip
  typedef struct {
    int first;
    int second;
  } injection_t;

  injection_t inject_queue[$];

  function automatic injection_t flip_one(int position);
    injection_t e;
    e.first = position;
    e.second = -1;
    return e;
  endfunction

  function automatic injection_t flip_two(int first, int second);
    injection_t e;
    e.first = first;
    e.second = second;
    return e;
  endfunction

  function automatic logic [143:0] corrupt(logic [143:0] data, injection_t e, output int corrected, output bit double_error);
    logic [143:0] clean;
    logic [127:0] decoded;
    int decoded_corrected;
    bit decoded_double;
    corrected = 0;
    double_error = 0;
    clean = data;
    data[e.first] ^= 1'b1;
    if (e.second < 0)
      corrected = 1;
    else begin
      data[e.second] ^= 1'b1;
      if (e.first % 2 == e.second % 2)
        double_error = 1;
      else
        corrected = 2;
    end
    beat_decode(data, decoded, decoded_corrected, decoded_double);
    if (decoded_corrected != corrected || decoded_double != double_error || (!double_error && decoded !== beat_data(clean)))
      fail($sformatf("bits %0d and %0d flipped decode as %0d corrected, double %b", e.first, e.second,
                     decoded_corrected, decoded_double));
    return data;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_at[core_cycle % 256] = $realtime;
    if (started) begin
      if ((dram_init_req || dram_init_done) && (dram_wr_valid || dram_rd_req_valid))
        fail($sformatf("dram access offered during the reinitialization handshake (init_req %b, init_done %b)",
                       dram_init_req, dram_init_done));
      if (!rst_core_n && (dram_wr_valid || dram_rd_req_valid))
        fail("dram access offered while rst_core_n is low");

      // a fault, a reinitialization or a core reset may withdraw an offer
      if (!rst_core_n || dram_fault || dram_init_req || dram_init_done) begin
        offer_waiting = '{default: 0};
        offer_untaken = '{default: 0};
      end else begin
        watch_offer(0, dram_wr_valid, dram_wr_ready, dram_wr_addr, dram_wr_data);
        watch_offer(1, dram_rd_req_valid, dram_rd_req_ready, dram_rd_req_addr, '0);
      end

      if (dram_wr_valid && dram_wr_ready) begin
        model.cycle = core_cycle;
        model.dram_write(dram_wr_addr, dram_wr_data);
        store.write(dram_wr_addr, dram_wr_data);
        write_cycle_at[write_beats] = core_cycle;
        write_beats++;
        last_activity = core_cycle;
      end

      if (dram_rd_req_valid && dram_rd_req_ready) begin
        read_t r;
        model.dram_read(dram_rd_req_addr);
        r.due = core_cycle + dram_latency;

        // latency 15 or 16 at random, but a beat never returns in the cycle after the one before it,
        // because its words could then wait at the nand ports behind those of the beat before
        if (dram_latency_mixed) begin
          r.due = core_cycle + 16 - $urandom_range(0, 1);
          if (read_queue.size() > 0 && r.due < read_queue[$].due + 2)
            r.due = read_queue[$].due + 2;
        end
        r.addr = dram_rd_req_addr;
        r.data = store.holds(dram_rd_req_addr) ? store.mem[dram_rd_req_addr] : {$urandom, $urandom, $urandom, $urandom, $urandom};
        r.epoch = dram_epoch;
        read_queue.push_back(r);
        read_cycle_at[read_beats] = core_cycle;
        read_beats++;
        last_activity = core_cycle;
      end

      // reinitialization
      if (dram_init_req && !dram_init_seen) begin
        dram_init_seen = 1;
        dram_init_wait = dram_init_fast ? 0 : $urandom_range(4, 30);
        dram_init_fast = 0;
        dram_init_count++;
        dram_fault <= 1'b0;
        store.clear();
        model.dram_reinitialized();
      end
      if (dram_init_seen && !dram_init_done) begin
        if (dram_init_wait > 0)
          dram_init_wait--;
        else if (!dram_init_hold) begin
          dram_init_done <= 1'b1;
          dram_fault_window = 0;
          // nothing returns after init_done for requests taken before init_req
          foreach (read_queue[i])
            read_queue[i].epoch = -1;
        end
      end
      if (dram_init_done && !dram_init_req) begin
        dram_init_done <= 1'b0;
        dram_init_seen = 0;
      end

      // returns, sampled by the block at the next edge
      dram_rd_valid <= 1'b0;
      if (read_queue.size() > 0 && read_queue[0].due <= core_cycle + 1) begin
        read_t r;
        r = read_queue.pop_front();
        if (r.epoch >= 0) begin
          logic [143:0] data;
          int corrected;
          bit double_error;
          data = r.data;
          if (dram_fault_window || dram_init_req)
            orphan_early++;
          if (dram_init_req && release_cycle < 0)
            orphan_late++;
          if (r.epoch != dram_epoch) begin
            if (release_cycle >= 0 && core_cycle + 1 > release_cycle)
              orphan_early++;
            // the core's reset synchronizer has a third stage, so the block leaves reset one cycle later
            if (release_cycle >= 0 && core_cycle + 1 > release_cycle + 7)
              orphan_late++;
          end else if (inject_queue.size() > 0) begin
            data = corrupt(data, inject_queue.pop_front(), corrected, double_error);
            injected++;
            if (double_error) begin
              poisoned_address = r.addr;
              drain_begin(0);
            end
            model.ecc_event(corrected, double_error);
          end
          dram_rd_valid <= 1'b1;
          dram_rd_data <= data;
        end
      end

      if (dram_ready_parity >= 0) begin
        dram_wr_ready <= !dram_hold_writes && (core_cycle + 1) % 2 == dram_ready_parity;
        dram_rd_req_ready <= (core_cycle + 1) % 2 == dram_ready_parity;
      end else begin
        dram_wr_ready <= !dram_hold_writes && ($urandom_range(1, 100) <= dram_wr_pct);
        dram_rd_req_ready <= $urandom_range(1, 100) <= dram_rd_pct;
      end

      // runs of write stalls take the place of the readies above
      if (dram_stall_run > 0) begin
        if (dram_stall_left > 0) begin
          dram_wr_ready <= 1'b0;
          dram_stall_left--;
        end else begin
          dram_wr_ready <= !dram_hold_writes;
          dram_stall_left = dram_stall_run;
          dram_stall_run = (dram_stall_run - 1) % 6 + 2;
        end
        dram_rd_req_ready <= 1'b1;
      end
    end
  end

  // flash controllers

  int flash_ready_mode[4] = '{default: 0};
  int flash_ready_pct = 100;
  int flash_done_min = 1;
  int flash_done_max = 6;
  bit flash_hold_done = 0;
  bit reports_off = 0;
  bit done_held[4] = '{default: 1'b0};
  longint done_limit[4] = '{default: -1};
  bit ignore_done[4] = '{default: 1'b0};
  bit flash_done_pairs[4] = '{default: 1'b0};
  bit flash_init_seen[4] = '{default: 1'b0};
  int flash_init_wait[4] = '{default: 0};
  int flash_init_count[4] = '{default: 0};
  int init_count_at_fault[4] = '{default: 0};
  longint pending_done[4][$];
  bit draining[4] = '{default: 1'b0};
  bit drain_data[4] = '{default: 1'b0};
  longint drain_beat[4] = '{default: 0};
  longint nand_words[4] = '{default: 0};
  longint nand_word_cycle[4][longint];
  longint nand_beat_cycle[longint];
  longint nand_beats_out = 0;
  int kill_edges = -1;
  bit kill_reinit[4] = '{default: 1'b0};
  int pages_done = 0;
  int beat_sends[longint];

  // a fault stops the pages in flight, which are then checked against the old position
  function automatic void drain_begin(bit check_data);
    fault_reports();
    // beats in flight at a dram fault may be counted as dropped
    if (!check_data)
      dram_fault_window = 1;
    for (int k = 0; k < 4; k++) begin
      draining[k] = 1;
      drain_data[k] = check_data;
      drain_beat[k] = model.nand_beat[k];
    end
  endfunction

  function automatic void drain_word(int k, logic [31:0] data);
    bit ok;
    logic [31:0] expected;
    if (poisoned_address >= 0 && model.beat_address(drain_beat[k]) == poisoned_address && !drain_data[k])
      fail($sformatf("nand%0d carries a word of the beat at %06x, which had a double error", k, poisoned_address));
    if (model.replay_poisoned(drain_beat[k]))
      fail($sformatf("nand%0d carries beat %0d of the extent of journal record %0d, which has a double error", k,
                     drain_beat[k], model.journal_fault_record));
    if (drain_data[k]) begin
      expected = model.expected_lane(k, drain_beat[k], ok);
      if (!ok || data !== expected)
        fail($sformatf("nand%0d word %08x after the fault, expected %08x for beat %0d", k, data, expected, drain_beat[k]));
    end
    drain_beat[k]++;
  endfunction

  always @(posedge clk_nand) begin
    nand_cycle++;
    if (started) begin
      for (int k = 0; k < 4; k++) begin
        if ((nand_init_req[k] || nand_init_done[k]) && nand_wr_valid[k])
          fail($sformatf("nand%0d word offered during the reinitialization handshake (init_req %b, init_done %b)",
                         k, nand_init_req[k], nand_init_done[k]));
        if (!rst_core_n && nand_wr_valid[k])
          fail($sformatf("nand%0d word offered while rst_core_n is low", k));
        if (nand_wr_valid[k] && nand_wr_ready[k]) begin
          last_activity = core_cycle;
          nand_word_cycle[k][nand_words[k]] = nand_cycle;
          nand_words[k]++;
          if (k == 0)
            beat_sends[draining[0] ? drain_beat[0] : model.nand_beat[0]]++;
          if (draining[k])
            drain_word(k, nand_wr_data[k]);
          else begin
            model.nand_word(k, nand_wr_data[k], nand_wr_last[k]);
            if (nand_wr_last[k])
              pending_done[k].push_back(nand_cycle + $urandom_range(flash_done_min, flash_done_max));
          end
        end

        // reinitialization discards the partial page and every page not yet reported
        if (nand_init_req[k] && !flash_init_seen[k]) begin
          flash_init_seen[k] = 1;
          flash_init_wait[k] = $urandom_range(3, 20);
          flash_init_count[k]++;
          nand_fault[k] <= 1'b0;
          ignore_done[k] = 0;
          pending_done[k].delete();
          draining[k] = 0;
          model.page_words[k] = 0;
        end
        if (flash_init_seen[k] && !nand_init_done[k]) begin
          if (flash_init_wait[k] > 0)
            flash_init_wait[k]--;
          else
            nand_init_done[k] <= 1'b1;
        end
        if (nand_init_done[k] && !nand_init_req[k]) begin
          nand_init_done[k] <= 1'b0;
          flash_init_seen[k] = 0;
          if (kill_edges >= 0)
            kill_reinit[k] = 1;
        end

        if (!flash_hold_done && !reports_off && !done_held[k] &&
            (done_limit[k] < 0 || model.done_number[k] < done_limit[k]) &&
            pending_done[k].size() > 0 && pending_done[k][0] <= nand_cycle &&
            (!flash_done_pairs[k] || pending_done[k].size() > 1 || nand_done[k] || pending_done[k][0] + 40 <= nand_cycle)) begin
          void'(pending_done[k].pop_front());
          nand_done[k] <= 1'b1;
          if (!ignore_done[k])
            model.nand_done(k);
          pages_done++;
          last_activity = core_cycle;
        end else begin
          nand_done[k] <= 1'b0;
        end

        case (flash_ready_mode[k])
          0: nand_wr_ready[k] <= 1'b1;
          1: nand_wr_ready[k] <= $urandom_range(1, 100) <= flash_ready_pct;
          default: nand_wr_ready[k] <= (nand_cycle % 5) < 3;
        endcase
      end

      // a beat has left when its last lane is accepted
      while (nand_words[0] > nand_beats_out && nand_words[1] > nand_beats_out &&
             nand_words[2] > nand_beats_out && nand_words[3] > nand_beats_out) begin
        nand_beats_out++;
        nand_beat_cycle[nand_beats_out] = core_cycle;
      end

      // once a fault is seen at the pins, every channel stops from the fourth edge after it
      if (kill_edges < 0 && (nand_fault[0] || nand_fault[1] || nand_fault[2] || nand_fault[3])) begin
        kill_edges = 0;
        kill_reinit = '{default: 1'b0};
      end else if (kill_edges >= 0) begin
        kill_edges++;
        if (kill_reinit[0] && kill_reinit[1] && kill_reinit[2] && kill_reinit[3])
          kill_edges = -1;
      end
      if (kill_edges >= 5)
        for (int k = 0; k < 4; k++)
          if (nand_wr_valid[k])
            fail($sformatf("nand%0d_wr_valid high %0d clk_nand edges after a flash fault", k, kill_edges));
    end
  end

  // A replay that meets a journal double error recovers as after a dram fault, first seen at dram_init_req.
  // The model is rewound half a cycle after the drain starts, because Verilator read the model's nand
  // positions after the rewind when both were done in one step.
  longint replayed_beats[4];

  always @(posedge clk_core)
    if (started && model.journal_fault_pending && dram_init_req) begin
      for (int k = 0; k < 4; k++)
        replayed_beats[k] = model.nand_beat[k] - model.ckpt_beat;
      drain_begin(0);
      @(negedge clk_core);
      model.journal_recovery();
    end

  // latency from a returned dram beat to its words at the nand ports

  localparam int NAND_LATENCY_MAX = 9;

  typedef struct {
    longint edge_number;
    bit aligned;
    bit counted;
    logic [31:0] word;
  } returned_lane_t;

  bit latency_watch = 0;
  returned_lane_t returned_lanes[4][$];
  longint nand_edges = 0;
  bit nand_settled[4] = '{default: 1'b1};
  bit nand_offer_new[4] = '{default: 1'b1};
  int latency_min[2] = '{default: 1000};
  int latency_max[2] = '{default: 0};
  int latency_beats[2] = '{default: 0};

  // edges are counted from the beat's clk_core edge, that edge included when clk_nand rises with it;
  // a lane counts only while ready has stayed high since the channel last held no word
  always @(posedge clk_core) begin
    if (clk_nand && latency_watch) begin
      nand_edges++;
      for (int k = 0; k < 4; k++) begin
        if (nand_wr_valid[k] && nand_offer_new[k]) begin
          returned_lane_t lane;
          int edges;
          if (returned_lanes[k].size() == 0)
            fail($sformatf("nand%0d offers word %08x with no dram beat returned for it", k, nand_wr_data[k]));
          lane = returned_lanes[k].pop_front();
          edges = nand_edges - lane.edge_number + lane.aligned;
          if (nand_wr_data[k] !== lane.word)
            fail($sformatf("nand%0d offers word %08x, expected %08x from the next returned beat", k,
                           nand_wr_data[k], lane.word));
          if (lane.counted && nand_wr_ready[k]) begin
            latency_beats[lane.aligned]++;
            latency_min[lane.aligned] = edges < latency_min[lane.aligned] ? edges : latency_min[lane.aligned];
            latency_max[lane.aligned] = edges > latency_max[lane.aligned] ? edges : latency_max[lane.aligned];
            if (edges > NAND_LATENCY_MAX)
              fail($sformatf("nand%0d offers the word of a dram beat %0d clk_nand edges from its return, limit %0d",
                             k, edges, NAND_LATENCY_MAX));
          end
        end
        if (!nand_wr_ready[k]) begin
          nand_settled[k] = 0;
          foreach (returned_lanes[k][i])
            returned_lanes[k][i].counted = 0;
        end
        if (!nand_wr_valid[k] && returned_lanes[k].size() == 0)
          nand_settled[k] = 1;
        nand_offer_new[k] = !nand_wr_valid[k] || nand_wr_ready[k];
      end
    end

    if (latency_watch && dram_rd_valid) begin
      logic [127:0] data;
      data = beat_data(dram_rd_data);
      for (int k = 0; k < 4; k++) begin
        returned_lane_t lane;
        lane.edge_number = nand_edges;
        lane.aligned = clk_nand;
        lane.counted = nand_settled[k];
        lane.word = data[32 * k +: 32];
        returned_lanes[k].push_back(lane);
      end
    end
  end

  // register host

  int reg_timeout = 4000;

  // with now set the request is raised at once, in the middle of the current cycle
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            input bit now = 0);
    int waited;
    if (now) begin
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
    end else begin
      @(posedge clk_reg);
      #(1.0);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
    end
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > reg_timeout)
        fail($sformatf("no reg_ack for the access to %03x", addr));
    end while (!reg_ack);
    rdata = reg_rdata;
    #(1.0);
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > reg_timeout)
        fail($sformatf("reg_ack stays high after the access to %03x", addr));
    end while (reg_ack);
  endtask

  task automatic reg_write_word(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    reg_access(0, addr, 0, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08x, expected %08x (mask %08x)", name, data, expected, mask));
  endtask

  always @(posedge clk_reg)
    if (started && !rst_reg_n && reg_ack)
      fail("reg_ack high while rst_reg_n is low");

  // outputs of the register port change only at rising clk_reg edges, apart from the asynchronous
  // assertion of rst_reg_n or rst_core_n
  realtime reg_edge_time = 0.0;

  always @(posedge clk_reg)
    reg_edge_time = $realtime;

  always @(reg_ack or reg_rdata or reg_irq)
    if (started && rst_reg_n && rst_core_n && $realtime - reg_edge_time > 0.5)
      fail($sformatf("register port output changed %0.1f ns after the rising clk_reg edge (reg_ack %b, reg_irq %b)",
                     $realtime - reg_edge_time, reg_ack, reg_irq));

  // test procedures

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic nand_cycles(int count);
    repeat (count) @(posedge clk_nand);
  endtask

  task automatic configure(int interval, int target, int idle, int pad);
    reg_write_word(CKPT_INTERVAL, interval);
    reg_write_word(EXTENT_TARGET, target);
    reg_write_word(EXTENT_IDLE, idle);
    reg_write_word(PAD_TIMEOUT, pad);
    model.ckpt_interval = interval & 32'h3FF;
    model.extent_target = target & 32'h1FF;
    model.extent_idle = idle & 32'hFFFF;
  endtask

  task automatic send(int segments, int len_min, int len_max);
    link_len_min = len_min;
    link_len_max = len_max;
    link_segments_left = segments;
    link_enable = 1;
  endtask

  task automatic wait_link_idle();
    while (link_segments_left != 0 || link_queue.size() > 0 || link_error != 0 || link_wait_retx)
      @(posedge clk_in);
  endtask

  task automatic wait_quiet(int cycles);
    wait_link_idle();
    while (core_cycle - last_activity < cycles || read_queue.size() > 0 ||
           pending_done[0].size() > 0 || pending_done[1].size() > 0 ||
           pending_done[2].size() > 0 || pending_done[3].size() > 0 || in_retx_valid)
      @(posedge clk_core);
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_in_n = 1'b0;
    rst_reg_n = 1'b0;
    core_cycles(5);
    started = 1;
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_reg_n = 1'b1;
    release_cycle = -1;
    wait_handshakes();
  endtask

  task automatic wait_handshakes();
    core_cycles(2);
    while (dram_init_req || dram_init_done || nand_init_req[0] || nand_init_done[0] || nand_init_req[1] ||
           nand_init_done[1] || nand_init_req[2] || nand_init_done[2] || nand_init_req[3] || nand_init_done[3])
      @(posedge clk_core);
  endtask

  // hold page reports long enough that no commit is in flight when a fault is raised
  task automatic quiet_commits();
    flash_hold_done = 1;
    nand_cycles(40);
    for (int k = 0; k < 4; k++)
      init_count_at_fault[k] = flash_init_count[k];
  endtask

  // from a fault until each controller sees its reinitialization request, its page reports still reach
  // the pins, and the block must ignore them
  function automatic void fault_reports();
    ignore_done = '{default: 1'b1};
    flash_hold_done = 0;
  endfunction

  task automatic release_commits();
    while (flash_init_count[0] == init_count_at_fault[0] || flash_init_count[1] == init_count_at_fault[1] ||
           flash_init_count[2] == init_count_at_fault[2] || flash_init_count[3] == init_count_at_fault[3])
      @(posedge clk_nand);
  endtask

  task automatic read_journal(int index, output logic [31:0] first, output logic [31:0] last,
                              output logic [31:0] start, output logic [31:0] finish);
    reg_write_word(JOURNAL_INDEX, index);
    reg_read(JOURNAL_FIRST, first);
    reg_read(JOURNAL_LAST, last);
    reg_read(JOURNAL_START, start);
    reg_read(JOURNAL_END, finish);
  endtask

  // the fields must be those that the decoder gives for the word as stored, injected flips included;
  // each of the four reads reads both words
  task automatic check_journal(int index);
    logic [31:0] first, last, start, finish;
    logic [31:0] expected[4];
    logic [56:0] word[2];
    int status[2];
    read_journal(index, first, last, start, finish);
    for (int bank = 0; bank < 2; bank++) begin
      status[bank] = model.journal_word(index, bank, word[bank]);
      model.journal_count(status[bank], 4);
    end
    if (!model.journal[index].checkpoint_known)
      word[0][56] = start[31];
    if (model.journal[index].staged)
      word[1][56] = finish[31];
    expected = '{word[0][31:0], word[1][31:0], {word[0][56], 7'h0, word[0][55:32]}, {word[1][56], 7'h0, word[1][55:32]}};
    if (first !== expected[0] || last !== expected[1] || start !== expected[2] || finish !== expected[3])
      fail($sformatf("journal record %0d reads %08x %08x %08x %08x, expected %08x %08x %08x %08x", index, first, last,
                     start, finish, expected[0], expected[1], expected[2], expected[3]));
  endtask

  task automatic expect_journal_ecc(string when);
    logic [31:0] data;
    reg_read(JOURNAL_ECC, data);
    if (data !== model.journal_ecc())
      fail($sformatf("JOURNAL_ECC reads %08x %s, expected %08x", data, when, model.journal_ecc()));
  endtask

  int irq_enable = 0;
  int irq_loose = 0;

  // DROPPED may or may not be set while the count of stale beats is only bounded
  function automatic logic [31:0] irq_care();
    return ~(irq_loose | (orphan_early > orphan_late ? 32'h20 : 32'h0));
  endfunction

  // compares every register that follows from the traffic, once all of it is committed
  task automatic check_state(int journal_records = 2);
    logic [31:0] data;
    int unsigned ring;
    int index;
    model.resolve_all();
    if (!model.all_committed())
      fail($sformatf("stream not committed: written to beat %0d, committed to %0d, %0d of %0d segments placed",
                     model.write_end_beat(), model.committed_end, model.placed, model.stream.size()));
    ring = model.ring_beats();
    if (model.expected_known)
      reg_expect(EXPECTED_SEQ, model.expected_seq, "EXPECTED_SEQ");
    reg_expect(STATUS, {28'h0, model.expected_known, 3'b000}, "STATUS", model.fault_seen ? 32'h1F : 32'hF1F);
    if (model.oldest_known)
      reg_expect(OLDEST_SEQ, model.oldest_seq, "OLDEST_SEQ");
    if (!model.loose_checkpoints) begin
      if (model.first_seen || model.ckpt_record >= 0)
        reg_expect(CKPT_SEQ, model.ckpt_seq, "CKPT_SEQ");
      reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), "CKPT_BEAT");
      reg_expect(COUNTS, model.counts(), "COUNTS");
    end else begin
      reg_expect(COUNTS, model.counts(), "COUNTS", 32'h1FF);
    end
    reg_expect(WRITE_BEAT, model.beat_address(model.write_end_beat()), "WRITE_BEAT");
    reg_expect(READ_BEAT, model.beat_address(model.write_end_beat()), "READ_BEAT");
    reg_expect(COMMITS, model.commits, "COMMITS");
    reg_expect(JOURNAL_MAP_A, model.map_register(0), "JOURNAL_MAP_A");
    reg_expect(JOURNAL_MAP_B, model.map_register(1), "JOURNAL_MAP_B");
    reg_expect(MAP_STATE, model.map_state(), "MAP_STATE", model.map_state_mask());
    reg_expect(ECC_CORRECTED, model.ecc_corrected, "ECC_CORRECTED");
    reg_expect(ECC_DOUBLE, model.ecc_double, "ECC_DOUBLE");
    reg_expect(SEQ_ERRORS, model.seq_errors, "SEQ_ERRORS");
    reg_read(DROPPED_BEATS, data);
    if (data < orphan_late || data > orphan_early)
      fail($sformatf("DROPPED_BEATS reads %0d, expected %0d to %0d", data, orphan_late, orphan_early));
    if (orphan_late > 0)
      model.irq_status |= 32'h20;
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS", irq_care());
    if (irq_loose == 0 && orphan_early == orphan_late && reg_irq !== ((model.irq_status & irq_enable) != 0))
      fail($sformatf("reg_irq is %b with IRQ_STATUS %02x and IRQ_ENABLE %02x", reg_irq, model.irq_status, irq_enable));
    index = model.journal_next;
    for (int i = 1; i <= journal_records; i++) begin
      index = model.index_before(index);
      if (model.commits >= i)
        check_journal(index);
    end
    expect_journal_ecc("after the journal reads");
    if (model.ring_log2 == 24 && !model.loose_checkpoints)
      probe_ring_log2(model.write_end_beat() == model.ckpt_beat);
  endtask

  // the probe writes 31, which counts as 24, so the ring keeps its size whether or not it is empty
  task automatic probe_ring_log2(bit empty);
    if ($test$plusargs("dump"))
      $display("[%0t] RING_LOG2 probe, ring empty %b, CKPT_BEAT %06x", $time, empty, model.beat_address(model.ckpt_beat));
    reg_write_word(RING_LOG2, 31);
    reg_expect(RING_LOG2, empty ? 31 : 24, empty ? "RING_LOG2 written with the ring empty" :
               "RING_LOG2 written while the ring holds data");
    reg_write_word(RING_LOG2, 24);
    reg_expect(RING_LOG2, 24, "RING_LOG2 written back");
  endtask

  // figures

  task automatic print_figures_workload();
    longint cycles;
    cycles = last_accept_cycle - first_accept_cycle;
    $display("FIGURE ingress_cycles_per_kword %0d", (cycles * 1000 + (words_accepted - 1) / 2) / (words_accepted - 1));
  endtask

  // tests

  task automatic test_workload();
    configure(4, 256, 64, 32);
    send(2200, 4, 4);
    wait_quiet(200);
    print_figures_workload();
    check_state(4);
  endtask

  task automatic test_read_capacity();
    longint start, finish, nand_cycles_per_kbeat;
    longint first_read;
    longint first_word[4];
    longint full_rate = 2400;
    longint worst_read;
    longint worst_read_at;
    longint worst_words;
    longint worst_words_at;
    int worst_channel;
    dram_latency = 16;
    latency_watch = 1;
    configure(4, 256, 200, 32);
    reg_write_word(CTRL, 1);

    // A long segment takes longer to arrive than EXTENT_IDLE, so each is an extent of its own. After the
    // ninth, pauses set a two-beat extent apart, past the beats that the figures below measure.
    send(9, 254, 254);
    for (int i = 0; i < 2; i++) begin
      wait_link_idle();
      while (core_cycle - last_activity < 300)
        @(posedge clk_core);
      if (i == 0)
        send(1, 4, 4);
    end
    send(24, 254, 254);
    wait_link_idle();
    while (write_beats < model.write_end_beat() || core_cycle - last_activity < 100)
      @(posedge clk_core);
    if (read_beats != 0)
      fail("dram read requested while READ_HOLD is set");
    $display("[%0t] %0d beats in dram, releasing reads", $time, write_beats);
    first_read = read_beats;
    for (int k = 0; k < 4; k++)
      first_word[k] = nand_words[k];
    reg_write_word(CTRL, 0);
    send(3, 254, 254);
    while (read_beats < first_read + 1001)
      @(posedge clk_core);
    start = read_cycle_at[first_read];
    finish = read_cycle_at[first_read + 1000];
    $display("FIGURE read_cycles_per_kbeat %0d", finish - start);
    while (nand_beats_out < 1200)
      @(posedge clk_core);
    nand_cycles_per_kbeat = nand_beat_cycle[1100] - nand_beat_cycle[100];
    $display("FIGURE nand_cycles_per_kbeat %0d", nand_cycles_per_kbeat);
    if (finish - start > 2000)
      fail($sformatf("1000 beats read in %0d core cycles, above 2000", finish - start));
    if (nand_cycles_per_kbeat > 2000)
      fail($sformatf("1000 beats sent to flash in %0d core cycles, above 2000", nand_cycles_per_kbeat));

    // the slowest 1000 beats of those read at full rate, across the short extent
    while (read_beats < first_read + full_rate || nand_words[0] < first_word[0] + full_rate ||
           nand_words[1] < first_word[1] + full_rate || nand_words[2] < first_word[2] + full_rate ||
           nand_words[3] < first_word[3] + full_rate)
      @(posedge clk_core);
    worst_read = 0;
    worst_read_at = first_read;
    for (longint i = first_read; i + 1000 < first_read + full_rate; i++)
      if (read_cycle_at[i + 1000] - read_cycle_at[i] > worst_read) begin
        worst_read = read_cycle_at[i + 1000] - read_cycle_at[i];
        worst_read_at = i;
      end
    worst_words = 0;
    worst_words_at = 0;
    worst_channel = 0;
    for (int k = 0; k < 4; k++)
      for (longint i = first_word[k]; i + 1000 < first_word[k] + full_rate; i++)
        if (nand_word_cycle[k][i + 1000] - nand_word_cycle[k][i] > worst_words) begin
          worst_words = nand_word_cycle[k][i + 1000] - nand_word_cycle[k][i];
          worst_words_at = i;
          worst_channel = k;
        end
    $display("[%0t] over the first %0d beats: slowest 1000 read requests %0d core cycles from request %0d, slowest 1000 words %0d clk_nand cycles from word %0d of nand%0d",
             $time, full_rate, worst_read, worst_read_at - first_read, worst_words, worst_words_at - first_word[worst_channel],
             worst_channel);
    if (worst_read > 2000)
      fail($sformatf("1000 read requests from request %0d after the release take %0d core cycles, above 2000",
                     worst_read_at - first_read, worst_read));
    if (worst_words > 1000)
      fail($sformatf("1000 words on nand%0d from word %0d after the release take %0d clk_nand cycles, above 1000",
                     worst_channel, worst_words_at - first_word[worst_channel], worst_words));

    // at full rate every beat returns at the same phase of clk_nand, and an odd latency after a refused
    // request moves the following ones to the other phase
    dram_rd_pct = 50;
    dram_latency_mixed = 1;
    wait_quiet(200);
    latency_watch = 0;
    dram_latency_mixed = 0;
    $display("[%0t] nand latency over %0d lanes aligned with clk_nand, %0d to %0d edges, and %0d between its edges, %0d to %0d",
             $time, latency_beats[1], latency_min[1], latency_max[1], latency_beats[0], latency_min[0], latency_max[0]);
    $display("FIGURE nand_latency_max_edges %0d", latency_max[0] > latency_max[1] ? latency_max[0] : latency_max[1]);
    if (latency_beats[0] < 1000 || latency_beats[1] < 1000)
      fail($sformatf("nand latency seen on %0d and %0d lanes at the two phases, below 1000 each", latency_beats[1],
                     latency_beats[0]));
    check_state(2);
  endtask

  task automatic test_write_capacity();
    longint cycles;
    send(12, 254, 254);
    while (write_beats < 1200)
      @(posedge clk_core);
    cycles = write_cycle_at[1100] - write_cycle_at[100];
    $display("FIGURE write_cycles_per_kbeat %0d", cycles);
    wait_quiet(200);
    check_state(2);
  endtask

  // arms ECC_INJECT, commits a one-segment extent and reads its record back; second is -1 for a single flip
  task automatic journal_inject(int bank, int first, int second, output int index, input int len_min = 4,
                                input int len_max = 12);
    logic [31:0] word;
    string flips;
    word = 32'h1 | (first << 8) | (bank << 28);
    if (second >= 0)
      word |= (second << 16) | (32'h1 << 24);
    flips = second >= 0 ? $sformatf("bits %0d and %0d", first, second) : $sformatf("bit %0d", first);
    reg_write_word(ECC_INJECT, word);
    model.arm_injection(bank, first, second);
    reg_expect(ECC_INJECT, word, "ECC_INJECT while armed");
    send(1, len_min, len_max);
    wait_commits(model.commits + 1);
    index = model.injected_record;
    reg_expect(ECC_INJECT, word & ~32'h1, $sformatf("ECC_INJECT once the record with %s of bank %0d inverted is written",
                                                  flips, bank));
    check_journal(index);
    expect_journal_ecc($sformatf("after record %0d, written with %s of bank %0d inverted, was read", index, flips, bank));
  endtask

  task automatic test_ecc();
    int index;
    int replayed[2];

    // the journal then holds sequence numbers with every bit set, and one wrap to zero
    link_next_seq = 32'hFFFF_FE40;
    configure(2, 16, 64, 32);
    irq_enable = 32'h10;
    reg_write_word(IRQ_ENABLE, irq_enable);

    // every dram bit flipped alone, then every pair of neighbours, one beat each
    for (int position = 0; position < 144; position++)
      inject_queue.push_back(flip_one(position));
    for (int position = 0; position < 143; position++)
      inject_queue.push_back(flip_two(position, position + 1));
    send(150, 4, 40);
    wait_quiet(200);
    if (inject_queue.size() != 0)
      fail($sformatf("%0d errors left uninjected, too few reads", inject_queue.size()));
    check_state();
    if (!reg_irq)
      fail("reg_irq low with CORRECTED set and enabled");

    // a corrected error clears with a one written to its bit
    reg_write_word(IRQ_STATUS, 32'h10);
    model.irq_status &= ~32'h10;
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after W1C", irq_care());
    if (reg_irq)
      fail("reg_irq stays high after CORRECTED was cleared");
    reg_write_word(ECC_CORRECTED, 32'hFFFF);
    model.ecc_corrected = 0;
    reg_expect(ECC_CORRECTED, 0, "ECC_CORRECTED after a write");

    // double errors in one codeword: two data bits, a data and a check bit, a check and the parity bit,
    // each followed by dram-fault recovery and retransmission
    for (int round = 0; round < 3; round++) begin
      int codeword;
      int first;
      int pair;
      codeword = round % 2;
      first = 2 * $urandom_range(0, 63) + codeword;
      case (round)
        0: pair = 2 * ((first / 2 + 1 + $urandom_range(0, 61)) % 64) + codeword;
        1: pair = 2 * $urandom_range(64, 70) + codeword;
        default: begin
          first = 2 * $urandom_range(64, 70) + codeword;
          pair = 142 + codeword;
        end
      endcase
      send(40, 4, 60);
      core_cycles(300);
      quiet_commits();
      inject_queue.push_back(flip_two(first, pair));
      while (inject_queue.size() != 0)
        @(posedge clk_core);
      release_commits();
      wait_handshakes();
      send(10, 4, 20);
      wait_quiet(300);
      model.irq_status |= 32'h8;
      check_state();
      $display("[%0t] double error at dram bits %0d and %0d served", $time, first, pair);
    end
    reg_write_word(ECC_DOUBLE, 0);
    model.ecc_double = 0;
    reg_expect(ECC_DOUBLE, 0, "ECC_DOUBLE after a write");

    // every codeword bit of each journal bank inverted alone, one record each, every record a checkpoint
    configure(1, 1, 64, 32);
    irq_enable = 32'h40;
    reg_write_word(IRQ_ENABLE, irq_enable);
    $display("[%0t] journal injection from sequence number %08x", $time, link_next_seq);
    for (int bank = 0; bank < 2; bank++)
      for (int position = 0; position < 64; position++) begin
        journal_inject(bank, position, -1, index);
        if (reg_irq)
          fail($sformatf("reg_irq high after a single error at bit %0d of journal bank %0d", position, bank));
      end
    journal_inject(1, 17, 17, index);
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after single journal errors", 32'h40);

    // a flipped start or end beat must be corrected for the replay after a flash fault, and the replay
    // read counts each word once
    configure(1000, 1, 64, 32);
    journal_inject(0, 32 + $urandom_range(0, 9), -1, replayed[0]);
    journal_inject(1, 32 + $urandom_range(0, 9), -1, replayed[1]);
    send(80, 4, 12);
    while (model.committed_after_checkpoint() < 5 || model.extents.size() == model.committed_after_checkpoint())
      @(posedge clk_core);
    flash_fault_on(2);
    wait_quiet(300);
    model.irq_status |= 32'h8;
    expect_journal_ecc("after a replay of records with a corrected word each");
    check_state(2);
    check_journal(replayed[0]);
    check_journal(replayed[1]);
    expect_journal_ecc("after the replayed records were read again");

    // double errors: two data bits, a data and a check bit, a check and the parity bit, in each bank
    configure(1, 1, 64, 32);
    for (int round = 0; round < 6; round++) begin
      int bank;
      int first;
      int second;
      bank = round % 2;
      first = $urandom_range(0, 56);
      case (round / 2)
        0: second = (first + 1 + $urandom_range(0, 55)) % 57;
        1: second = $urandom_range(57, 62);
        default: begin
          first = $urandom_range(57, 62);
          second = 63;
        end
      endcase
      journal_inject(bank, first, second, index);
      reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after a double journal error", 32'h40);
      if (!reg_irq)
        fail("reg_irq low with JOURNAL set and enabled");
      reg_write_word(IRQ_STATUS, 32'h40);
      model.irq_status &= ~32'h40;
      reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after JOURNAL was cleared", 32'h40);
      if (reg_irq)
        fail("reg_irq stays high after JOURNAL was cleared");
    end
    check_state(2);

    $display("[%0t] journal data bits read as 1: bank 0 %015x, bank 1 %015x", $time, model.journal_bits_seen[0],
             model.journal_bits_seen[1]);
    reg_write_word(JOURNAL_ECC, 32'h1);
    model.journal_corrected = 0;
    model.journal_double = 0;
    expect_journal_ecc("after a write");
  endtask

  // the read that meets a word with stuck cells first
  typedef enum {MET_BY_COMMIT, MET_BY_FETCH, MET_BY_REPLAY} stuck_met_t;

  task automatic flash_fault_on(int k);
    quiet_commits();
    while (!nand_wr_valid[k])
      @(posedge clk_nand);
    #(1.0);
    nand_fault[k] = 1'b1;
    drain_begin(1);
    model.flash_fault();
    release_commits();
    wait_handshakes();
  endtask

  // The premise is checked with the page reports held, just before the fault is raised, so that no
  // commit of the replay can come between the check and the fault.
  task automatic replay_fault_on(int k, int replay_ckpt, int replayed, ref int reads_done);
    quiet_commits();
    while (!nand_wr_valid[k])
      @(posedge clk_nand);
    #(1.0);
    if (model.ckpt_record != replay_ckpt || model.committed_after_checkpoint() < replayed)
      fail("the replay took a checkpoint before the second fault");
    $display("[%0t] CASE second flash fault in the replay before its checkpoint: %0d of %0d extents committed again, %0d of 6 journal reads done",
             $time, model.committed_number - model.extent_base, replayed, reads_done);
    nand_fault[k] = 1'b1;
    drain_begin(1);
    model.flash_fault();
    release_commits();
    wait_handshakes();
  endtask

  task automatic test_flash_fault();
    int index;
    int replay_ckpt;
    int replayed;
    int reads_done;
    configure(3, 16, 64, 32);
    flash_ready_mode = '{1, 0, 2, 1};
    flash_ready_pct = 70;
    send(400, 4, 40);
    for (int k = 0; k < 4; k++) begin
      while (model.commits < 4 * (k + 1) + 3 || model.committed_after_checkpoint() == 0 ||
             model.extents.size() == model.committed_after_checkpoint())
        @(posedge clk_core);
      flash_fault_on(k);
      $display("[%0t] flash fault on channel %0d served", $time, k);
    end
    wait_quiet(300);
    model.irq_status |= 32'h8;
    check_state(4);

    // a second flash fault during the replay sends every extent again
    configure(8, 16, 64, 32);
    send(200, 4, 40);
    while (model.committed_after_checkpoint() < 3 || model.extents.size() == model.committed_after_checkpoint())
      @(posedge clk_core);
    flash_fault_on(1);
    replay_ckpt = model.ckpt_record;
    replayed = model.committed_after_checkpoint();
    reads_done = 0;

    // The journal reads run beside the replay and the second fault follows the replay's own commits,
    // because reads at the 40 ns register port let a faster core reach the next checkpoint first.
    fork
      for (int i = 0; i < 6; i++) begin
        logic [31:0] first;
        int index;
        index = (model.ckpt_record + 1 + i % model.committed_after_checkpoint()) % JOURNAL_DEPTH;
        reg_write_word(JOURNAL_INDEX, index);
        reg_read(JOURNAL_FIRST, first);
        if (first !== model.journal[index].first_seq)
          fail($sformatf("JOURNAL_FIRST of record %0d reads %08x during the replay, expected %08x", index, first,
                         model.journal[index].first_seq));
        reads_done++;
      end
      begin
        while (model.committed_number - model.extent_base < 1)
          @(posedge clk_nand);
        replay_fault_on(0, replay_ckpt, replayed, reads_done);
      end
    join
    wait_quiet(300);
    check_state(4);

    // a dram fault and a flash fault together
    send(80, 4, 40);
    while (model.committed_after_checkpoint() == 0 || model.extents.size() == model.committed_after_checkpoint())
      @(posedge clk_core);
    quiet_commits();
    #(1.0);
    nand_fault[2] = 1'b1;
    dram_fault = 1'b1;
    drain_begin(0);
    model.dram_fault();
    model.flash_fault();
    release_commits();
    wait_handshakes();
    wait_quiet(300);
    check_state(4);

    // a flash fault next to a commit decision
    commit_fault_series(0);

    // a replay that meets a journal double error at the first, a middle and the last record: two data
    // bits of bank 0, an end-beat bit and a check bit of bank 1, a check bit and the parity bit of bank 0
    replay_journal_fault(0, 3, 0, 5, 20);
    replay_journal_fault(2, 1, 1, 40, 59);
    replay_journal_fault(4, 2, 0, 60, 63);

    // the replay commits the first two extents, the second as a checkpoint, before it reaches the bad
    // record behind two long extents
    replay_journal_fault(4, 0, 1, 12, 33, 1);

    // a replay meets two stuck cells of bank 0, then of bank 1
    for (int bank = 0; bank < 2; bank++)
      stuck_word_round(MET_BY_REPLAY, bank, index, bank == 0 ? 3 : 1);
  endtask

  // Five one-segment extents follow a checkpoint, the one at position has a double error in its record,
  // and a flash fault on channel then replays them. With replay_commits set, CKPT_INTERVAL is 2 for the
  // replay and channel 3 reports its first two replayed pages only.
  task automatic replay_journal_fault(int position, int channel, int bank, int first, int second,
                                      bit replay_commits = 0);
    logic [31:0] ckpt_seq;
    logic [31:0] ckpt_beat;
    logic [31:0] before_seq;
    int index;
    int dram_inits;
    int waited;
    int taken;
    int len_min[5] = replay_commits ? '{4, 4, 254, 254, 40} : '{40, 40, 40, 40, 40};
    int len_max[5] = replay_commits ? '{12, 12, 254, 254, 60} : '{60, 60, 60, 60, 60};

    configure(1, 1, 64, 32);
    send(1, 4, 12);
    wait_commits(model.commits + 1);
    configure(100, 1, 64, 32);
    for (int i = 0; i < 5; i++)
      if (i == position)
        journal_inject(bank, first, second, index, len_min[i], len_max[i]);
      else begin
        send(1, len_min[i], len_max[i]);
        wait_commits(model.commits + 1);
      end
    if (replay_commits)
      configure(2, 1, 64, 32);

    // counts and interrupts cleared, so that what follows comes from the replay
    reg_write_word(JOURNAL_ECC, 0);
    model.journal_corrected = 0;
    model.journal_double = 0;
    reg_write_word(DROPPED_BEATS, 0);
    orphan_early = 0;
    orphan_late = 0;
    reg_write_word(IRQ_STATUS, 32'h1FF);
    model.irq_status = 0;
    irq_enable = 32'h40;
    reg_write_word(IRQ_ENABLE, irq_enable);
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS before the replay");
    reg_expect(COUNTS, model.counts(), "COUNTS before the replay");
    reg_read(CKPT_SEQ, ckpt_seq);
    reg_read(CKPT_BEAT, ckpt_beat);
    if (ckpt_seq !== model.ckpt_seq || ckpt_beat !== model.beat_address(model.ckpt_beat))
      fail($sformatf("CKPT_SEQ %08x and CKPT_BEAT %06x before the replay, expected %08x and %06x", ckpt_seq, ckpt_beat,
                     model.ckpt_seq, model.beat_address(model.ckpt_beat)));
    dram_inits = dram_init_count;

    // the fault comes while further segments are on their way to flash, their pages unreported
    flash_hold_done = 1;
    link_retx_hold = 1;
    send(3, 100, 200);
    quiet_commits();
    while (!nand_wr_valid[channel])
      @(posedge clk_nand);
    #(1.0);
    nand_fault[channel] = 1'b1;
    drain_begin(1);
    model.flash_fault();
    if (!model.journal_fault_pending || model.journal_fault_record != index)
      fail($sformatf("the model does not stop the replay at journal record %0d", index));
    before_seq = ckpt_seq;

    // Replayed pages that may be reported close to the block's read of the bad record stay unreported,
    // so that the model commits exactly what the block commits. Beats returned from here on may be
    // dropped by the recovery that follows.
    if (replay_commits)
      done_limit[3] = model.extent_base + 2;
    else
      flash_hold_done = 1;
    dram_fault_window = 1;
    dram_init_hold = 1;
    release_commits();
    waited = 0;
    while ((!dram_init_req || model.journal_fault_pending) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("no dram_init_req within 20000 core cycles of a flash fault whose replay reads journal record %0d, %0d after the checkpoint, with bits %0d and %0d of bank %0d inverted",
                     index, position + 1, first, second, bank));
    done_limit[3] = -1;

    // a replayed checkpoint moves CKPT_SEQ and CKPT_BEAT, and the recovery keeps them
    if (replay_commits) begin
      if (model.ckpt_seq == before_seq)
        fail("the replay took no checkpoint before it reached the bad record");
      ckpt_seq = model.ckpt_seq;
      ckpt_beat = model.beat_address(model.ckpt_beat);
    end

    // registers while the dram handshake is held open
    model.irq_status |= 32'h8;
    reg_expect(STATUS, 32'h5, "STATUS during the recovery from a journal double error", 32'h5);
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS during the recovery from a journal double error",
               irq_care() & ~32'h20);
    reg_write_word(IRQ_STATUS, 32'h8);
    model.irq_status &= ~32'h8;
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS with DONE cleared during the recovery", irq_care() & ~32'h20);
    reg_expect(CKPT_SEQ, ckpt_seq, "CKPT_SEQ after the replay met a journal double error");
    reg_expect(CKPT_BEAT, ckpt_beat, "CKPT_BEAT after the replay met a journal double error");
    reg_expect(WRITE_BEAT, ckpt_beat, "WRITE_BEAT after the replay met a journal double error");
    reg_expect(COUNTS, 0, "COUNTS after the replay met a journal double error");
    reg_expect(MAP_STATE, model.map_state(), "MAP_STATE after the replay met a journal double error",
               model.map_state_mask());
    expect_journal_ecc($sformatf("after the replay read record %0d", index));
    if (!reg_irq)
      fail("reg_irq low with JOURNAL set and enabled");
    dram_init_hold = 0;
    wait_handshakes();
    model.irq_status |= 32'h8;
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after the recovery from a journal double error",
               irq_care() & ~32'h20);
    model.journal_fault_served();
    if (dram_init_count != dram_inits + 1)
      fail($sformatf("%0d dram reinitializations after a replay met a journal double error, expected 1",
                     dram_init_count - dram_inits));
    for (int k = 0; k < 4; k++)
      if (flash_init_count[k] != init_count_at_fault[k] + 2)
        fail($sformatf("nand%0d reinitialized %0d times after a flash fault whose replay met a journal double error, expected 2",
                       k, flash_init_count[k] - init_count_at_fault[k]));

    // the request waits for the link, which takes it only now
    waited = 0;
    while (!in_retx_valid && waited < 2000) begin
      @(posedge clk_in);
      waited++;
    end
    if (!in_retx_valid)
      fail("no retransmission request within 2000 clk_in cycles of the recovery from a journal double error");
    if (in_retx_seq !== ckpt_seq + 1)
      fail($sformatf("in_retx_seq %08x after the recovery from a journal double error, expected CKPT_SEQ + 1 = %08x",
                     in_retx_seq, ckpt_seq + 1));

    // the record is left as stored, and a register read of it starts no recovery
    check_journal(index);
    expect_journal_ecc($sformatf("after record %0d was read through the registers", index));
    core_cycles(50);
    if (dram_init_count != dram_inits + 1 || dram_init_req)
      fail($sformatf("a register read of journal record %0d started a recovery", index));
    $display("[%0t] replay stopped at journal record %0d, %0d after the checkpoint, bits %0d and %0d of bank %0d, beats %0d to %0d of the replay barred, channels 0 to 3 at %0d %0d %0d %0d, CKPT_SEQ %08x to %08x",
             $time, index, position + 1, first, second, bank, model.journal_fault_start - model.ckpt_beat,
             model.journal_fault_end - model.ckpt_beat, replayed_beats[0], replayed_beats[1], replayed_beats[2],
             replayed_beats[3], before_seq, ckpt_seq);

    // wait_quiet alone could return before the link has taken the request
    taken = link_retx_taken;
    link_retx_hold = 0;
    while (link_retx_taken == taken)
      @(posedge clk_in);
    wait_quiet(300);
    check_state(4);
    check_journal(index);
    expect_journal_ecc($sformatf("after record %0d was written again", index));
  endtask

  task automatic test_dram_fault();
    int inits;
    int index;
    stuck_met_t stuck_met[5] = '{MET_BY_FETCH, MET_BY_FETCH, MET_BY_COMMIT, MET_BY_COMMIT, MET_BY_FETCH};
    int stuck_bank[5] = '{0, 1, 0, 1, 1};
    configure(2, 32, 64, 32);
    irq_enable = 32'h9;
    reg_write_word(IRQ_ENABLE, irq_enable);
    dram_latency = 16;
    send(200, 4, 60);
    while (model.commits < 5)
      @(posedge clk_core);
    quiet_commits();
    while (read_queue.size() < 8)
      @(posedge clk_core);
    dram_init_fast = 1;
    #(1.0);
    dram_fault = 1'b1;
    drain_begin(0);
    model.dram_fault();
    release_commits();
    wait_handshakes();
    wait_quiet(300);
    model.irq_status |= 32'h8;
    check_state(3);
    reg_write_word(IRQ_STATUS, 32'h1);
    model.irq_status &= ~32'h1;
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after W1C", irq_care());

    // a second fault during the first recovery is served after it
    inits = dram_init_count;
    send(150, 4, 60);
    while (model.commits < 8)
      @(posedge clk_core);
    quiet_commits();
    link_retx_hold = 1;
    #(1.0);
    dram_fault = 1'b1;
    drain_begin(0);
    model.dram_fault();
    while (!dram_init_req)
      @(posedge clk_core);
    core_cycles(2);
    #(1.0);
    dram_fault = 1'b1;
    dram_fault_window = 1;
    model.dram_fault();
    core_cycles(3);
    #(1.0);
    dram_fault = 1'b0;
    wait_handshakes();
    core_cycles(400);
    wait_handshakes();
    release_commits();
    link_retx_hold = 0;
    wait_quiet(300);
    if (dram_init_count != inits + 2)
      fail($sformatf("%0d dram reinitializations for two faults, expected 2", dram_init_count - inits));
    check_state(3);

    // the link resends before it takes the request, which then follows the accepted headers
    send(100, 4, 40);
    while (model.commits < 14)
      @(posedge clk_core);
    quiet_commits();
    link_retx_hold = 1;
    #(1.0);
    dram_fault = 1'b1;
    drain_begin(0);
    model.dram_fault();
    release_commits();
    wait_handshakes();
    link_segments_left = 20;
    link_restart(model.ckpt_seq + 1);
    core_cycles(600);
    link_retx_hold = 0;
    wait_quiet(300);
    check_state(2);

    // a dram fault next to a commit decision
    commit_fault_series(1);

    // stuck journal cells: one is corrected, two in a word are mapped out at their second failure in
    // either bank, met first by a fetch or a commit read, and a fifth failed word finds the map full
    single_stuck_round();
    foreach (stuck_met[i])
      stuck_word_round(stuck_met[i], stuck_bank[i], index);

    // journal double errors in normal reading, with the rewind three to no core cycles after the
    // fetch starts
    held_fetch_round(FETCH_ALONE, 0, 0, 12, 33);
    held_fetch_round(FETCH_RETIRING, 0, 0, 5, 20);
    for (int offset = 3; offset >= 0; offset--)
      held_fetch_round(FETCH_AT_REWIND, offset, 1, 40, 59);
    commit_read_upset(1, 60, 63);
  endtask

  // channel 3 reports the page of a one-segment extent at nand edge D, and the fault is seen at
  // D + offset core cycles; whether the commit was decided is read from COMMITS after the handshakes
  // and only then given to the model, so reads are held through a flash recovery until that
  task automatic fault_at_commit(bit dram, int offset);
    int unsigned commits_before;
    logic [31:0] data;
    logic [31:0] write_beat;
    bit committed;
    string kind;

    kind = dram ? "dram" : "flash";

    // the extent before the probe is a checkpoint, and the probe commit is not
    configure(1, 2, 64, 32);
    send(1, 4, 4);
    wait_commits(model.commits + 1);
    configure(64, 2, 64, 32);
    done_held[3] = 1;
    send(1, 4, 4);
    while (pending_done[3].size() == 0 || model.done_number[0] != model.page_number[3] ||
           model.done_number[1] != model.page_number[3] || model.done_number[2] != model.page_number[3])
      @(posedge clk_nand);
    if (!dram)
      reg_write_word(CTRL, 1);
    commits_before = model.commits;
    for (int k = 0; k < 4; k++)
      init_count_at_fault[k] = flash_init_count[k];
    link_retx_hold = dram;

    @(posedge clk_nand);
    fork
      begin
        core_cycles(6);
        #(1.0);
        nand_done[3] = 1'b1;
        void'(pending_done[3].pop_front());
        pages_done++;
      end
      begin
        // a nand input is sampled at every other core edge
        core_cycles(dram ? 7 + offset : 6 + offset);
        #(1.0);
        if (dram)
          dram_fault = 1'b1;
        else
          nand_fault[0] = 1'b1;
        drain_begin(!dram);
      end
    join
    done_held[3] = 0;
    release_commits();
    wait_handshakes();

    reg_read(COMMITS, data);
    committed = data == commits_before + 1;
    if (data != commits_before && !committed)
      fail($sformatf("COMMITS reads %0d after a fault next to one commit, expected %0d or %0d", data, commits_before,
                     commits_before + 1));
    if (committed && offset < 0)
      fail($sformatf("page done taken %0d core cycles after the %s fault", -offset, kind));
    $display("[%0t] %s fault %0d core cycles from the last page done, commit %s", $time, kind, offset,
             committed ? "taken" : "dropped");
    if (committed)
      model.nand_done(3);
    model.irq_status |= 32'h8;
    if (dram) begin
      reg_read(WRITE_BEAT, write_beat);
      reg_read(CKPT_BEAT, data);
      if (write_beat !== data)
        fail($sformatf("WRITE_BEAT %06x after a dram fault, CKPT_BEAT %06x", write_beat, data));
      reg_expect(COUNTS, 0, "COUNTS after a dram fault");
      model.dram_fault();
      link_retx_hold = 0;
    end else begin
      model.flash_fault();
      reg_write_word(CTRL, 0);
    end
    wait_commits(commits_before + (committed ? 2 : 1));
    check_state(2);
    if (model.commits != commits_before + (committed ? 2 : 1))
      fail($sformatf("%0d commits of the extent, expected %0d", model.commits - commits_before, committed ? 2 : 1));
  endtask

  // the link can be idle before its last words reach the block, so the commit count is awaited first
  task automatic wait_commits(int unsigned count);
    while (model.commits < count)
      @(posedge clk_core);
    wait_quiet(100);
  endtask

  task automatic commit_fault_series(bit dram);
    for (int offset = -4; offset <= 10; offset += dram ? 1 : 2)
      fault_at_commit(dram, offset);
  endtask

  // journal upsets

  int init_rises = 0;
  longint init_rise = -1;
  bit init_level = 0;
  int retx_rises = 0;
  bit retx_level = 0;
  bit recovery_watch = 0;

  // An edge is numbered by core_cycle after it. With recovery_watch set, a recovery that no input of
  // the bench started discards the stream as a dram fault does.
  always @(negedge clk_core) begin
    if (dram_init_req && !init_level) begin
      init_rises++;
      init_rise = core_cycle;
      if (started && recovery_watch) begin
        drain_begin(0);
        model.dram_fault();
      end
    end
    init_level = dram_init_req;
  end

  always @(posedge clk_in) begin
    if (in_retx_valid && !retx_level)
      retx_rises++;
    retx_level = in_retx_valid;
  end

  // inverts two bits of a word in the journal SRAM model, between two rising core edges
  task automatic journal_upset(int index, int bank, int first, int second);
    int unsigned landed;
    landed = rbc_upset_pkg::landed;
    @(negedge clk_core);
    rbc_upset_pkg::strike(bank, index, (64'h1 << first) | (64'h1 << second));
    #(0.1);
    if (rbc_upset_pkg::landed != landed + 1)
      fail($sformatf("no journal SRAM model took the upset of word %0d of bank %0d", index, bank));
  endtask

  task automatic clear_journal_counts();
    reg_write_word(JOURNAL_ECC, 0);
    model.journal_corrected = 0;
    model.journal_double = 0;
    reg_write_word(DROPPED_BEATS, 0);
    orphan_early = 0;
    orphan_late = 0;
    reg_write_word(IRQ_STATUS, 32'h1FF);
    model.irq_status = 0;
    irq_enable = 32'h40;
    reg_write_word(IRQ_ENABLE, irq_enable);
  endtask

  // Read requests are refused while three one-segment extents are written. The block fetches the
  // records of the first two, and the third, at index, waits for its fetch until the reads resume.
  task automatic held_fetch_setup(int segments, bit report_held, output int index, output logic [31:0] start,
                                  output logic [31:0] finish);
    logic [31:0] first;
    logic [31:0] last;
    int unsigned seq;
    longint beats;

    // a checkpoint of four-word segments before them
    configure(1, 2 * segments, 2000, 32);
    done_held[3] = report_held;
    send(segments, 4, 4);
    if (report_held)
      while (pending_done[3].size() == 0 || model.done_number[0] != model.page_number[3] ||
             model.done_number[1] != model.page_number[3] || model.done_number[2] != model.page_number[3])
        @(posedge clk_nand);
    else
      wait_commits(model.commits + 1);

    // the held extents
    dram_rd_pct = 0;
    configure(1, 1, 2000, 32);
    seq = link_next_seq;
    link_len_of[seq] = 4;
    link_len_of[seq + 1] = 8;
    link_len_of[seq + 2] = 6;
    beats = write_beats;
    send(3, 4, 8);
    while (write_beats < beats + 9)
      @(posedge clk_core);
    core_cycles(100);
    index = model.journal_next;
    repeat (report_held + 2)
      index = model.index_after(index);
    read_journal(index, first, last, start, finish);
    if (first !== seq + 2 || last !== seq + 2)
      fail($sformatf("journal record %0d reads %08x %08x %08x %08x before its fetch, expected segment %08x",
                     index, first, last, start, finish, seq + 2));
  endtask

  typedef enum {FETCH_ALONE, FETCH_RETIRING, FETCH_AT_REWIND} held_fetch_t;

  // core cycles from the resumed reads to dram_init_req in a FETCH_ALONE round
  longint held_fetch_rise = -1;

  // The held fetch meets a double error. FETCH_ALONE lets it start the recovery, FETCH_RETIRING does
  // the same while the commit of a 60-segment checkpoint retires, and FETCH_AT_REWIND raises dram_fault
  // so that the rewind comes offset core cycles after the fetch starts. A fetch starts six cycles
  // before dram_init_req rises when its own double error starts the recovery (issue, read, capture,
  // decode, interrupt, rewind), and dram_fault raised after edge k rewinds in the cycle of edge k + 2
  // unless the journal is busy then.
  task automatic held_fetch_round(held_fetch_t kind, int offset, int bank, int first, int second);
    int index;
    logic [31:0] start;
    logic [31:0] finish;
    logic [31:0] data;
    longint anchor;
    longint fetch_start;
    longint rewind_cycle;
    int inits;
    int rises;
    int requests;
    int taken;
    int waited;
    int recoveries;
    bit counted;
    bit retiring;
    int unsigned held_address;
    string what;

    retiring = kind == FETCH_RETIRING;
    held_fetch_setup(retiring ? 60 : 2, retiring, index, start, finish);
    clear_journal_counts();
    journal_upset(index, bank, first, second);
    model.journal_upset(index, model.beat_of(start[23:0]), model.beat_of(finish[23:0]), kind != FETCH_AT_REWIND);

    // page reports stop, but for the held one of the retiring checkpoint
    for (int k = 0; k < 4; k++) begin
      done_limit[k] = model.done_number[k] + (retiring && k == 3 ? 1 : 0);
      init_count_at_fault[k] = flash_init_count[k];
    end
    done_held[3] = 0;
    inits = dram_init_count;
    rises = init_rises;
    requests = retx_rises;
    dram_init_hold = 1;
    link_retx_hold = 1;
    if (retiring)
      core_cycles(16);

    // The refused request stays offered. The reads resume from a fixed edge after it is seen, so
    // that the fetch starts at the same distance in every round.
    held_address = model.beat_address(model.beat_of(start[23:0]) - 6);
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(dram_rd_req_valid && dram_rd_req_addr == held_address) && waited < 100);
    if (waited >= 100)
      fail($sformatf("no read request held at beat %06x, the first of the held extents", held_address));
    @(negedge clk_core);
    anchor = core_cycle;
    dram_rd_pct = 100;
    dram_fault_window = 1;
    fetch_start = anchor + held_fetch_rise - 6;
    if (kind == FETCH_AT_REWIND) begin
      while (core_cycle < fetch_start + offset - 2)
        @(negedge clk_core);
      dram_fault = 1'b1;
      drain_begin(0);
      model.dram_fault();
    end

    waited = 0;
    while (init_rises == rises && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (init_rises == rises)
      fail($sformatf("no dram_init_req within 20000 core cycles of the fetch of journal record %0d, with bits %0d and %0d of bank %0d inverted",
                     index, first, second, bank));
    while (model.journal_fault_pending)
      @(posedge clk_core);
    rewind_cycle = init_rise - 1;
    if ($test$plusargs("dump"))
      $display("[%0t] %s: reads resumed after edge %0d, fetch taken to start at edge %0d, dram_init_req at edge %0d",
               $time, kind.name(), anchor, fetch_start, init_rise);

    // registers while the dram handshake is held open
    reg_read(JOURNAL_ECC, data);
    counted = data[31:16] != 0;
    case (kind)
      FETCH_ALONE: begin
        held_fetch_rise = init_rise - anchor;
        what = $sformatf("dram_init_req %0d core cycles after the reads resumed", held_fetch_rise);
      end
      FETCH_RETIRING: begin
        what = $sformatf("dram_init_req %0d core cycles after the reads resumed, %0d without a retiring commit",
                         init_rise - anchor, held_fetch_rise);
        if (init_rise - anchor <= held_fetch_rise)
          fail($sformatf("the recovery from the double error of journal record %0d did not wait for the retiring commit (%s)",
                         index, what));
      end
      default: begin
        what = $sformatf("dram fault placed to rewind %0d core cycles after the fetch start, rewind %0d after it",
                         offset, rewind_cycle - fetch_start);
        if (!counted)
          what = {what, ", no fetch"};
        if (offset < 0 ? counted : !counted)
          fail($sformatf("JOURNAL_ECC reads %08x after %s", data, what));
        if (offset >= 0 && offset <= 1 && rewind_cycle - fetch_start != offset)
          fail($sformatf("the rewind came %0d core cycles after the fetch start of journal record %0d, expected %0d",
                         rewind_cycle - fetch_start, index, offset));
        if (offset >= 2 && rewind_cycle - fetch_start != 5)
          fail($sformatf("the rewind came %0d core cycles after the fetch start of journal record %0d, expected it to wait for the decode",
                         rewind_cycle - fetch_start, index));
      end
    endcase
    if (counted)
      model.journal_count(2, 1);

    // a discarded fetch is no failure and leaves the suspect alone
    if (kind != FETCH_AT_REWIND || offset >= 2)
      model.journal_failure(index);
    reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after %s", what), model.map_state_mask());
    reg_expect(STATUS, 32'h5, "STATUS during the recovery from a held fetch", 32'h5);
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS during the recovery from a held fetch", irq_care() & ~32'h20);
    reg_expect(CKPT_SEQ, model.ckpt_seq, "CKPT_SEQ during the recovery from a held fetch");
    reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), "CKPT_BEAT during the recovery from a held fetch");
    reg_expect(WRITE_BEAT, model.beat_address(model.ckpt_beat), "WRITE_BEAT during the recovery from a held fetch");
    reg_expect(COUNTS, 0, "COUNTS during the recovery from a held fetch");
    reg_expect(COMMITS, model.commits, "COMMITS during the recovery from a held fetch");
    expect_journal_ecc($sformatf("after the fetch of journal record %0d", index));
    if (reg_irq !== counted)
      fail($sformatf("reg_irq is %b with JOURNAL enabled, after %s", reg_irq, what));

    // the link takes the request before the block finishes the recovery, so that a second one shows
    waited = 0;
    while (!in_retx_valid && waited < 2000) begin
      @(posedge clk_in);
      waited++;
    end
    if (!in_retx_valid || in_retx_seq !== model.ckpt_seq + 1)
      fail($sformatf("in_retx_valid %b, in_retx_seq %08x after the recovery from a held fetch, expected CKPT_SEQ + 1 = %08x",
                     in_retx_valid, in_retx_seq, model.ckpt_seq + 1));
    taken = link_retx_taken;
    link_retx_hold = 0;
    while (link_retx_taken == taken)
      @(posedge clk_in);
    model.journal_fault_served();
    recovery_watch = 1;
    dram_init_hold = 0;
    wait_handshakes();
    core_cycles(300);
    wait_handshakes();
    recovery_watch = 0;
    recoveries = init_rises - rises;
    $display("[%0t] held fetch of journal record %0d, bits %0d and %0d of bank %0d: %s, %0d recoveries, %0d retransmission requests",
             $time, index, first, second, bank, what, recoveries, retx_rises - requests);
    if (recoveries != 1 || dram_init_count - inits != 1)
      fail($sformatf("%0d dram-fault recoveries after %s, expected 1", recoveries, what));
    if (retx_rises - requests != 1)
      fail($sformatf("%0d retransmission requests after %s, expected 1", retx_rises - requests, what));
    for (int k = 0; k < 4; k++)
      if (flash_init_count[k] - init_count_at_fault[k] != recoveries)
        fail($sformatf("nand%0d reinitialized %0d times in %0d dram-fault recoveries", k,
                       flash_init_count[k] - init_count_at_fault[k], recoveries));
    model.irq_status |= 32'h8;
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after the recovery from a held fetch", irq_care() & ~32'h20);
    done_limit = '{default: -1};
    wait_quiet(300);
    check_state(2);
  endtask

  // A one-segment extent is sent, its record is upset, and its last page report then starts the commit
  // read that meets the double error. ECC_INJECT is armed with a single flip for the next record written.
  task automatic commit_read_upset(int bank, int first, int second);
    int index;
    int unsigned seq;
    int unsigned commits;
    logic [31:0] fields[4];
    logic [31:0] inject;
    int inits;
    int waited;
    int taken;

    configure(1, 1, 64, 32);
    send(1, 4, 12);
    wait_commits(model.commits + 1);
    done_held[3] = 1;
    seq = link_next_seq;
    send(1, 20, 40);
    while (pending_done[3].size() == 0 || model.done_number[0] != model.page_number[3] ||
           model.done_number[1] != model.page_number[3] || model.done_number[2] != model.page_number[3])
      @(posedge clk_nand);
    index = model.journal_next;
    read_journal(index, fields[0], fields[1], fields[2], fields[3]);
    if (fields[0] !== seq || fields[1] !== seq)
      fail($sformatf("journal record %0d reads %08x %08x before its commit, expected segment %08x", index, fields[0],
                     fields[1], seq));
    clear_journal_counts();
    inject = 32'h1 | (7 << 8) | (32'h1 << 28);
    reg_write_word(ECC_INJECT, inject);
    model.arm_injection(1, 7, -1);
    journal_upset(index, bank, first, second);
    model.journal_upset(index, model.beat_of(fields[2][23:0]), model.beat_of(fields[3][23:0]), 1);
    model.journal_count(2, 1);
    model.journal_failure(index);
    commits = model.commits;
    for (int k = 0; k < 4; k++)
      init_count_at_fault[k] = flash_init_count[k];
    inits = dram_init_count;
    dram_fault_window = 1;
    dram_init_hold = 1;
    link_retx_hold = 1;

    // the report reaches the block, and the model takes no commit
    @(posedge clk_nand);
    #(1.0);
    nand_done[3] = 1'b1;
    void'(pending_done[3].pop_front());
    pages_done++;
    done_held[3] = 0;
    waited = 0;
    while ((!dram_init_req || model.journal_fault_pending) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("no dram_init_req within 2000 core cycles of the commit read of journal record %0d, with bits %0d and %0d of bank %0d inverted",
                     index, first, second, bank));

    reg_expect(STATUS, 32'h5, "STATUS during the recovery from a commit read", 32'h5);
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS during the recovery from a commit read", irq_care() & ~32'h20);
    reg_expect(COMMITS, commits, "COMMITS after a commit read met a journal double error");
    reg_expect(CKPT_SEQ, model.ckpt_seq, "CKPT_SEQ after a commit read met a journal double error");
    reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), "CKPT_BEAT after a commit read met a journal double error");
    reg_expect(WRITE_BEAT, model.beat_address(model.ckpt_beat), "WRITE_BEAT after a commit read met a journal double error");
    reg_expect(COUNTS, 0, "COUNTS after a commit read met a journal double error");
    reg_expect(ECC_INJECT, inject, "ECC_INJECT after a commit read met a journal double error");
    reg_expect(MAP_STATE, model.map_state(), "MAP_STATE after a commit read met a journal double error",
               model.map_state_mask());
    expect_journal_ecc($sformatf("after the commit read of journal record %0d", index));
    if (!reg_irq)
      fail("reg_irq low with JOURNAL set and enabled");
    dram_init_hold = 0;
    wait_handshakes();
    model.irq_status |= 32'h8;
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after the recovery from a commit read", irq_care() & ~32'h20);
    if (dram_init_count != inits + 1)
      fail($sformatf("%0d dram reinitializations after a commit read met a journal double error, expected 1",
                     dram_init_count - inits));
    for (int k = 0; k < 4; k++)
      if (flash_init_count[k] != init_count_at_fault[k] + 1)
        fail($sformatf("nand%0d reinitialized %0d times after a commit read met a journal double error, expected 1",
                       k, flash_init_count[k] - init_count_at_fault[k]));
    waited = 0;
    while (!in_retx_valid && waited < 2000) begin
      @(posedge clk_in);
      waited++;
    end
    if (in_retx_seq !== model.ckpt_seq + 1)
      fail($sformatf("in_retx_seq %08x after a commit read met a journal double error, expected CKPT_SEQ + 1 = %08x",
                     in_retx_seq, model.ckpt_seq + 1));
    $display("[%0t] commit read of journal record %0d met bits %0d and %0d of bank %0d, COMMITS stays %0d, CKPT_SEQ %08x",
             $time, index, first, second, bank, commits, model.ckpt_seq);
    model.journal_fault_served();
    taken = link_retx_taken;
    link_retx_hold = 0;
    while (link_retx_taken == taken)
      @(posedge clk_in);
    wait_quiet(300);
    check_state(2);
    reg_expect(ECC_INJECT, inject & ~32'h1, "ECC_INJECT once the resent extent's record is written");
  endtask

  // stuck journal cells

  // posts stuck cells of one word, or lets them go, between two rising core edges
  task automatic stick_cells(int index, int bank, int positions[$], logic values[$], bit let_go = 0);
    int unsigned landed;
    landed = rbc_upset_pkg::stuck_landed;
    @(negedge clk_core);
    foreach (positions[i])
      if (let_go) begin
        rbc_upset_pkg::unstick(bank, index, positions[i]);
        model.unstick(index, bank, positions[i]);
      end else begin
        rbc_upset_pkg::stick(bank, index, positions[i], values[i]);
        model.stick(index, bank, positions[i], values[i]);
      end
    #(0.1);
    if (rbc_upset_pkg::stuck_landed != landed + positions.size())
      fail($sformatf("no journal SRAM model took the stuck cells of word %0d of bank %0d", index, bank));
  endtask

  // Beat bits held at 1 differ from every record that these runs write, staged or committed, because
  // they write fewer than 2^21 beats: start-beat bits 23 and 22 of bank 0, end-beat bits 23 and 21 of
  // bank 1. The staged valid bit and checkpoint flag are not specified, so no cell is placed on them.
  task automatic stick_pair(int index, int bank, bit let_go = 0);
    if (bank == 0)
      stick_cells(index, 0, '{55, 54}, '{1'b1, 1'b1}, let_go);
    else
      stick_cells(index, 1, '{55, 53}, '{1'b1, 1'b1}, let_go);
  endtask

  typedef struct {
    string name;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
  } deferred_t;

  deferred_t deferred[$];

  // Map registers read during a recovery are compared only once the round has shown progress, so that
  // a block without the map fails on its progress.
  task automatic defer_expect(logic [11:0] addr, logic [31:0] expected, string name,
                              logic [31:0] mask = 32'hFFFF_FFFF);
    deferred_t entry;
    reg_read(addr, entry.data);
    entry.expected = expected;
    entry.name = name;
    entry.mask = mask;
    deferred.push_back(entry);
  endtask

  function automatic void settle_deferred();
    foreach (deferred[i])
      if ((deferred[i].data & deferred[i].mask) !== (deferred[i].expected & deferred[i].mask))
        fail($sformatf("%s reads %08x, expected %08x (mask %08x)", deferred[i].name, deferred[i].data,
                       deferred[i].expected, deferred[i].mask));
    deferred.delete();
  endfunction

  // registers while the dram handshake of a recovery from a failed journal word is held open
  task automatic stuck_recovery_registers(int failure, string what);
    reg_expect(STATUS, 32'h5, $sformatf("STATUS in recovery %0d from %s", failure, what), 32'h5);
    reg_expect(IRQ_STATUS, model.irq_status, $sformatf("IRQ_STATUS in recovery %0d from %s", failure, what),
               irq_care() & ~32'h20 & 32'h7F);
    reg_expect(CKPT_SEQ, model.ckpt_seq, $sformatf("CKPT_SEQ in recovery %0d from %s", failure, what));
    reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), $sformatf("CKPT_BEAT in recovery %0d from %s", failure,
               what));
    reg_expect(WRITE_BEAT, model.beat_address(model.ckpt_beat), $sformatf("WRITE_BEAT in recovery %0d from %s", failure,
               what));
    reg_expect(COUNTS, 0, $sformatf("COUNTS in recovery %0d from %s", failure, what));
    reg_expect(COMMITS, model.commits, $sformatf("COMMITS in recovery %0d from %s", failure, what));
    expect_journal_ecc($sformatf("in recovery %0d from %s", failure, what));
    defer_expect(IRQ_STATUS, model.irq_status, $sformatf("IRQ_STATUS in recovery %0d from %s", failure, what),
                 irq_care() & ~32'h20);
    defer_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE in recovery %0d from %s", failure, what),
                 model.map_state_mask());
    defer_expect(JOURNAL_MAP_A, model.map_register(0), $sformatf("JOURNAL_MAP_A in recovery %0d from %s", failure,
                 what));
    defer_expect(JOURNAL_MAP_B, model.map_register(1), $sformatf("JOURNAL_MAP_B in recovery %0d from %s", failure,
                 what));
  endtask

  // the link takes the request of a recovery, and holds the next one
  task automatic take_request(int failure, string what);
    int waited;
    int taken;
    waited = 0;
    while (!in_retx_valid && waited < 2000) begin
      @(posedge clk_in);
      waited++;
    end
    if (!in_retx_valid || in_retx_seq !== model.ckpt_seq + 1)
      fail($sformatf("in_retx_valid %b, in_retx_seq %08x in recovery %0d from %s, expected CKPT_SEQ + 1 = %08x",
                     in_retx_valid, in_retx_seq, failure, what, model.ckpt_seq + 1));
    taken = link_retx_taken;
    link_retx_hold = 0;
    while (link_retx_taken == taken)
      @(posedge clk_in);
    link_retx_hold = 1;
  endtask

  // Two stuck cells in one word of bank fail at every read of the record at their index. The word is met
  // first by a commit read, a fetch in normal reading or a fetch in a replay after a flash fault on
  // channel. It must cost exactly two dram-fault recoveries and requests, the second failure maps it out,
  // and recording then passes it. With the map full the second failure maps nothing, and the cells are
  // let go during the second recovery, so that the round can end.
  task automatic stuck_word_round(stuck_met_t met, int bank, output int index, input int channel = 0);
    int unsigned seq;
    longint start;
    longint finish;
    longint first_beat;
    longint last_beat;
    logic [31:0] fields[4];
    logic [31:0] data;
    int rises;
    int requests;
    int inits;
    int waited;
    int allowed;
    int bad_sends;
    int sends;
    bit full;
    string what;

    full = model.map_count() == 4;
    case (met)
      MET_BY_COMMIT: what = "a commit read";
      MET_BY_FETCH: what = "a fetch in normal reading";
      default: what = "a fetch in a replay";
    endcase
    what = {what, $sformatf(", two stuck cells of bank %0d", bank)};
    if (full)
      what = {what, " with the map full"};

    // a checkpoint, after which no commit is one
    configure(1, 1, 64, 32);
    send(1, 4, 12);
    wait_commits(model.commits + 1);
    configure(100, 1, 64, 32);
    clear_journal_counts();
    irq_enable = 32'h1C0;
    reg_write_word(IRQ_ENABLE, irq_enable);
    for (int k = 0; k < 4; k++)
      init_count_at_fault[k] = flash_init_count[k];
    rises = init_rises;
    requests = retx_rises;
    inits = dram_init_count;
    first_beat = model.ckpt_beat;
    beat_sends.delete();
    deferred.delete();
    link_retx_hold = 1;

    // first failure
    case (met)
      MET_BY_FETCH: begin
        seq = link_next_seq;
        link_len_of[seq] = 4;
        link_len_of[seq + 1] = 4;
        link_len_of[seq + 2] = 6;
        index = model.index_after(model.index_after(model.journal_next));
        start = model.ckpt_beat + 4;
        finish = model.ckpt_beat + 7;
        seq += 2;
        stick_pair(index, bank);
        model.journal_upset(index, start, finish, 1);
        reports_off = 1;
        dram_fault_window = 1;
        dram_init_hold = 1;
        send(3, 4, 6);
      end
      MET_BY_COMMIT: begin
        done_held[3] = 1;
        seq = link_next_seq;
        send(1, 20, 40);
        while (pending_done[3].size() == 0 || model.done_number[0] != model.page_number[3] ||
               model.done_number[1] != model.page_number[3] || model.done_number[2] != model.page_number[3])
          @(posedge clk_nand);
        index = model.journal_next;
        read_journal(index, fields[0], fields[1], fields[2], fields[3]);
        if (fields[0] !== seq || fields[1] !== seq)
          fail($sformatf("journal record %0d reads %08x %08x before its commit, expected segment %08x", index, fields[0],
                         fields[1], seq));
        start = model.beat_of(fields[2][23:0]);
        finish = model.beat_of(fields[3][23:0]);
        stick_pair(index, bank);
        model.journal_upset(index, start, finish, 1);
        reports_off = 1;
        dram_fault_window = 1;
        dram_init_hold = 1;
        @(posedge clk_nand);
        #(1.0);
        nand_done[3] = 1'b1;
        void'(pending_done[3].pop_front());
        pages_done++;
        done_held[3] = 0;
      end
      default: begin
        // even lengths, so that every segment ends an extent whenever it is sent
        seq = link_next_seq;
        for (int i = 0; i < 6; i++)
          link_len_of[seq + i] = i < 3 ? 40 + 10 * i : 120 + 40 * (i - 3);
        for (int i = 0; i < 3; i++) begin
          send(1, 4, 254);
          wait_commits(model.commits + 1);
        end
        index = model.index_after(model.index_after(model.ckpt_record));
        seq = model.journal[index].first_seq;
        start = model.beat_of(model.journal[index].start_beat);
        finish = model.beat_of(model.journal[index].end_beat);
        stick_pair(index, bank);
        clear_journal_counts();
        irq_enable = 32'h1C0;
        reg_write_word(IRQ_ENABLE, irq_enable);
        flash_hold_done = 1;
        send(3, 4, 254);
        quiet_commits();
        while (!nand_wr_valid[channel])
          @(posedge clk_nand);
        #(1.0);
        nand_fault[channel] = 1'b1;
        drain_begin(1);
        model.flash_fault();
        if (!model.journal_fault_pending || model.journal_fault_record != index)
          fail($sformatf("the model does not stop the replay at journal record %0d", index));
        reports_off = 1;
        dram_fault_window = 1;
        dram_init_hold = 1;
        release_commits();
      end
    endcase

    for (int failure = 1; failure <= 2; failure++) begin
      waited = 0;
      while ((init_rises < rises + failure || model.journal_fault_pending) && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 20000)
        fail($sformatf("no dram-fault recovery %0d within 20000 core cycles, journal record %0d met first by %s", failure,
                       index, what));
      if (met != MET_BY_REPLAY || failure == 2) begin
        model.journal_count(2, 1);
        model.journal_failure(index);
      end
      if (met == MET_BY_REPLAY)
        model.irq_status |= 32'h8;
      stuck_recovery_registers(failure, what);
      take_request(failure, what);
      if (failure == 2) begin
        if (full)
          stick_pair(index, bank, 1);
        model.journal_fault_served();
        reports_off = 0;
      end
      dram_init_hold = 0;
      wait_handshakes();
      last_activity = core_cycle;
      if (failure == 1) begin
        model.irq_status |= 32'h8;
        dram_fault_window = 1;
        dram_init_hold = 1;
        model.journal_upset(index, start, finish, 1);
      end
    end

    // recording goes on: no third recovery while the link resends and every segment commits
    waited = 0;
    while (init_rises == rises + 2 && waited < 20000 && (core_cycle - last_activity < 300 || link_segments_left != 0 ||
           link_queue.size() > 0 || read_queue.size() > 0)) begin
      @(negedge clk_core);
      waited++;
    end
    if (init_rises != rises + 2) begin
      reg_read(CKPT_SEQ, data);
      fail($sformatf("dram-fault recovery %0d at journal record %0d, met first by %s: recording stops, CKPT_SEQ reads %08x and does not pass segment %08x",
                     init_rises - rises, index, what, data, seq));
    end
    link_retx_hold = 0;
    settle_deferred();
    wait_quiet(300);
    last_beat = model.write_end_beat();
    if (dram_init_count - inits != 2 || retx_rises - requests != 2)
      fail($sformatf("%0d dram reinitializations and %0d retransmission requests after %s, expected 2 and 2",
                     dram_init_count - inits, retx_rises - requests, what));
    for (int k = 0; k < 4; k++)
      if (flash_init_count[k] - init_count_at_fault[k] != (met == MET_BY_REPLAY ? 3 : 2))
        fail($sformatf("nand%0d reinitialized %0d times after %s", k, flash_init_count[k] - init_count_at_fault[k], what));

    // Every beat is sent at least once and at most once more for each recovery. The bad extent is sent
    // after the second recovery, and before the first failure as well when a commit read or a replay
    // meets it first.
    allowed = met == MET_BY_REPLAY ? 4 : 3;
    bad_sends = met == MET_BY_FETCH ? 1 : 2;
    for (longint beat = first_beat; beat < last_beat; beat++) begin
      sends = beat_sends.exists(beat) ? beat_sends[beat] : 0;
      if (beat >= start && beat < finish ? sends != bad_sends : sends < 1 || sends > allowed)
        fail($sformatf("beat %0d sent %0d times on nand0 after %s, journal record %0d's extent %0d to %0d", beat, sends,
                       what, index, start, finish));
    end
    check_state(3);

    // the record last staged at a mapped index reads as stored, and the read has no other effect
    if (!full) begin
      model.journal[index].first_seq = seq;
      model.journal[index].last_seq = seq;
      model.journal[index].start_beat = model.beat_address(start);
      model.journal[index].end_beat = model.beat_address(finish);
      model.journal[index].valid = 1;
      model.journal[index].checkpoint = 0;
      model.journal[index].checkpoint_known = 0;
      model.journal[index].staged = 1;
      model.journal[index].flip = '0;
      check_journal(index);
      expect_journal_ecc($sformatf("after mapped journal record %0d was read through the registers", index));
      core_cycles(50);
      if (init_rises != rises + 2)
        fail($sformatf("a register read of mapped journal record %0d started a recovery", index));
    end

    // CKPT_SEQ passes the record
    configure(1, 1, 64, 32);
    send(1, 4, 12);
    wait_commits(model.commits + 1);
    reg_read(CKPT_SEQ, data);
    if (int'(data - seq) <= 0)
      fail($sformatf("CKPT_SEQ reads %08x after %s, expected past segment %08x", data, what, seq));
    $display("[%0t] journal record %0d met first by %s: %0d recoveries, %0d retransmission requests, MAP_STATE %08x, CKPT_SEQ %08x past segment %08x",
             $time, index, what, init_rises - rises, retx_rises - requests, model.map_state(), data, seq);
  endtask

  // One stuck cell, end-beat bit 23 held at 1, is corrected at every read and never mapped.
  task automatic single_stuck_round();
    int index;
    int rises;
    int unsigned seq;
    configure(1, 1, 64, 32);
    send(1, 4, 12);
    wait_commits(model.commits + 1);
    configure(100, 1, 64, 32);
    clear_journal_counts();
    rises = init_rises;
    index = model.index_after(model.journal_next);
    stick_cells(index, 1, '{55}, '{1'b1});
    seq = link_next_seq;
    for (int i = 0; i < 3; i++)
      link_len_of[seq + i] = 6 + 2 * i;
    send(3, 6, 10);
    wait_commits(model.commits + 3);
    check_state(3);
    if (init_rises != rises)
      fail($sformatf("%0d dram-fault recoveries with one stuck cell in journal record %0d", init_rises - rises, index));
    $display("[%0t] journal record %0d with end-beat bit 23 stuck at 1: JOURNAL_ECC %08x, no recovery, MAP_STATE %08x",
             $time, index, model.journal_ecc(), model.map_state());
    stick_cells(index, 1, '{55}, '{1'b1}, 1);
  endtask

  task automatic core_reset_quiet();
    int dram_count;
    wait_quiet(100);
    dram_count = dram_init_count;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    dram_epoch++;
    model.reset();
    orphan_early = 0;
    orphan_late = 0;
    irq_enable = 0;
    #(100.0);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    model.reset();
    while (dram_init_count == dram_count)
      @(posedge clk_core);
    wait_handshakes();
  endtask

  task automatic core_reset_pulse(real length_ns);
    logic [31:0] data;
    int unsigned seq;
    int dram_count;
    link_enable = 0;
    flash_hold_done = 1;
    for (int k = 0; k < 4; k++)
      init_count_at_fault[k] = flash_init_count[k];
    dram_count = dram_init_count;
    while (read_queue.size() < 4)
      @(posedge clk_core);
    #(1.3);
    rst_core_n = 1'b0;
    fault_reports();
    release_cycle = -1;
    dram_epoch++;
    model.reset();
    link_restart(link_next_seq + 32'h100);
    orphan_early = 0;
    orphan_late = 0;
    #(length_ns);
    // an access in the first cycle after release, with the link offering from its first edge
    link_enable = 1;
    rst_core_n = 1'b1;
    release_cycle = core_cycle + 1;
    fork
      begin
        @(posedge clk_core);
        model.reset();
      end
      begin
        reg_access(0, CKPT_INTERVAL, 0, data, 1);
        if (data !== 4)
          fail($sformatf("CKPT_INTERVAL reads %0d after a core reset, expected 4", data));
      end
    join
    release_commits();
    while (dram_init_count == dram_count)
      @(posedge clk_core);
    wait_handshakes();
  endtask

  task automatic test_reset_core();
    real pulses[4] = '{0.7, 8.695, 35.0, 180.0};
    logic [31:0] data;
    logic [31:0] map;
    int first_index;
    int index;
    int rises;
    int requests;
    int unsigned seq;
    dram_latency = 16;
    foreach (pulses[i]) begin
      configure(3, 16, 64, 32);
      send(60, 4, 30);
      core_cycles(600);
      core_reset_pulse(pulses[i]);
      $display("[%0t] core reset of %0.1f ns, %0d to %0d stale beats returned after it", $time, pulses[i], orphan_late, orphan_early);
      send(30, 4, 30);
      wait_quiet(300);
      check_state(2);
      reg_write_word(DROPPED_BEATS, 0);
    end

    // a register access that starts while the core is in reset waits for it
    configure(5, 16, 64, 32);
    fork
      begin
        #(200.0);
        rst_core_n = 1'b0;
        model.reset();
        dram_epoch++;
        #(400.0);
        rst_core_n = 1'b1;
      end
      begin
        #(300.0);
        reg_read(CKPT_INTERVAL, data);
        if (data !== 4)
          fail($sformatf("CKPT_INTERVAL reads %0d across a core reset, expected 4", data));
        if (!rst_core_n)
          fail("register access acknowledged while rst_core_n is low");
      end
    join
    wait_handshakes();

    // a core reset clears the map, and the word is mapped out again at its second failure
    for (int round = 0; round < 2; round++) begin
      core_reset_quiet();
      reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A after a core reset");
      reg_expect(MAP_STATE, 0, "MAP_STATE after a core reset");
      stuck_word_round(MET_BY_FETCH, 0, index);
      if (round == 0) begin
        first_index = index;
        map = model.map_register(0);
      end else if (index != first_index) begin
        fail($sformatf("the stuck cells of journal record %0d were met at record %0d after a core reset", first_index,
                       index));
      end
    end

    // the host restores the map before the first header, and the word costs no recovery
    core_reset_quiet();
    reg_write_word(JOURNAL_MAP_A, map);
    model.map_write(0, map);
    reg_expect(JOURNAL_MAP_A, map, "JOURNAL_MAP_A written after a core reset, before the first header");
    rises = init_rises;
    requests = retx_rises;
    configure(1, 1, 64, 32);
    send(1, 4, 12);
    wait_commits(model.commits + 1);
    configure(100, 1, 64, 32);
    seq = link_next_seq;
    link_len_of[seq] = 4;
    link_len_of[seq + 1] = 4;
    link_len_of[seq + 2] = 6;
    send(3, 4, 6);
    wait_commits(model.commits + 3);
    check_state(3);
    if (init_rises != rises || retx_rises != requests)
      fail($sformatf("%0d dram-fault recoveries and %0d retransmission requests with journal record %0d mapped out by the host",
                     init_rises - rises, retx_rises - requests, index));
    $display("[%0t] journal record %0d mapped out by the host after a core reset: JOURNAL_MAP_A %08x, no recovery, COUNTS %08x",
             $time, index, map, model.counts());
    stick_pair(index, 0, 1);
  endtask

  task automatic test_reset_in();
    configure(3, 16, 64, 32);
    for (int round = 0; round < 3; round++) begin
      send(80, 5, 9);
      core_cycles(400);

      // stall the dram writes so that the fifo holds words, then reset the link side mid-segment
      if (round != 1)
        dram_hold_writes = 1;
      repeat (round == 2 ? 3 : 12) @(posedge clk_in);
      while (link_queue.size() == 0 || link_queue[0].sop)
        @(posedge clk_in);
      #(0.9);
      rst_in_n = 1'b0;
      model.link_reset(reset_window);
      link_segments_left += link_next_seq - link_open_seq - 1;
      link_restart(link_open_seq + 1);
      repeat (2 + round) @(posedge clk_in);
      #(1.1);
      dram_hold_writes = 0;
      rst_in_n = 1'b1;
      $display("[%0t] link reset, round %0d", $time, round);
      if ($test$plusargs("dump")) begin
        logic [31:0] data;
        reg_read(SEQ_ERRORS, data);
        $display("[%0t] SEQ_ERRORS %0d after the link reset", $time, data);
        reg_read(EXPECTED_SEQ, data);
        $display("[%0t] EXPECTED_SEQ %08x, link restarts at %08x", $time, data, link_next_seq);
        reg_read(STATUS, data);
        $display("[%0t] STATUS %08x", $time, data);
      end
      // in_valid rises at the first edge after release, and the word waits for in_ready
      send(40, 5, 9);
      wait_quiet(300);
      check_state(2);
    end
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    configure(3, 16, 64, 32);
    send(300, 4, 30);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 3 + 2 * round; i++)
        reg_read(ID, data);

      // an access in flight is abandoned
      @(posedge clk_reg);
      #(1.0);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = IRQ_ENABLE;
      reg_wdata = 32'h3F;
      repeat (round + 1) @(posedge clk_reg);
      if (round == 2)
        while (!reg_ack)
          @(posedge clk_reg);
      #(3.0);
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      repeat (2) @(posedge clk_reg);
      #(5.0);
      rst_reg_n = 1'b1;

      // the next access starts in the first cycle after release
      reg_access(0, CKPT_INTERVAL, 0, data, 1);
      if (data !== 3)
        fail($sformatf("CKPT_INTERVAL reads %0d after a register-port reset, expected 3", data));
      reg_read(IRQ_ENABLE, data);
      if (data !== 0 && data !== 32'h3F)
        fail($sformatf("IRQ_ENABLE reads %02x after an abandoned write", data));
      reg_write_word(IRQ_ENABLE, 0);
      reg_expect(ID, 32'h5242_4301, "ID");
      reg_expect(EXTENT_TARGET, 16, "EXTENT_TARGET");
      reg_write_word(PAD_TIMEOUT, 33 + round);
      reg_expect(PAD_TIMEOUT, 33 + round, "PAD_TIMEOUT");
    end
    wait_quiet(300);
    check_state(2);
  endtask

  // the second rising clk_reg edge with reg_req high, at which the port toggles its request
  int reg_req_edges = 0;
  realtime reg_toggle_time = 0.0;

  always @(posedge clk_reg)
    if (!reg_req)
      reg_req_edges = 0;
    else begin
      reg_req_edges++;
      if (reg_req_edges == 2)
        reg_toggle_time = $realtime;
    end

  // the first rising core edge after a time, by number, from the last 256 edges
  function automatic longint core_edge_after(realtime at);
    for (longint number = core_cycle - 255; number <= core_cycle; number++)
      if (number > 0 && core_edge_at[number % 256] > at)
        return number;
    return -1;
  endfunction

  // A register read of JOURNAL_FIRST meets a dram fault while the journal's last operation was a
  // commit read. The core's synchronizer takes the port's request toggle at the first core edge after
  // it (c1), and the decode register and the journal's request register follow, so the journal can
  // start the read in the cycle of edge c1 + 4. offset places the rewind that many cycles after it,
  // and hit tells whether the rise of dram_init_req showed the rewind in that very cycle. The request
  // synchronizer has three stages from release 1.5 on, one core cycle more than before, so the read
  // cycle and the sweep of rewinds around it are both one cycle later.
  task automatic register_read_at_rewind(int offset, output bit hit);
    logic [31:0] data;
    int index;
    int rises;
    realtime toggle_at;
    longint c1;
    longint k;
    longint rewind_cycle;

    configure(1, 1, 64, 32);
    send(1, 4, 12);
    wait_commits(model.commits + 1);
    index = (model.journal_next + JOURNAL_DEPTH - 1) % JOURNAL_DEPTH;
    reg_write_word(JOURNAL_INDEX, index);
    rises = init_rises;

    // a launch whose toggle edge lies 1 ns or more from each core edge
    do begin
      @(posedge clk_reg);
      toggle_at = $realtime + 2.0 * reg_period_ns;
      c1 = core_cycle + longint'($floor((toggle_at - core_edge_at[core_cycle % 256]) / period_ns)) + 1;
    end while (core_edge_at[core_cycle % 256] + (c1 - core_cycle) * period_ns - toggle_at < 1.0 ||
               toggle_at - (core_edge_at[core_cycle % 256] + (c1 - core_cycle - 1) * period_ns) < 1.0);
    k = c1 + 2 + offset;
    if ($test$plusargs("dump"))
      $display("[%0t] register read launched, toggle expected at %0t before edge %0d, dram_fault after edge %0d",
               $time, toggle_at, c1, k);
    #(1.0);
    fork
      reg_access(0, JOURNAL_FIRST, 0, data, 1);
      begin
        while (core_cycle < k)
          @(negedge clk_core);
        dram_fault = 1'b1;
        drain_begin(0);
        model.dram_fault();
      end
    join
    if (data !== model.journal[index].first_seq)
      fail($sformatf("JOURNAL_FIRST of record %0d reads %08x across a rewind, expected %08x", index, data,
                     model.journal[index].first_seq));
    while (init_rises == rises)
      @(negedge clk_core);
    rewind_cycle = init_rise - 1;
    c1 = core_edge_after(reg_toggle_time);
    hit = rewind_cycle == c1 + 4;
    $display("[%0t] register read of journal record %0d, rewind placed %0d core cycles after its first cycle: read in cycle %0d, rewind in cycle %0d",
             $time, index, offset, c1 + 4, rewind_cycle);
    wait_handshakes();
    core_cycles(100);
    if (init_rises != rises + 1)
      fail($sformatf("%0d dram-fault recoveries after one dram fault", init_rises - rises));
    wait_quiet(300);
    model.irq_status |= 32'h8;
    check_state(2);
  endtask

  task automatic expect_pad(int unsigned seq, bit pad);
    model.resolve_all();
    if (!model.pad_after.exists(seq))
      fail($sformatf("segment %08x does not end in the low half of a beat", seq));
    else if (model.pad_after[seq] != pad)
      fail($sformatf("segment %08x %s", seq, pad ? "waited alone without a filler" : "got a filler, though the next word came in time"));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] map;
    int unsigned seq;
    bit hit;
    int hits;
    int mapped_index;
    string step;
    string counts_seen;
    int unsigned rw_masks[16] = '{32'h1, 32'h3FF, 32'h1FF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'h0, 32'h1FF, 32'h1FF, 32'h0,
                                  32'h113F3F01, 32'h0, 32'h000FFFFF, 32'h000FFFFF, 32'h0, 32'h0};
    logic [11:0] rw_addrs[16] = '{CTRL, CKPT_INTERVAL, EXTENT_TARGET, EXTENT_IDLE, PAD_TIMEOUT, RING_LOG2, ID,
                                   IRQ_ENABLE, JOURNAL_INDEX, COMMITS, ECC_INJECT, JOURNAL_ECC, JOURNAL_MAP_A,
                                   JOURNAL_MAP_B, MAP_STATE, RELEASE};

    // reset values
    reg_expect(ID, 32'h5242_4301, "ID");
    reg_expect(CTRL, 0, "CTRL");
    reg_expect(CKPT_INTERVAL, 4, "CKPT_INTERVAL");
    reg_expect(EXTENT_TARGET, 256, "EXTENT_TARGET");
    reg_expect(EXTENT_IDLE, 64, "EXTENT_IDLE");
    reg_expect(PAD_TIMEOUT, 32, "PAD_TIMEOUT");
    reg_expect(RING_LOG2, 24, "RING_LOG2");
    reg_expect(STATUS, 0, "STATUS");
    for (logic [11:0] a = IRQ_STATUS; a <= JOURNAL_INDEX; a += 4)
      reg_expect(a, 0, $sformatf("register %03x", a));
    reg_expect(JOURNAL_ECC, 0, "JOURNAL_ECC");
    reg_expect(ECC_INJECT, 0, "ECC_INJECT");
    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A");
    reg_expect(JOURNAL_MAP_B, 0, "JOURNAL_MAP_B");
    reg_expect(MAP_STATE, 0, "MAP_STATE");
    reg_expect(RELEASE, 32'h0001_0003, "RELEASE");
    reg_expect(12'h084, 0, "unlisted 084");
    reg_expect(12'hFFC, 0, "unlisted FFC");

    // each address bit flipped away from a listed register reaches no register
    foreach (rw_addrs[i])
      for (int b = 2; b < 12; b++)
        if ((rw_addrs[i] ^ (12'h1 << b)) > RELEASE)
          reg_write_word(rw_addrs[i] ^ (12'h1 << b), 32'hFFFF_FFFF);
    for (logic [11:0] a = ID; a <= RELEASE; a += 4)
      for (int b = 2; b < 12; b++)
        if ((a ^ (12'h1 << b)) > RELEASE)
          reg_expect(a ^ (12'h1 << b), 0, $sformatf("unlisted %03x", a ^ (12'h1 << b)));
    reg_expect(CTRL, 0, "CTRL after writes to unlisted addresses");
    reg_expect(CKPT_INTERVAL, 4, "CKPT_INTERVAL after writes to unlisted addresses");
    reg_expect(EXTENT_TARGET, 256, "EXTENT_TARGET after writes to unlisted addresses");
    reg_expect(EXTENT_IDLE, 64, "EXTENT_IDLE after writes to unlisted addresses");
    reg_expect(PAD_TIMEOUT, 32, "PAD_TIMEOUT after writes to unlisted addresses");
    reg_expect(RING_LOG2, 24, "RING_LOG2 after writes to unlisted addresses");
    reg_expect(IRQ_ENABLE, 0, "IRQ_ENABLE after writes to unlisted addresses");
    reg_expect(JOURNAL_INDEX, 0, "JOURNAL_INDEX after writes to unlisted addresses");
    reg_expect(ECC_INJECT, 0, "ECC_INJECT after writes to unlisted addresses");
    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A after writes to unlisted addresses");
    reg_expect(JOURNAL_MAP_B, 0, "JOURNAL_MAP_B after writes to unlisted addresses");

    // writable bits, and writes that must be ignored
    foreach (rw_addrs[i]) begin
      reg_read(rw_addrs[i], data);
      reg_write_word(rw_addrs[i], 32'hFFFF_FFFF);
      reg_expect(rw_addrs[i], rw_masks[i] == 0 ? data : rw_masks[i], $sformatf("register %03x after all ones", rw_addrs[i]));
      reg_write_word(rw_addrs[i], 32'h0);
      reg_expect(rw_addrs[i], rw_masks[i] == 0 ? data : 0, $sformatf("register %03x after zero", rw_addrs[i]));
    end
    reg_write_word(12'h084, 32'hFFFF_FFFF);
    reg_expect(12'h084, 0, "unlisted 084 after a write");
    reg_write_word(RING_LOG2, 24);
    reg_write_word(CTRL, 0);

    // the map ignores writes while the ring holds segments
    configure(0, 0, 64, 32);
    reg_write_word(CTRL, 1);
    send(1, 4, 4);
    wait_link_idle();
    while (write_beats < model.write_end_beat() || core_cycle - last_activity < 50)
      @(posedge clk_core);
    reg_write_word(JOURNAL_MAP_A, 32'h0008_1603);
    reg_write_word(JOURNAL_MAP_B, 32'h0008_2607);
    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A written while the ring holds segments");
    reg_expect(JOURNAL_MAP_B, 0, "JOURNAL_MAP_B written while the ring holds segments");
    reg_expect(MAP_STATE, 0, "MAP_STATE after map writes while the ring holds segments");
    reg_write_word(CTRL, 0);
    wait_quiet(200);
    check_state(1);

    // a mapped index between two commits does not count towards CKPT_INTERVAL
    if (model.write_end_beat() != model.ckpt_beat)
      fail("ring holds segments before the journal map is written");
    mapped_index = model.index_after(model.journal_next);
    map = {22'h0, 1'b1, 9'(mapped_index)};
    reg_write_word(JOURNAL_MAP_A, map);
    model.map_write(0, map);
    reg_expect(JOURNAL_MAP_A, map, "JOURNAL_MAP_A written with the ring empty");
    configure(3, 1, 64, 32);
    counts_seen = "";
    for (int commit = 1; commit <= 6; commit++) begin
      send(1, 4, 12);
      wait_commits(model.commits + 1);
      step = $sformatf("after commit %0d with CKPT_INTERVAL 3 and journal record %0d mapped out", commit, mapped_index);
      reg_expect(CKPT_SEQ, model.ckpt_seq, {"CKPT_SEQ ", step});
      reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), {"CKPT_BEAT ", step});
      reg_expect(COUNTS, model.counts(), {"COUNTS ", step});
      counts_seen = {counts_seen, $sformatf(" %08x", model.counts())};
    end
    check_state(6);
    $display("[%0t] journal record %0d mapped out by the host, CKPT_INTERVAL 3: COUNTS after each commit%s, CKPT_SEQ %08x",
             $time, mapped_index, counts_seen, model.ckpt_seq);

    // the last commit was a checkpoint, so the ring is empty and the map can be cleared
    reg_write_word(JOURNAL_MAP_A, 0);
    model.map_write(0, 0);
    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A cleared with the ring empty");
    reg_expect(MAP_STATE, 0, "MAP_STATE after the map is cleared");

    // interval 0 counts as 1, target 0 counts as 1
    irq_enable = 32'h4;
    reg_write_word(IRQ_ENABLE, irq_enable);
    configure(0, 0, 64, 32);
    send(30, 4, 12);
    wait_quiet(200);
    check_state(4);

    // each kind of sequence error, followed by retransmission
    configure(2, 300, 64, 32);
    for (int kind = 1; kind <= 6; kind++) begin
      send(6, 4, 20);
      link_error = kind;
      wait_quiet(200);
      if (link_retx_taken != kind)
        fail($sformatf("no retransmission requested after sequence error %0d", kind));
      check_state(1);
      if (!reg_irq)
        fail("reg_irq low with SEQ set and enabled");
    end
    // a duplicate is dropped without an error
    send(4, 4, 20);
    link_error = 7;
    wait_quiet(200);
    check_state(1);

    // ones written to the other bits leave SEQ set
    reg_write_word(IRQ_STATUS, 32'h7B);
    model.irq_status &= ~32'h7B;
    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after clearing every bit but SEQ", irq_care());
    if (!reg_irq)
      fail("reg_irq low with SEQ still set and enabled");

    reg_write_word(SEQ_ERRORS, 1);
    model.seq_errors = 0;
    reg_write_word(IRQ_STATUS, 32'h7F);
    model.irq_status = 0;
    reg_expect(SEQ_ERRORS, 0, "SEQ_ERRORS after a write");
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS after clearing every bit");

    // a lone last word gets a filler after the pad timeout, a word in time does not
    configure(2, 16, 400, 40);
    link_gap_cycles = 80;
    seq = link_next_seq;
    send(3, 5, 5);
    wait_quiet(500);
    link_gap_cycles = 0;
    expect_pad(seq, 1);
    expect_pad(seq + 2, 1);
    seq = link_next_seq;
    send(2, 5, 5);
    wait_quiet(500);
    expect_pad(seq, 0);
    link_gap_cycles = 20;
    seq = link_next_seq;
    send(2, 5, 5);
    wait_quiet(500);
    link_gap_cycles = 0;
    expect_pad(seq, 0);
    check_state(2);

    // a pause inside a segment inserts no filler
    link_pause_inside = 1;
    send(2, 7, 7);
    wait_quiet(500);
    check_state(2);

    // a run of even segments after an odd one gets a filler once 128 beats pass without an aligned end
    configure(2, 256, 64, 32);
    seq = link_next_seq;
    link_len_of[seq] = 5;
    for (int i = 1; i < 8; i++)
      link_len_of[seq + i] = 254;
    send(8, 254, 254);
    wait_quiet(300);
    check_state(2);

    // the journal forces a checkpoint at 511 records and wraps, with the last channel reporting two pages
    // in consecutive cycles
    configure(1023, 1, 64, 32);
    flash_done_pairs[3] = 1;
    send(530, 4, 4);
    wait_quiet(300);
    flash_done_pairs[3] = 0;
    check_state(6);
    for (int i = 0; i < 4; i++)
      check_journal($urandom_range(0, 511));

    // a register read of the journal stepped across a rewind
    hits = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      register_read_at_rewind(offset, hit);
      hits += hit;
    end
    if (hits == 0)
      fail("no register read of the journal reached it in a rewind cycle");
  endtask

  task automatic test_backpressure();
    int latencies[16] = '{1, 16, 2, 9, 3, 15, 4, 12, 5, 8, 6, 13, 7, 11, 10, 14};
    configure(2, 24, 64, 32);
    dram_wr_pct = 70;
    dram_rd_pct = 60;
    link_valid_pct = 75;
    flash_ready_mode = '{1, 1, 1, 1};
    flash_ready_pct = 60;
    flash_done_max = 40;
    foreach (latencies[i]) begin
      dram_latency = latencies[i];
      if (i == 8) begin
        configure(5, 100, 50, 20);
        flash_ready_mode = '{2, 1, 0, 1};
      end
      send(12 + $urandom_range(0, 8), 4, i % 4 == 0 ? 254 : 40);
      wait_quiet(200);
      model.resolve_all();
      if (!model.all_committed())
        fail($sformatf("latency %0d: stream not committed", dram_latency));
      if (i % 5 == 4)
        check_state(2);
    end
    check_state(4);
  endtask

  task automatic test_ring();
    logic [31:0] data;
    longint words;
    int to_wrap;
    reg_write_word(RING_LOG2, 10);
    reg_expect(RING_LOG2, 10, "RING_LOG2");
    model.ring_log2 = 10;
    model.loose_checkpoints = 1;
    link_next_seq = 32'hFFFF_FF80;

    // the descriptor table fills while reads are held
    reg_write_word(CTRL, 1);
    send(300, 4, 4);
    while (words_accepted < 4 * 256)
      @(posedge clk_in);
    core_cycles(600);
    words = words_accepted;
    core_cycles(300);
    if (words != words_accepted || words > 4 * 256 + 32)
      fail($sformatf("the link still moves with the descriptor table full, %0d words accepted", words_accepted));
    $display("[%0t] %0d words accepted with reads held", $time, words_accepted);
    reg_expect(COUNTS, 256, "COUNTS with the descriptor table full", 32'h1FF);
    reg_expect(OLDEST_SEQ, model.oldest_seq, "OLDEST_SEQ with the descriptor table full");
    reg_write_word(RING_LOG2, 12);
    reg_expect(RING_LOG2, 10, "RING_LOG2 written while the ring holds data");
    reg_write_word(CTRL, 0);
    wait_quiet(300);
    check_state(2);

    // the ring fills with flash held back and a checkpoint interval that never comes
    configure(1000, 256, 64, 32);
    flash_hold_done = 1;
    send(40, 200, 254);
    core_cycles(4000);
    reg_read(STATUS, data);
    if (!data[4])
      fail($sformatf("STATUS %08x does not show the ring full", data));
    flash_hold_done = 0;
    wait_quiet(300);
    check_state(8);
    check_last_checkpoint();

    // extents of several segments across the end of the ring, from six-word segments in 18-beat
    // extents, shifted by a four-word segment when one would end at the wrap
    configure(1000, 16, 64, 32);
    reg_read(WRITE_BEAT, data);
    to_wrap = 1024 - data[9:0];
    if (to_wrap % 18 == 0)
      link_len_of[link_next_seq] = 4;
    send((to_wrap + 40) / 3, 6, 6);
    wait_quiet(300);
    check_state(4);
  endtask

  // without exact checkpoints, the registers must name the last record that carries the flag
  task automatic check_last_checkpoint();
    logic [31:0] first, last, start, finish, ckpt_seq, ckpt_beat;
    int index;
    reg_read(CKPT_SEQ, ckpt_seq);
    reg_read(CKPT_BEAT, ckpt_beat);
    index = model.journal_next;
    for (int i = 0; i < 32; i++) begin
      index = (index + JOURNAL_DEPTH - 1) % JOURNAL_DEPTH;
      read_journal(index, first, last, start, finish);
      if (start[31]) begin
        if (last !== ckpt_seq || finish[23:0] !== ckpt_beat[23:0])
          fail($sformatf("CKPT_SEQ %08x and CKPT_BEAT %06x, last checkpoint record %0d ends at %08x, %06x",
                         ckpt_seq, ckpt_beat, index, last, finish[23:0]));
        return;
      end
    end
    fail("no checkpoint among the last 32 journal records");
  endtask

  // dram ports ready at alternate edges

  // Short segments are recorded with both readies high before the edges of one parity only. Long
  // segments then fill the path with reads held, and each port must take a beat every two cycles.
  task automatic dram_alternate_part(int parity, int latency);
    string edges;
    longint beats;
    longint first_read;
    longint write_cycles;
    longint read_cycles;

    edges = parity == 0 ? "even" : "odd";
    wait_quiet(100);
    dram_ready_parity = parity;
    dram_latency = latency;
    $display("[%0t] CASE dram readies high before %s core edges only, latency %0d", $time, edges, latency);
    configure(4, 32, 64, 32);
    send(100, 4, 60);
    wait_quiet(200);
    check_state(2);

    configure(4, 64, 64, 32);
    reg_write_word(CTRL, 1);
    beats = write_beats;
    first_read = read_beats;
    send(4, 254, 254);
    while (write_beats <= beats + 500)
      @(posedge clk_core);
    write_cycles = write_cycle_at[beats + 500] - write_cycle_at[beats + 100];
    wait_link_idle();
    while (core_cycle - last_activity < 100)
      @(posedge clk_core);
    if (read_beats != first_read)
      fail("dram read requested while READ_HOLD is set");
    reg_write_word(CTRL, 0);
    while (read_beats <= first_read + 400)
      @(posedge clk_core);
    read_cycles = read_cycle_at[first_read + 400] - read_cycle_at[first_read];
    $display("[%0t] readies before %s edges: 400 beats written in %0d core cycles, 400 read in %0d", $time, edges,
             write_cycles, read_cycles);
    if (write_cycles > 800)
      fail($sformatf("400 beats written in %0d core cycles with dram_wr_ready high before %s edges only, above 800",
                     write_cycles, edges));
    if (read_cycles > 800)
      fail($sformatf("400 beats read in %0d core cycles with dram_rd_req_ready high before %s edges only, above 800",
                     read_cycles, edges));
    wait_quiet(200);
    check_state(2);
  endtask

  task automatic test_dram_alternate();
    dram_offer_strict = 1;
    dram_offer_bound = 8;
    dram_alternate_part(0, 16);
    dram_alternate_part(1, 9);
  endtask

  // sequence errors

  // Segments s to s + 3 are accepted, a word without in_sop asks for s + 4, and the link answers with
  // the header of s + 4 spoilt and goes on to s + 9. That header ends the drop and is an error itself.
  task automatic resent_header_round(int length);
    int unsigned seq;
    int taken;
    int waited;
    string what;

    what = length < 0 ? "with in_eop on its header" : $sformatf("with length field %0d", length);
    reg_write_word(SEQ_ERRORS, 0);
    model.seq_errors = 0;
    seq = link_next_seq;
    $display("[%0t] CASE segment %08x resent %s after a word without in_sop", $time, seq + 4, what);
    send(4, 4, 12);
    wait_link_idle();

    // IRQ_STATUS.SEQ is cleared while the first request waits, so that only the resent header can set it
    link_bad_length = length;
    link_error_after_retx = 8;
    taken = link_retx_taken;
    link_retx_hold = 1;
    link_error = 6;
    send(6, 4, 12);
    waited = 0;
    while (!in_retx_valid && waited < 300) begin
      @(posedge clk_in);
      waited++;
    end
    if (!in_retx_valid || in_retx_seq !== seq + 4)
      fail($sformatf("in_retx_valid %b, in_retx_seq %08x after a word without in_sop, expected a request for segment %08x",
                     in_retx_valid, in_retx_seq, seq + 4));
    reg_write_word(IRQ_STATUS, 32'h4);
    model.irq_status &= ~32'h4;
    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS with SEQ cleared after a word without in_sop", 32'h4);
    link_retx_hold = 0;
    while (link_retx_taken == taken)
      @(posedge clk_in);
    link_retx_hold = 1;
    wait_link_idle();
    waited = 0;
    while (!in_retx_valid && waited < 300) begin
      @(posedge clk_in);
      waited++;
    end

    reg_expect(SEQ_ERRORS, 2, $sformatf("SEQ_ERRORS after segment %08x was resent %s", seq + 4, what));
    reg_expect(IRQ_STATUS, 32'h4, $sformatf("IRQ_STATUS after segment %08x was resent %s", seq + 4, what), 32'h4);
    if (!in_retx_valid || in_retx_seq !== seq + 4)
      fail($sformatf("in_retx_valid %b, in_retx_seq %08x after segment %08x was resent %s, expected a request for it",
                     in_retx_valid, in_retx_seq, seq + 4, what));
    reg_expect(EXPECTED_SEQ, seq + 4, $sformatf("EXPECTED_SEQ after segment %08x was resent %s", seq + 4, what));

    // wait_quiet alone could return before the link has taken the request
    taken = link_retx_taken;
    link_retx_hold = 0;
    while (link_retx_taken == taken)
      @(posedge clk_in);
    wait_quiet(200);
    check_state(2);
  endtask

  task automatic test_resent_header();
    int lengths[5] = '{0, 3, 255, 1, -1};
    configure(2, 16, 64, 32);
    irq_enable = 32'h4;
    reg_write_word(IRQ_ENABLE, irq_enable);
    foreach (lengths[i])
      resent_header_round(lengths[i]);
  endtask

  // dram fault before the first header

  // A dram fault comes after a core reset, before the link has sent a word. It must request nothing,
  // and the stream then starts at any number.
  task automatic fault_before_header(string when, int unsigned seq);
    int requests;
    logic [31:0] data;

    $display("[%0t] CASE dram fault before the first header after %s, stream from %08x", $time, when, seq);
    requests = retx_rises;
    link_retx_hold = 1;
    reg_expect(STATUS, 0, $sformatf("STATUS after %s", when), 32'h8);
    @(negedge clk_core);
    dram_fault = 1'b1;
    drain_begin(0);
    model.dram_fault();
    while (!dram_init_req)
      @(posedge clk_core);
    wait_handshakes();
    model.irq_status |= 32'h8;
    repeat (200)
      @(posedge clk_in);
    if (retx_rises != requests || in_retx_valid)
      fail($sformatf("retransmission request from %08x after a dram fault before the first header after %s",
                     in_retx_seq, when));
    reg_read(STATUS, data);
    if (data[3] || data[2])
      fail($sformatf("STATUS reads %08x after the recovery from a dram fault before the first header after %s, expected bits 3 and 2 clear",
                     data, when));
    link_retx_hold = 0;
    link_restart(seq);
    configure(3, 16, 64, 32);
    send(30, 4, 40);
    wait_quiet(300);
    check_state(2);
  endtask

  task automatic test_fault_before_header();
    fault_before_header("power-up", 32'h7000_0000);
    send(20, 4, 40);
    wait_quiet(200);
    core_reset_quiet();
    fault_before_header("a core reset", 32'hFFFF_FFFE);
  endtask

  // replay cut short

  // Each six-word segment is an extent. After the third commit from the checkpoint, the fourth extent
  // is sent with its page reports held, and a flash fault on channel 1 starts a replay, which a second
  // fault cuts before its first commit. The replayed commits must leave OLDEST_SEQ at the held segment.
  task automatic test_cut_replay();
    int unsigned seq;
    int unsigned expected;
    int unsigned commits;
    longint base;

    configure(1, 1, 0, 32);
    send(1, 6, 6);
    wait_commits(model.commits + 1);
    configure(100, 1, 0, 32);
    seq = link_next_seq;
    send(3, 6, 6);
    wait_commits(model.commits + 3);
    base = model.extent_base;
    flash_hold_done = 1;
    send(1, 6, 6);
    while (model.page_number[0] < base + 4 || model.page_number[1] < base + 4 || model.page_number[2] < base + 4 ||
           model.page_number[3] < base + 4)
      @(posedge clk_nand);
    core_cycles(100);
    reg_expect(OLDEST_SEQ, seq + 3, $sformatf("OLDEST_SEQ with segment %08x sent and unreported", seq + 3));
    $display("[%0t] CASE segments %08x to %08x committed, %08x held, two flash faults on channel 1", $time, seq, seq + 2,
             seq + 3);

    quiet_commits();
    #(1.0);
    nand_fault[1] = 1'b1;
    drain_begin(1);
    model.flash_fault();
    flash_hold_done = 1;
    release_commits();
    wait_handshakes();
    model.irq_status |= 32'h8;

    // the reports stay held, so the replay cannot commit
    for (int k = 0; k < 4; k++)
      init_count_at_fault[k] = flash_init_count[k];
    while (!nand_wr_valid[1])
      @(posedge clk_nand);
    #(1.0);
    if (model.committed_number != base)
      fail("the replay committed before the second flash fault");
    nand_fault[1] = 1'b1;
    drain_begin(1);
    model.flash_fault();
    done_limit = '{default: base};
    release_commits();
    wait_handshakes();

    // one commit at a time
    commits = model.commits;
    for (int i = 1; i <= 4; i++) begin
      done_limit = '{default: base + i};
      while (model.commits < commits + i)
        @(posedge clk_core);
      core_cycles(20);
      expected = i < 4 ? seq + 3 : seq + 4;
      reg_expect(OLDEST_SEQ, expected, i < 4 ?
                 $sformatf("OLDEST_SEQ after the replayed commit of segment %08x", seq + i - 1) :
                 $sformatf("OLDEST_SEQ after the commit of segment %08x", seq + 3));
    end
    done_limit = '{default: -1};
    wait_quiet(300);
    check_state(4);
  endtask

  // map-out rounds

  // The rounds below follow the older rounds of their runs; +added_only skips the older rounds, and
  // +no_map_rounds gives the runs of the release 1.3 bench.
  bit added_only = 0;
  bit map_rounds = 1;

  function automatic int position_index(int position);
    int index;
    index = model.index_after(model.ckpt_record);
    for (int i = 1; i < position; i++)
      index = model.index_after(index);
    return index;
  endfunction

  function automatic logic [31:0] map_pair(int first, bit first_valid, int second, bit second_valid);
    return {12'h0, second_valid, 9'(second), first_valid, 9'(first)};
  endfunction

  // a one-segment checkpoint empties the ring, so that the map can be written
  task automatic empty_ring();
    configure(1, 1, 64, 32);
    send(1, 4, 12);
    wait_commits(model.commits + 1);
    if (model.write_end_beat() != model.ckpt_beat)
      fail("ring holds segments after a one-segment checkpoint");
  endtask

  task automatic write_map(logic [31:0] pair_a, logic [31:0] pair_b, string what);
    reg_write_word(JOURNAL_MAP_A, pair_a);
    model.map_write(0, pair_a);
    reg_write_word(JOURNAL_MAP_B, pair_b);
    model.map_write(1, pair_b);
    reg_expect(JOURNAL_MAP_A, pair_a, {"JOURNAL_MAP_A ", what});
    reg_expect(JOURNAL_MAP_B, pair_b, {"JOURNAL_MAP_B ", what});
    reg_expect(MAP_STATE, model.map_state(), {"MAP_STATE ", what}, model.map_state_mask());
  endtask

  // Stuck cells in bank 0 fail the record at each listed position after the checkpoint, one failure
  // for each entry, met by fetches in normal reading of the segments of 4, 4 and 6 words. With
  // replay_first the first failure is met instead by the commit read of a replay after a flash fault
  // on channel 1, with the cells posted once the replay has sent the record's pages. The cells move
  // to the next position's index during a recovery, and are let go in the last recovery when that
  // index is not mapped. With side_resets the register port and then the link are reset in the first
  // recovery, and the map registers must keep their values.
  task automatic stuck_series(string what, int positions[$], output int indices[$], input bit replay_first = 0,
                              input int interval = 100, input bit clear_full = 0, input bit side_resets = 0);
    int unsigned seq;
    longint bounds[7];
    int lengths[6];
    int segments;
    int count;
    int index;
    int next;
    int rises;
    int requests;
    int inits;
    int waited;
    logic [31:0] data;

    count = positions.size();
    indices.delete();
    empty_ring();
    configure(interval, 1, 64, 32);
    clear_journal_counts();
    irq_enable = 32'h1C0;
    reg_write_word(IRQ_ENABLE, irq_enable);
    for (int k = 0; k < 4; k++)
      init_count_at_fault[k] = flash_init_count[k];
    rises = init_rises;
    requests = retx_rises;
    inits = dram_init_count;
    deferred.delete();

    // even lengths and one-beat targets, so that every segment ends its own extent
    if (replay_first) begin
      segments = 6;
      lengths = '{40, 50, 60, 120, 160, 200};
    end else begin
      segments = 3;
      lengths = '{4, 4, 6, 0, 0, 0};
    end
    seq = link_next_seq;
    bounds[0] = model.ckpt_beat;
    for (int i = 0; i < segments; i++) begin
      link_len_of[seq + i] = lengths[i];
      bounds[i + 1] = bounds[i] + (lengths[i] + 1) / 2;
    end

    // first failure
    index = position_index(positions[0]);
    if (!replay_first) begin
      stick_pair(index, 0);
      model.journal_upset(index, bounds[positions[0] - 1], bounds[positions[0]], 1);
      reports_off = 1;
      dram_fault_window = 1;
      dram_init_hold = 1;
      link_retx_hold = 1;
      send(3, 4, 6);
    end else begin
      longint base;
      for (int i = 0; i < 3; i++) begin
        send(1, 4, 254);
        wait_commits(model.commits + 1);
      end

      // channel 3 reports the replayed pages before the bad record's only
      base = model.extent_base;
      done_limit[3] = base + positions[0] - 1;
      send(3, 4, 254);
      flash_fault_on(1);
      model.irq_status |= 32'h8;
      while (model.committed_number < base + positions[0] - 1 || model.page_number[3] < base + positions[0] ||
             pending_done[3].size() == 0 || model.done_number[0] < base + positions[0] ||
             model.done_number[1] < base + positions[0] || model.done_number[2] < base + positions[0])
        @(posedge clk_nand);
      core_cycles(40);
      stick_pair(index, 0);
      model.journal_upset(index, bounds[positions[0] - 1], bounds[positions[0]], 1);
      reports_off = 1;
      dram_fault_window = 1;
      dram_init_hold = 1;
      link_retx_hold = 1;
      @(posedge clk_nand);
      #(1.0);
      nand_done[3] = 1'b1;
      void'(pending_done[3].pop_front());
      pages_done++;
      done_limit[3] = -1;
    end

    for (int failure = 1; failure <= count; failure++) begin
      indices.push_back(index);
      waited = 0;
      while ((init_rises < rises + failure || model.journal_fault_pending) && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 20000)
        fail($sformatf("no dram-fault recovery %0d within 20000 core cycles, journal record %0d, %s", failure, index,
                       what));
      model.journal_count(2, 1);
      model.journal_failure(index);
      stuck_recovery_registers(failure, what);

      // MAP_FULL cleared, so that the next failure must set it again
      if (clear_full && model.irq_status[8]) begin
        reg_write_word(IRQ_STATUS, 32'h100);
        model.irq_status &= ~32'h100;
        defer_expect(IRQ_STATUS, model.irq_status, $sformatf("IRQ_STATUS with MAP_FULL cleared in recovery %0d from %s",
                     failure, what), irq_care() & ~32'h20);
      end

      // the resets are applied while the link holds the request of the recovery
      if (side_resets && failure == 1) begin
        @(posedge clk_reg);
        #(3.0);
        rst_reg_n = 1'b0;
        repeat (2) @(posedge clk_reg);
        #(5.0);
        rst_reg_n = 1'b1;
        reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after rst_reg_n in recovery 1 from %s", what),
                   model.map_state_mask());
        reg_expect(JOURNAL_MAP_A, model.map_register(0), $sformatf("JOURNAL_MAP_A after rst_reg_n in recovery 1 from %s",
                   what));
        reg_expect(JOURNAL_MAP_B, model.map_register(1), $sformatf("JOURNAL_MAP_B after rst_reg_n in recovery 1 from %s",
                   what));
        @(posedge clk_in);
        #(0.9);
        rst_in_n = 1'b0;
        model.link_reset(reset_window);
        repeat (3) @(posedge clk_in);
        #(1.1);
        rst_in_n = 1'b1;
        reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after rst_in_n in recovery 1 from %s", what),
                   model.map_state_mask());
        reg_expect(JOURNAL_MAP_A, model.map_register(0), $sformatf("JOURNAL_MAP_A after rst_in_n in recovery 1 from %s",
                   what));
        reg_expect(JOURNAL_MAP_B, model.map_register(1), $sformatf("JOURNAL_MAP_B after rst_in_n in recovery 1 from %s",
                   what));
      end

      take_request(failure, what);
      if (failure < count) begin
        next = position_index(positions[failure]);
        if (next != index) begin
          stick_pair(index, 0, 1);
          stick_pair(next, 0);
        end
      end else begin
        if (!model.mapped(index))
          stick_pair(index, 0, 1);
        model.journal_fault_served();
        reports_off = 0;
      end
      dram_init_hold = 0;
      wait_handshakes();
      last_activity = core_cycle;
      if (failure < count) begin
        model.irq_status |= 32'h8;
        dram_fault_window = 1;
        dram_init_hold = 1;
        index = next;
        model.journal_upset(index, bounds[positions[failure] - 1], bounds[positions[failure]], 1);
      end
    end

    // recording goes on: no further recovery while the link resends and every segment commits
    waited = 0;
    while (init_rises == rises + count && waited < 20000 && (core_cycle - last_activity < 300 ||
           link_segments_left != 0 || link_queue.size() > 0 || read_queue.size() > 0)) begin
      @(negedge clk_core);
      waited++;
    end
    if (init_rises != rises + count) begin
      reg_read(CKPT_SEQ, data);
      fail($sformatf("dram-fault recovery %0d after %s: recording stops, CKPT_SEQ reads %08x", init_rises - rises, what,
                     data));
    end
    link_retx_hold = 0;
    settle_deferred();
    wait_quiet(300);
    if (dram_init_count - inits != count || retx_rises - requests != count + side_resets)
      fail($sformatf("%0d dram reinitializations and %0d retransmission requests after %s, expected %0d and %0d",
                     dram_init_count - inits, retx_rises - requests, what, count, count + side_resets));
    for (int k = 0; k < 4; k++)
      if (flash_init_count[k] - init_count_at_fault[k] != count + replay_first)
        fail($sformatf("nand%0d reinitialized %0d times after %s, expected %0d", k,
                       flash_init_count[k] - init_count_at_fault[k], what, count + replay_first));
    model.irq_status |= 32'h8;
    check_state(segments + 1);
    $display("[%0t] %s: %0d recoveries, %0d retransmission requests, MAP_STATE %08x, JOURNAL_MAP_A %08x, JOURNAL_MAP_B %08x, IRQ_STATUS %03x",
             $time, what, init_rises - rises, retx_rises - requests, model.map_state(), model.map_register(0),
             model.map_register(1), model.irq_status);
  endtask

  // A host write maps the index on which the pointers stand, together with the one two further on, and
  // a second write frees that one: the next records pass the first index and use the second.
  task automatic map_write_round();
    int stand;
    int ahead;
    logic [31:0] map;

    empty_ring();
    stand = model.journal_next;
    ahead = (stand + 2) % JOURNAL_DEPTH;
    write_map(map_pair(stand, 1, ahead, 1), 0, "written with the ring empty");
    if (model.journal_next != (stand + 1) % JOURNAL_DEPTH)
      fail($sformatf("the model does not move the append point from mapped journal record %0d", stand));
    map = map_pair(stand, 1, ahead, 0);
    write_map(map, 0, "written again with its second entry freed");
    configure(100, 1, 64, 32);
    send(3, 4, 4);
    wait_commits(model.commits + 3);
    if (model.journal_next != (stand + 4) % JOURNAL_DEPTH)
      fail($sformatf("the model puts three records after mapped journal record %0d elsewhere than %0d to %0d", stand,
                     (stand + 1) % JOURNAL_DEPTH, (stand + 3) % JOURNAL_DEPTH));
    check_state(4);
    if (model.journal[stand].valid)
      check_journal(stand);
    expect_journal_ecc($sformatf("after the records around mapped journal record %0d were read", stand));
    $display("[%0t] journal record %0d mapped by the host under the pointers, record %0d mapped and freed: records at %0d to %0d, COUNTS %08x",
             $time, stand, ahead, (stand + 1) % JOURNAL_DEPTH, (stand + 3) % JOURNAL_DEPTH, model.counts());
    empty_ring();
    write_map(0, 0, "cleared with the ring empty");
  endtask

  // Four map entries, two of them naming one index, leave 508 free indices after the checkpoint's
  // record, and 507 indices make a checkpoint. Page reports are held once 300 records are committed,
  // so that the journal fills and closed extents wait to be staged. The reports are then let through
  // up to the commit that takes the checkpoint, and no further, so that staging resumes with records
  // waiting and no commit between them. The mapped pair follows the checkpoint's old record, which is
  // where staging resumes.
  task automatic full_journal_round();
    int checkpoint_index;
    int far;
    int limit;
    int capacity;
    int checkpoint_records;
    int last_index;
    int unsigned seq;
    longint base;
    longint words;
    longint waiting_beats;
    logic [31:0] data;
    string what;

    empty_ring();
    checkpoint_index = model.ckpt_record;
    far = (checkpoint_index + 256) % JOURNAL_DEPTH;
    write_map(map_pair((checkpoint_index + 1) % JOURNAL_DEPTH, 1, (checkpoint_index + 2) % JOURNAL_DEPTH, 1),
              map_pair((checkpoint_index + 2) % JOURNAL_DEPTH, 1, far, 1),
              "written with four entries, two naming one index");
    limit = 511 - model.map_count();
    capacity = 0;
    checkpoint_records = 0;
    for (int distance = 1; distance < JOURNAL_DEPTH; distance++)
      if (!model.mapped((checkpoint_index + distance) % JOURNAL_DEPTH)) begin
        capacity++;
        if (distance <= limit)
          checkpoint_records++;
      end
    what = $sformatf("journal record %0d the checkpoint's, %0d, %0d (twice) and %0d mapped", checkpoint_index,
                     (checkpoint_index + 1) % JOURNAL_DEPTH, (checkpoint_index + 2) % JOURNAL_DEPTH, far);

    configure(1023, 1, 64, 32);
    seq = link_next_seq;
    send(300, 4, 4);
    wait_commits(model.commits + 300);
    wait_quiet(300);
    reg_expect(COUNTS, model.counts(), $sformatf("COUNTS after 300 commits, %s", what));

    // the journal fills, and the link stops once extents wait to be staged
    base = model.extent_base;
    flash_hold_done = 1;
    send(capacity - 300 + 16, 4, 4);
    do begin
      words = words_accepted;
      core_cycles(1000);
    end while (words_accepted != words);
    if (link_segments_left == 0 && link_queue.size() == 0)
      fail($sformatf("the link sent every segment while the journal was full, %s", what));
    check_journal(checkpoint_index);
    last_index = model.index_before(checkpoint_index);
    model.journal[last_index].first_seq = seq + capacity - 1;
    model.journal[last_index].last_seq = seq + capacity - 1;
    model.journal[last_index].start_beat = model.beat_address(model.ckpt_beat + 2 * (capacity - 1));
    model.journal[last_index].end_beat = model.beat_address(model.ckpt_beat + 2 * capacity);
    model.journal[last_index].checkpoint = 0;
    model.journal[last_index].valid = 0;
    model.journal[last_index].checkpoint_known = 1;
    model.journal[last_index].staged = 0;
    model.journal[last_index].flip = '0;
    check_journal(last_index);
    reg_expect(COUNTS, model.counts(), $sformatf("COUNTS with the journal full, %s", what), 32'h03FF_0000);
    reg_expect(CKPT_SEQ, model.ckpt_seq, $sformatf("CKPT_SEQ with the journal full, %s", what));
    reg_read(WRITE_BEAT, data);
    waiting_beats = (data - model.beat_address(model.ckpt_beat + 2 * capacity)) & (model.ring_beats() - 1);

    // reports up to the checkpoint's commit
    for (int k = 0; k < 4; k++)
      done_limit[k] = base + checkpoint_records;
    flash_hold_done = 0;
    while (model.ckpt_record == checkpoint_index)
      @(posedge clk_core);
    if (model.ckpt_record != (checkpoint_index + limit) % JOURNAL_DEPTH)
      fail($sformatf("the model takes its checkpoint at journal record %0d, %0d after the checkpoint's record",
                     model.ckpt_record, limit));
    core_cycles(300);
    reg_expect(CKPT_SEQ, model.ckpt_seq, $sformatf("CKPT_SEQ after the commit %0d indices after the checkpoint's record, %s",
               limit, what));
    reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), $sformatf("CKPT_BEAT after the commit %0d indices after the checkpoint's record, %s",
               limit, what));
    reg_expect(COUNTS, model.counts(), $sformatf("COUNTS after the commit %0d indices after the checkpoint's record, %s",
               limit, what), 32'h03FF_0000);

    done_limit = '{default: -1};
    wait_quiet(300);
    check_state(16);
    $display("[%0t] %s: %0d records staged after the checkpoint's record, %0d beats written behind them, checkpoint at record %0d (%0d indices), CKPT_SEQ %08x",
             $time, what, capacity, waiting_beats, checkpoint_records, limit, model.ckpt_seq);
    empty_ring();
    write_map(0, 0, "cleared with the ring empty");
  endtask

  // P7: M12 with CKPT_INTERVAL 8, then a flash fault on channel 1 once three extents have committed
  // after the map-out, whose replay passes the mapped index after the checkpoint's record
  task automatic mapped_replay_round();
    int indices[$];
    int mapped_index;
    int index[3];
    logic [31:0] saved[3][4];
    logic [31:0] after[4];
    int dram_count;
    string what;

    empty_ring();
    write_map(0, 0, "cleared with the ring empty");
    stuck_series("journal record after the checkpoint's, two stuck cells of bank 0, CKPT_INTERVAL 8", '{1, 1}, indices,
                 0, 8);
    mapped_index = indices[0];
    what = $sformatf("mapped journal record %0d", mapped_index);
    if (!model.mapped(mapped_index) || model.counts() >> 16 != 3)
      fail($sformatf("the model holds %0d records after %s, expected 3", model.counts() >> 16, what));
    reg_expect(COUNTS, model.counts(), $sformatf("COUNTS before the flash fault, three commits after %s", what),
               32'h03FF_0000);
    for (int i = 0; i < 3; i++) begin
      index[i] = position_index(i + 1);
      read_journal(index[i], saved[i][0], saved[i][1], saved[i][2], saved[i][3]);
    end
    if (index[0] != (mapped_index + 1) % JOURNAL_DEPTH)
      fail($sformatf("the model puts the first record after %s at %0d", what, index[0]));
    dram_count = dram_init_count;

    send(3, 40, 60);
    flash_fault_on(1);
    wait_quiet(300);
    model.irq_status |= 32'h8;
    if (dram_init_count != dram_count)
      fail($sformatf("%0d dram-fault recoveries in a replay after %s", dram_init_count - dram_count, what));
    expect_journal_ecc($sformatf("after a replay that passes %s", what));
    for (int i = 0; i < 3; i++) begin
      read_journal(index[i], after[0], after[1], after[2], after[3]);
      if (after[0] !== saved[i][0] || after[1] !== saved[i][1] || after[2][23:0] !== saved[i][2][23:0] ||
          after[3] !== saved[i][3])
        fail($sformatf("journal record %0d reads %08x %08x %08x %08x after the replay, %08x %08x %08x %08x before it",
                       index[i], after[0], after[1], after[2], after[3], saved[i][0], saved[i][1], saved[i][2],
                       saved[i][3]));
    end
    check_state(6);
    $display("[%0t] replay after %s read records %0d, %0d and %0d and wrote them back, COUNTS %08x",
             $time, what, index[0], index[1], index[2], model.counts());
    stick_pair(mapped_index, 0, 1);
  endtask

  // a failure behind the suspect moves it, and a full map sets MAP_FULL at every failure at the suspect
  task automatic suspect_rounds();
    int indices[$];
    int checkpoint_index;

    empty_ring();
    write_map(0, 0, "cleared with the ring empty");
    stuck_series("two stuck cells of bank 0 in the third record, then in the second", '{3, 2, 2}, indices);
    if (model.mapped(indices[0]) || !model.mapped(indices[1]))
      fail($sformatf("the model maps journal record %0d and not %0d", indices[0], indices[1]));
    stick_pair(indices[1], 0, 1);

    empty_ring();
    checkpoint_index = model.ckpt_record;
    write_map(map_pair((checkpoint_index + 100) % JOURNAL_DEPTH, 1, (checkpoint_index + 101) % JOURNAL_DEPTH, 1),
              map_pair((checkpoint_index + 102) % JOURNAL_DEPTH, 1, (checkpoint_index + 103) % JOURNAL_DEPTH, 1),
              "filled by the host with the ring empty");
    stuck_series("two stuck cells of bank 0 in the third record with the map full", '{3, 3, 3}, indices, 0, 100, 1);
    empty_ring();
    write_map(0, 0, "cleared with the ring empty");
  endtask

  // a replayed commit read meets two stuck cells, and the fetch after the recovery maps the word out
  task automatic replay_commit_round();
    int indices[$];
    empty_ring();
    write_map(0, 0, "cleared with the ring empty");
    stuck_series("two stuck cells of bank 0 met first by a replayed commit read", '{2, 2}, indices, 1);
    stick_pair(indices[0], 0, 1);
  endtask

  // The register port and the link are reset with a host entry and a suspect in place, and the next
  // failure maps the suspect out. A core reset with a further suspect then clears both.
  task automatic map_reset_round();
    int indices[$];
    int index;
    int dram_count;
    int rises;
    int waited;
    int unsigned seq;

    empty_ring();
    write_map(0, map_pair((model.ckpt_record + 40) % JOURNAL_DEPTH, 1, 0, 0), "written by the host with the ring empty");
    stuck_series("two stuck cells of bank 0 in the third record, rst_reg_n and rst_in_n in the first recovery", '{3, 3},
                 indices, 0, 100, 0, 1);
    stick_pair(indices[0], 0, 1);

    // a suspect, with the link holding the request once the recovery has finished
    empty_ring();
    configure(100, 1, 64, 32);
    clear_journal_counts();
    index = position_index(3);
    seq = link_next_seq;
    link_len_of[seq] = 4;
    link_len_of[seq + 1] = 4;
    link_len_of[seq + 2] = 6;
    stick_pair(index, 0);
    model.journal_upset(index, model.ckpt_beat + 4, model.ckpt_beat + 7, 1);
    reports_off = 1;
    dram_fault_window = 1;
    link_retx_hold = 1;
    rises = init_rises;
    send(3, 4, 6);
    waited = 0;
    while ((init_rises == rises || model.journal_fault_pending) && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("no dram-fault recovery within 20000 core cycles, two stuck cells in journal record %0d", index));
    model.journal_count(2, 1);
    model.journal_failure(index);
    wait_handshakes();
    model.irq_status |= 32'h8;
    reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE with journal record %0d the suspect, before a core reset",
               index), model.map_state_mask());
    reg_expect(JOURNAL_MAP_A, model.map_register(0), "JOURNAL_MAP_A before a core reset");
    reg_expect(JOURNAL_MAP_B, model.map_register(1), "JOURNAL_MAP_B before a core reset");

    dram_count = dram_init_count;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    dram_epoch++;
    model.reset();
    orphan_early = 0;
    orphan_late = 0;
    irq_enable = 0;
    #(100.0);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    model.reset();
    while (dram_init_count == dram_count)
      @(posedge clk_core);
    wait_handshakes();
    reports_off = 0;
    link_retx_hold = 0;
    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A after a core reset with a suspect");
    reg_expect(JOURNAL_MAP_B, 0, "JOURNAL_MAP_B after a core reset with a suspect");
    reg_expect(MAP_STATE, 0, "MAP_STATE after a core reset with a suspect");
    stick_pair(index, 0, 1);
    configure(3, 16, 64, 32);
    send(20, 4, 30);
    wait_quiet(300);
    check_state(2);
    $display("[%0t] map and suspect kept through rst_reg_n and rst_in_n, cleared by rst_core_n with journal record %0d the suspect",
             $time, index);
  endtask


  // Beats held at the write port. dram_wr_ready is high at one edge and then low for runs of 2 to 7
  // edges, so that each offer waits over edges of both parities while the link keeps the ingress FIFO
  // full, and the next segment's first words reach the block while the last beat of a segment waits.
  // A waiting offer must stay on the port unchanged (the watch of each offer), every beat read back is
  // compared with the stream, and each segment keeps its own sequence number: with EXTENT_TARGET 1 an
  // extent ends at every beat-aligned segment end, and every journal record of the run is read and
  // compared, whose words hold the first and last sequence numbers of its extent (Afyon-RBC interface,
  // section Commit, journal and checkpoints).
  task automatic test_write_hold();
    int first_run[3] = '{2, 5, 7};
    int len_min[3] = '{4, 5, 16};
    int len_max[3] = '{13, 9, 60};
    int commits;
    configure(1, 1, 64, 32);
    dram_latency = 16;
    link_valid_pct = 100;
    foreach (first_run[i]) begin
      commits = model.commits;
      dram_stall_run = first_run[i];
      dram_stall_left = 0;
      send(40, len_min[i], len_max[i]);
      wait_quiet(300);
      dram_stall_run = 0;
      check_state(model.commits - commits);
      $display("[%0t] write stalls of 2 to 7 edges, segments of %0d to %0d words: %0d journal records read", $time,
               len_min[i], len_max[i], model.commits - commits);
    end
  endtask

  // in_ready after a core reset alone. The core reset ends on the third clk_core edge after the pin
  // rises, or on the fourth, and the core side of the ingress FIFO leaves reset two clk_core edges later;
  // the register whose change tells the link side that the core side is out of reset changes first at
  // the edge after that, the sixth or the seventh. in_ready rises on the fourth or fifth clk_in edge
  // counted from the first one that samples that change (Afyon-RBC interface, sections Resets and Clock
  // domain crossings). A clk_in edge within 0.1 ns of a clk_core edge may sample either way, and it is
  // counted on the side that makes the check looser.
  bit release_watch = 0;
  int release_checks = 0;
  int resets_ready_high = 0;
  int resets_nand1_read = 0;
  longint nand1_words_at_reset = 0;

  // at each core reset in mid-traffic: in_ready high, and nand1 has read words from its buffer since the
  // last core reset, and not a multiple of its 1024 buffer positions
  always @(negedge rst_core_n)
    if (started && release_watch) begin
      if (in_ready)
        resets_ready_high++;
      if ((nand_words[1] - nand1_words_at_reset) % 1024 != 0)
        resets_nand1_read++;
      nand1_words_at_reset = nand_words[1];
    end

  always @(posedge rst_core_n)
    if (started && release_watch && rst_in_n)
      check_release();

  task automatic check_release();
    realtime core_at[8];
    realtime in_at[$];
    realtime rise;
    realtime released;
    int after_sixth;
    int after_seventh;
    released = $realtime;
    rise = -1.0;
    fork
      for (int i = 1; i <= 7; i++) begin
        @(posedge clk_core);
        core_at[i] = $realtime;
      end
      while (rise < 0.0 && in_at.size() < 40) begin
        @(posedge clk_in);
        in_at.push_back($realtime);
        #(0.01);
        if (in_ready)
          rise = in_at[$];
      end
    join
    if (!rst_core_n || !rst_in_n)
      fail("a reset came while in_ready was watched after a core reset");
    if (rise < 0.0)
      fail("in_ready stays low 40 clk_in edges after the release of a core reset");
    after_sixth = 0;
    after_seventh = 0;
    foreach (in_at[i]) begin
      if (in_at[i] > core_at[6] - 0.1)
        after_sixth++;
      if (in_at[i] > core_at[7] + 0.1)
        after_seventh++;
    end
    if (after_sixth < 4)
      fail($sformatf("in_ready rose at clk_in edge %0d after the sixth clk_core edge of a core reset's release, expected edge 4 at the earliest",
                     after_sixth));
    if (after_seventh > 5)
      fail($sformatf("in_ready rose at clk_in edge %0d after the seventh clk_core edge of a core reset's release, expected edge 5 at the latest",
                     after_seventh));
    release_checks++;
    $display("[%0t] in_ready rose %0.3f ns after the release of a core reset, at clk_in edge %0d after the sixth clk_core edge",
             $time, rise - released, after_sixth);
  endtask

  // A core reset while the block holds every nandk_init_req high, in the handshakes that follow another
  // core reset. The requests fall with the reset, and after its release the block raises dram_init_req
  // and every nandk_init_req again and finishes those handshakes before any access (Afyon-RBC interface,
  // section Resets). The reset is longer than the controllers take to raise and drop their done signals,
  // so that no done signal of the abandoned handshakes reaches the block after the release.
  task automatic core_reset_in_handshake(real length_ns);
    int dram_count;
    int nand_count[4];
    wait_quiet(100);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    dram_epoch++;
    model.reset();
    orphan_early = 0;
    orphan_late = 0;
    irq_enable = 0;
    #(100.0);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    model.reset();
    while (!(nand_init_req[0] && nand_init_req[1] && nand_init_req[2] && nand_init_req[3]))
      @(posedge clk_core);
    #(1.3);
    rst_core_n = 1'b0;
    dram_epoch++;
    model.reset();
    #(1.0);
    if (dram_init_req)
      fail("dram_init_req high while rst_core_n is low");
    for (int k = 0; k < 4; k++)
      if (nand_init_req[k])
        fail($sformatf("nand%0d_init_req high while rst_core_n is low", k));
    #(length_ns - 1.0);
    dram_count = dram_init_count;
    nand_count = flash_init_count;
    rst_core_n = 1'b1;
    @(posedge clk_core);
    model.reset();
    while (dram_init_count == dram_count || flash_init_count[0] == nand_count[0] || flash_init_count[1] == nand_count[1] ||
           flash_init_count[2] == nand_count[2] || flash_init_count[3] == nand_count[3])
      @(posedge clk_core);
    wait_handshakes();
    $display("[%0t] core reset in the flash reinitialization handshakes after a core reset, all five raised again", $time);
  endtask

  // Core resets alone in mid-traffic, with an access in the first cycle after each (core_reset_pulse),
  // each released at another phase of the clocks, and in_ready checked after each release; then a core
  // reset in the reinitialization handshakes.
  task automatic test_reset_release();
    real pulses[6] = '{0.7, 13.1, 36.2, 61.5, 97.9, 150.4};
    dram_latency = 16;
    release_watch = 1;
    foreach (pulses[i]) begin
      configure(3, 16, 64, 32);
      send(60, 4, 30);
      core_cycles(500);
      core_reset_pulse(pulses[i]);
      send(20, 4, 30);
      wait_quiet(300);
      check_state(2);
      reg_write_word(DROPPED_BEATS, 0);
    end
    release_watch = 0;
    core_reset_in_handshake(500.0);
    release_watch = 1;
    configure(3, 16, 64, 32);
    send(30, 4, 30);
    wait_quiet(300);
    check_state(2);
    release_watch = 0;
    if (release_checks != $size(pulses))
      fail($sformatf("in_ready checked after %0d core resets, expected %0d", release_checks, $size(pulses)));
    $display("[%0t] %0d core resets in mid-traffic: in_ready high at %0d of them, nand1's read position not 0 at %0d",
             $time, $size(pulses), resets_ready_high, resets_nand1_read);
  endtask


  initial begin
    int seed;
    keep_going = $test$plusargs("keep_going");
    added_only = $test$plusargs("added_only");
    map_rounds = !$test$plusargs("no_map_rounds") || added_only;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test == "write_capacity")
      in_period_ns = 6.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    store = new();
    model = new(store);
    case (test)
      "read_capacity", "regs", "backpressure", "flash_fault", "ring", "ecc": watchdog_us = 3000.0;
      default: watchdog_us = 2000.0;
    endcase
    start_up();
    test_ready = 1;
  end

  task automatic finish_test();
    if (model.errors != 0)
      fail(model.first_error);
    $display("FIGURE cycles %0d", core_cycle);
    finishing = 1;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    wait (test_ready);
    if (test != "workload" && test != "read_capacity" && test != "write_capacity" && test != "ecc" &&
        test != "flash_fault" && test != "dram_fault" && test != "reset_core" && test != "reset_in" &&
        test != "reset_reg" && test != "regs" && test != "backpressure" && test != "ring")
      fail($sformatf("unknown test %s", test));
  end

  initial begin
    wait (test_ready);
    if (test == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "read_capacity") begin
      test_read_capacity();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "write_capacity") begin
      test_write_capacity();
      test_dram_alternate();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "ecc") begin
      test_ecc();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "flash_fault") begin
      if (!added_only)
        test_flash_fault();
      if (map_rounds) begin
        mapped_replay_round();
        replay_commit_round();
      end
      test_cut_replay();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "dram_fault") begin
      test_fault_before_header();
      core_reset_quiet();
      if (!added_only)
        test_dram_fault();
      if (map_rounds)
        suspect_rounds();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "reset_core") begin
      if (!added_only)
        test_reset_core();
      if (map_rounds)
        map_reset_round();
      test_reset_release();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "reset_in") begin
      test_reset_in();
      test_resent_header();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "reset_reg") begin
      test_reset_reg();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "regs") begin
      if (!added_only)
        test_regs();
      if (map_rounds) begin
        map_write_round();
        full_journal_round();
      end
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "backpressure") begin
      test_backpressure();
      test_write_hold();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "ring") begin
      test_ring();
      finish_test();
    end
  end

  // watchdog

  // the registers are dumped first, to show where the block stopped
  initial begin
    logic [31:0] data;
    automatic logic [11:0] dump[10] = '{STATUS, IRQ_STATUS, EXPECTED_SEQ, OLDEST_SEQ, CKPT_SEQ, CKPT_BEAT, WRITE_BEAT,
                             READ_BEAT, COUNTS, COMMITS};
    #1;
    #(watchdog_us * 1000.0 - 20000.0);
    if ($test$plusargs("dump"))
      foreach (dump[i]) begin
        reg_read(dump[i], data);
        $display("[%0t] register %03x reads %08x", $time, dump[i], data);
      end
    #(20000.0);
    fail($sformatf("watchdog after %0.0f us in test %s (%0d words in, %0d beats written, %0d read, %0d on nand0, %0d commits, link queue %0d)",
                   watchdog_us, test, words_accepted, write_beats, read_beats, nand_words[0], model.commits, link_queue.size()));
    $finish;
  end

endmodule
