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
  // 7 a duplicate of an earlier segment, which is no error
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
    if (started) begin
      if ((dram_init_req || dram_init_done) && (dram_wr_valid || dram_rd_req_valid))
        fail($sformatf("dram access offered during the reinitialization handshake (init_req %b, init_done %b)",
                       dram_init_req, dram_init_done));
      if (!rst_core_n && (dram_wr_valid || dram_rd_req_valid))
        fail("dram access offered while rst_core_n is low");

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
        else begin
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
            if (release_cycle >= 0 && core_cycle + 1 > release_cycle + 6)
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

      dram_wr_ready <= !dram_hold_writes && ($urandom_range(1, 100) <= dram_wr_pct);
      dram_rd_req_ready <= $urandom_range(1, 100) <= dram_rd_pct;
    end
  end

  // flash controllers

  int flash_ready_mode[4] = '{default: 0};
  int flash_ready_pct = 100;
  int flash_done_min = 1;
  int flash_done_max = 6;
  bit flash_hold_done = 0;
  bit done_held[4] = '{default: 1'b0};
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
  longint nand_beat_cycle[longint];
  longint nand_beats_out = 0;
  int kill_edges = -1;
  bit kill_reinit[4] = '{default: 1'b0};
  int pages_done = 0;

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
          nand_words[k]++;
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

        if (!flash_hold_done && !done_held[k] && pending_done[k].size() > 0 && pending_done[k][0] <= nand_cycle &&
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
    for (int i = 1; i <= journal_records; i++)
      if (model.commits >= i)
        check_journal((model.journal_next - i + JOURNAL_DEPTH) % JOURNAL_DEPTH);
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
    dram_latency = 16;
    latency_watch = 1;
    reg_write_word(CTRL, 1);
    send(33, 254, 254);
    wait_link_idle();
    while (write_beats < model.write_end_beat() || core_cycle - last_activity < 100)
      @(posedge clk_core);
    if (read_beats != 0)
      fail("dram read requested while READ_HOLD is set");
    $display("[%0t] %0d beats in dram, releasing reads", $time, write_beats);
    first_read = read_beats;
    reg_write_word(CTRL, 0);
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
  task automatic journal_inject(int bank, int first, int second, output int index);
    logic [31:0] word;
    string flips;
    word = 32'h1 | (first << 8) | (bank << 28);
    if (second >= 0)
      word |= (second << 16) | (32'h1 << 24);
    flips = second >= 0 ? $sformatf("bits %0d and %0d", first, second) : $sformatf("bit %0d", first);
    reg_write_word(ECC_INJECT, word);
    model.arm_injection(bank, first, second);
    reg_expect(ECC_INJECT, word, "ECC_INJECT while armed");
    send(1, 4, 12);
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

  task automatic test_flash_fault();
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
    for (int i = 0; i < 6; i++) begin
      logic [31:0] first;
      int index;
      index = (model.ckpt_record + 1 + i % model.committed_after_checkpoint()) % JOURNAL_DEPTH;
      reg_write_word(JOURNAL_INDEX, index);
      reg_read(JOURNAL_FIRST, first);
      if (first !== model.journal[index].first_seq)
        fail($sformatf("JOURNAL_FIRST of record %0d reads %08x during the replay, expected %08x", index, first,
                       model.journal[index].first_seq));
    end
    while (model.committed_number - model.extent_base < 1)
      @(posedge clk_nand);
    if (model.committed_after_checkpoint() < 3)
      fail("the replay took a checkpoint before the second fault");
    flash_fault_on(0);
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
  endtask

  task automatic test_dram_fault();
    int inits;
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

  task automatic expect_pad(int unsigned seq, bit pad);
    model.resolve_all();
    if (!model.pad_after.exists(seq))
      fail($sformatf("segment %08x does not end in the low half of a beat", seq));
    else if (model.pad_after[seq] != pad)
      fail($sformatf("segment %08x %s", seq, pad ? "waited alone without a filler" : "got a filler, though the next word came in time"));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    int unsigned seq;
    int unsigned rw_masks[12] = '{32'h1, 32'h3FF, 32'h1FF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'h0, 32'h7F, 32'h1FF, 32'h0,
                                  32'h113F3F01, 32'h0};
    logic [11:0] rw_addrs[12] = '{CTRL, CKPT_INTERVAL, EXTENT_TARGET, EXTENT_IDLE, PAD_TIMEOUT, RING_LOG2, ID,
                                   IRQ_ENABLE, JOURNAL_INDEX, COMMITS, ECC_INJECT, JOURNAL_ECC};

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
    reg_expect(12'h074, 0, "unlisted 074");
    reg_expect(12'hFFC, 0, "unlisted FFC");

    // each address bit flipped away from a listed register reaches no register
    foreach (rw_addrs[i])
      for (int b = 2; b < 12; b++)
        if ((rw_addrs[i] ^ (12'h1 << b)) > ECC_INJECT)
          reg_write_word(rw_addrs[i] ^ (12'h1 << b), 32'hFFFF_FFFF);
    for (logic [11:0] a = ID; a <= ECC_INJECT; a += 4)
      for (int b = 2; b < 12; b++)
        if ((a ^ (12'h1 << b)) > ECC_INJECT)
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

    // writable bits, and writes that must be ignored
    foreach (rw_addrs[i]) begin
      reg_read(rw_addrs[i], data);
      reg_write_word(rw_addrs[i], 32'hFFFF_FFFF);
      reg_expect(rw_addrs[i], rw_masks[i] == 0 ? data : rw_masks[i], $sformatf("register %03x after all ones", rw_addrs[i]));
      reg_write_word(rw_addrs[i], 32'h0);
      reg_expect(rw_addrs[i], rw_masks[i] == 0 ? data : 0, $sformatf("register %03x after zero", rw_addrs[i]));
    end
    reg_write_word(12'h074, 32'hFFFF_FFFF);
    reg_expect(12'h074, 0, "unlisted 074 after a write");
    reg_write_word(RING_LOG2, 24);
    reg_write_word(CTRL, 0);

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


  initial begin
    int seed;
    keep_going = $test$plusargs("keep_going");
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
      test_flash_fault();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "dram_fault") begin
      test_dram_fault();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "reset_core") begin
      test_reset_core();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "reset_in") begin
      test_reset_in();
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
      test_regs();
      finish_test();
    end
  end

  initial begin
    wait (test_ready);
    if (test == "backpressure") begin
      test_backpressure();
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
