`timescale 1ns/1ps

package rbc_rounds_pkg;
  import rbc_model_pkg::*;

  // MAP_STATE with the last suspect index in bits 24:16 whether or not the suspect is valid
  class rbc_rounds_model extends rbc_model;

    function new(rbc_dram_store store);
      super.new(store);
    endfunction

    function logic [31:0] map_state();
      return {suspect_valid, 6'h0, 9'(suspect), 13'h0, 3'(map_count())};
    endfunction

    function logic [31:0] map_state_mask();
      return 32'h81FF_0007;
    endfunction

  endclass

endpackage

module afyon_rbc_rounds_tb;
  import rbc_model_pkg::*;
  import rbc_rounds_pkg::*;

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
  rbc_rounds_model model;
  string test;
  bit started = 0;
  bit finishing = 0;
  bit test_ready = 0;
  real watchdog_us = 3000.0;

  // verdict

  function automatic void fail(string reason);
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
  longint last_activity = 0;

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
  int unsigned link_next_seq = 32'h1000_0000;
  bit link_retx_hold = 0;
  bit link_retx_taking = 0;
  int link_retx_taken = 0;
  bit link_retx_newest = 0;
  int link_len_of[int unsigned];
  longint words_accepted = 0;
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

  function automatic void generate_segment();
    int unsigned seq;
    int len;
    seq = link_next_seq;
    len = segment_length(seq);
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
  endfunction

  always @(posedge clk_in) begin
    if (started) begin
      if (in_valid && in_ready) begin
        if (!rst_in_n || !rst_core_n)
          fail("in_ready high while a link-side reset is asserted");
        model.link_word(in_data, in_sop, in_eop);
        words_accepted++;
        void'(link_queue.pop_front());
      end
      if ((!rst_in_n || !rst_core_n) && in_retx_valid)
        fail("in_retx_valid high while a link-side reset is asserted");
      if (in_retx_valid && in_retx_ready) begin
        if (link_retx_newest && in_retx_seq !== model.retx_seq)
          fail($sformatf("the link took a request for %08x, the newest request is %08x", in_retx_seq, model.retx_seq));
        model.retx_taken(in_retx_seq);
        // the link sends again every segment from the requested one on
        if (link_next_seq - in_retx_seq < 32'h1000)
          link_segments_left += link_next_seq - in_retx_seq;
        link_restart(in_retx_seq);
        link_retx_taken++;
      end

      while (link_enable && link_queue.size() < 8 && link_segments_left != 0)
        generate_segment();

      link_retx_taking = in_retx_valid && !link_retx_hold && !in_retx_ready &&
                         (link_queue.size() == 0 || link_queue[0].sop) && rst_in_n && rst_core_n;
      in_retx_ready <= link_retx_taking;
      if (link_queue.size() > 0 && !link_retx_taking && rst_in_n && rst_core_n) begin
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
  int dram_rd_pct = 100;
  bit dram_hold_writes = 0;
  int dram_epoch = 0;
  bit dram_init_seen = 0;
  int dram_init_wait = 0;
  int dram_init_count = 0;
  longint write_beats = 0;
  longint read_beats = 0;
  longint write_cycle_at[longint];
  longint release_cycle = -1;
  int orphan_early = 0;
  int orphan_late = 0;
  bit dram_fault_window = 0;
  bit dram_init_hold = 0;

  // with writes held, each grant lets exactly one beat through the port
  int dram_write_grants = 0;

  // read-back trace
  bit read_trace = 0;
  longint request_cycle[$];
  int unsigned request_address[$];

  always @(posedge clk_core) begin
    core_cycle++;
    if (started) begin
      if ((dram_init_req || dram_init_done) && (dram_wr_valid || dram_rd_req_valid))
        fail($sformatf("dram access offered during the reinitialization handshake (init_req %b, init_done %b)",
                       dram_init_req, dram_init_done));
      if (!rst_core_n && (dram_wr_valid || dram_rd_req_valid))
        fail("dram access offered while rst_core_n is low");

      if (dram_wr_valid && dram_wr_ready) begin
        if (dram_hold_writes && dram_write_grants > 0)
          dram_write_grants--;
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
        r.addr = dram_rd_req_addr;
        r.data = store.holds(dram_rd_req_addr) ? store.mem[dram_rd_req_addr] : {$urandom, $urandom, $urandom, $urandom, $urandom};
        r.epoch = dram_epoch;
        read_queue.push_back(r);
        read_beats++;
        last_activity = core_cycle;
        if (read_trace) begin
          request_cycle.push_back(core_cycle);
          request_address.push_back(dram_rd_req_addr);
        end
      end

      // reinitialization
      if (dram_init_req && !dram_init_seen) begin
        dram_init_seen = 1;
        dram_init_wait = $urandom_range(4, 30);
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
          end
          dram_rd_valid <= 1'b1;
          dram_rd_data <= data;
        end
      end

      dram_wr_ready <= !dram_hold_writes || dram_write_grants > 0;
      dram_rd_req_ready <= $urandom_range(1, 100) <= dram_rd_pct;
    end
  end

  // flash controllers

  int flash_done_min = 1;
  int flash_done_max = 6;
  bit flash_hold_done = 0;
  bit reports_off = 0;
  bit done_held[4] = '{default: 1'b0};
  longint done_limit[4] = '{default: -1};
  bit ignore_done[4] = '{default: 1'b0};
  bit flash_init_seen[4] = '{default: 1'b0};
  int flash_init_wait[4] = '{default: 0};
  int flash_init_count[4] = '{default: 0};
  int init_count_at_fault[4] = '{default: 0};
  longint pending_done[4][$];
  bit draining[4] = '{default: 1'b0};
  bit drain_data[4] = '{default: 1'b0};
  longint drain_beat[4] = '{default: 0};
  longint nand_words[4] = '{default: 0};
  int kill_edges = -1;
  bit kill_reinit[4] = '{default: 1'b0};
  int pages_done = 0;
  longint lane_word_cycle[4][$];
  int lane_page_end[4][$];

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
          nand_words[k]++;
          if (read_trace) begin
            lane_word_cycle[k].push_back(nand_cycle);
            if (nand_wr_last[k])
              lane_page_end[k].push_back(lane_word_cycle[k].size());
          end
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
            pending_done[k].size() > 0 && pending_done[k][0] <= nand_cycle) begin
          void'(pending_done[k].pop_front());
          nand_done[k] <= 1'b1;
          if (!ignore_done[k])
            model.nand_done(k);
          pages_done++;
          last_activity = core_cycle;
        end else begin
          nand_done[k] <= 1'b0;
        end

        nand_wr_ready[k] <= 1'b1;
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
  always @(posedge clk_core)
    if (started && model.journal_fault_pending && dram_init_req) begin
      drain_begin(0);
      @(negedge clk_core);
      model.journal_recovery();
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
    while (link_segments_left != 0 || link_queue.size() > 0)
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

  // DROPPED may or may not be set while the count of stale beats is only bounded
  function automatic logic [31:0] irq_care();
    return ~(orphan_early > orphan_late ? 32'h20 : 32'h0);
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
    if (orphan_early == orphan_late && reg_irq !== ((model.irq_status & irq_enable) != 0))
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

  // the link can be idle before its last words reach the block, so the commit count is awaited first
  task automatic wait_commits(int unsigned count);
    while (model.commits < count)
      @(posedge clk_core);
    wait_quiet(100);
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

  // map-out helpers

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

  function automatic string map_list();
    string text;
    text = "";
    for (int entry = 0; entry < 4; entry++)
      if (model.map_valid[entry])
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", model.map_index[entry])};
    return text == "" ? "none" : text;
  endfunction

  // Page reports are held once 300 records after the checkpoint are committed, and the journal fills
  // until staging stops at the checkpoint's index with extents waiting. The reports are then let
  // through to the commit before the one that the 511 - n rule makes a checkpoint, and then to that
  // one. The map is left as the caller set it, with the ring empty.
  task automatic full_journal_round(string what);
    int checkpoint_index;
    int first_index;
    int last_index;
    int limit;
    int capacity;
    int checkpoint_records;
    int checkpoint_distance;
    int unsigned seq;
    longint base;
    longint words;
    longint waiting_beats;
    logic [31:0] data;

    if (model.write_end_beat() != model.ckpt_beat)
      fail($sformatf("ring holds segments before the full-journal round, %s", what));
    checkpoint_index = model.ckpt_record;
    first_index = model.index_after(checkpoint_index);
    limit = 511 - model.map_count();
    capacity = 0;
    checkpoint_records = 0;
    checkpoint_distance = 0;
    for (int distance = 1; distance < JOURNAL_DEPTH; distance++)
      if (!model.mapped((checkpoint_index + distance) % JOURNAL_DEPTH)) begin
        capacity++;
        if (checkpoint_distance == 0) begin
          checkpoint_records++;
          if (distance >= limit)
            checkpoint_distance = distance;
        end
      end
    what = $sformatf("%s, map %s, checkpoint's record %0d", what, map_list(), checkpoint_index);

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

    // the first record after the checkpoint is still the committed one, the last is staged
    check_journal(first_index);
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

    // one commit short of the checkpoint
    for (int k = 0; k < 4; k++)
      done_limit[k] = base + checkpoint_records - 1;
    flash_hold_done = 0;
    while (model.committed_number < base + checkpoint_records - 1)
      @(posedge clk_core);
    core_cycles(300);
    if (model.ckpt_record != checkpoint_index)
      fail($sformatf("the model takes a checkpoint before record %0d after the checkpoint's, %s", checkpoint_records,
                     what));
    reg_expect(COUNTS, model.counts(), $sformatf("COUNTS %0d commits after the checkpoint, %s", checkpoint_records - 1,
               what), 32'h03FF_0000);
    reg_expect(CKPT_SEQ, model.ckpt_seq, $sformatf("CKPT_SEQ %0d commits after the checkpoint, %s",
               checkpoint_records - 1, what));

    // the checkpoint
    for (int k = 0; k < 4; k++)
      done_limit[k] = base + checkpoint_records;
    while (model.ckpt_record == checkpoint_index)
      @(posedge clk_core);
    if (model.ckpt_record != (checkpoint_index + checkpoint_distance) % JOURNAL_DEPTH)
      fail($sformatf("the model takes its checkpoint at journal record %0d, expected %0d, %0d indices after the checkpoint's record",
                     model.ckpt_record, (checkpoint_index + checkpoint_distance) % JOURNAL_DEPTH, checkpoint_distance));
    core_cycles(300);
    reg_expect(CKPT_SEQ, model.ckpt_seq, $sformatf("CKPT_SEQ after the commit %0d indices after the checkpoint's record, %s",
               checkpoint_distance, what));
    reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), $sformatf("CKPT_BEAT after the commit %0d indices after the checkpoint's record, %s",
               checkpoint_distance, what));
    reg_expect(COUNTS, model.counts(), $sformatf("COUNTS after the commit %0d indices after the checkpoint's record, %s",
               checkpoint_distance, what), 32'h03FF_0000);
    reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after the checkpoint, %s", what), model.map_state_mask());

    done_limit = '{default: -1};
    wait_quiet(300);
    check_state(16);
    $display("[%0t] %s: n = %0d, %0d records staged after the checkpoint's record, %0d beats written behind them, checkpoint at record %0d (%0d indices), CKPT_SEQ %08x",
             $time, what, model.map_count(), capacity, waiting_beats, checkpoint_records, checkpoint_distance, model.ckpt_seq);
  endtask

  // held fetches

  task automatic hold_reports();
    for (int k = 0; k < 4; k++) begin
      done_limit[k] = model.done_number[k];
      init_count_at_fault[k] = flash_init_count[k];
    end
  endtask

  // The reads resume from a fixed edge after the refused request for the first held beat is seen, so
  // that the held fetch starts at the same distance from anchor each time.
  task automatic resume_held_reads(logic [31:0] start, output longint anchor);
    int unsigned held_address;
    int waited;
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
  endtask

  task automatic wait_recovery(int rises, string what);
    int waited;
    waited = 0;
    while ((init_rises == rises || model.journal_fault_pending) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("no dram-fault recovery within 20000 core cycles, %s", what));
  endtask

  // the model writes records at commits, so a staged one is entered by hand
  function automatic void set_staged_record(int index, int unsigned seq, logic [31:0] start, logic [31:0] finish);
    model.journal[index].first_seq = seq;
    model.journal[index].last_seq = seq;
    model.journal[index].start_beat = start[23:0];
    model.journal[index].end_beat = finish[23:0];
    model.journal[index].checkpoint = 0;
    model.journal[index].valid = 0;
    model.journal[index].checkpoint_known = 1;
    model.journal[index].staged = 0;
    model.journal[index].flip = '0;
  endfunction

  // rounds

  // Writes are held while a four-word segment follows a checkpoint. Its first beat is let through,
  // and its last beat, offered in every other cycle from edge A on, is let through at edge E = A + 8.
  // The descriptor is appended in the cycle of edge E + 1, and dram_fault raised after edge
  // E - 1 + offset rewinds in the cycle of edge E + 1 + offset.
  task automatic tail_fault_round(int offset, output bit hit);
    int unsigned seq;
    int unsigned commits_before;
    int unsigned last_address;
    longint accept_edge;
    longint rewind_cycle;
    longint beats;
    int rises;
    int waited;
    bit accepted;
    string beat_fate;
    string what;

    empty_ring();
    configure(64, 1, 64, 32);
    quiet_commits();
    commits_before = model.commits;
    rises = init_rises;
    seq = link_next_seq;
    link_len_of[seq] = 4;
    last_address = model.beat_address(model.ckpt_beat + 1);
    dram_hold_writes = 1;
    dram_write_grants = 1;
    link_retx_hold = 1;
    send(1, 4, 4);

    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!(dram_wr_valid && dram_wr_addr == last_address) && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("the last beat of segment %08x is not offered at %06x", seq, last_address));
    accept_edge = core_cycle + 9;
    beats = write_beats;
    fork
      begin
        while (core_cycle < accept_edge - 2)
          @(negedge clk_core);
        dram_write_grants = 1;
      end
      begin
        while (core_cycle < accept_edge - 1 + offset)
          @(negedge clk_core);
        dram_fault = 1'b1;
        drain_begin(0);
        model.dram_fault();
      end
    join
    while (core_cycle < accept_edge + 2)
      @(negedge clk_core);
    dram_hold_writes = 0;
    dram_write_grants = 0;
    accepted = write_beats > beats;
    if (accepted && write_cycle_at[beats] != accept_edge)
      fail($sformatf("the last beat of segment %08x accepted at edge %0d, granted for edge %0d", seq,
                     write_cycle_at[beats], accept_edge));
    if (!accepted && offset >= -1)
      fail($sformatf("the last beat of segment %08x was not accepted with the rewind %0d cycles after its append", seq,
                     offset));

    wait_recovery(rises, $sformatf("dram fault %0d cycles from the append of segment %08x", offset, seq));
    rewind_cycle = init_rise - 1;
    hit = rewind_cycle == accept_edge + 1;
    beat_fate = accepted ? "accepted" : "taken off the port";
    what = $sformatf("dram fault placed %0d core cycles from the descriptor append of segment %08x (last beat %s at edge %0d, rewind in cycle %0d)",
                     offset, seq, beat_fate, accept_edge, rewind_cycle);

    // from two cycles after the append on, the decision may wait for the journal to stage the record
    if (offset < 2 ? rewind_cycle != accept_edge + 1 + offset :
        rewind_cycle < accept_edge + 1 + offset || rewind_cycle > accept_edge + 3 + offset)
      fail($sformatf("the rewind came in cycle %0d, expected %0d, after a %s", rewind_cycle, accept_edge + 1 + offset,
                     what));

    release_commits();
    wait_handshakes();
    model.irq_status |= 32'h8;
    reg_expect(WRITE_BEAT, model.beat_address(model.ckpt_beat), {"WRITE_BEAT after a ", what});
    reg_expect(COUNTS, 0, {"COUNTS after a ", what});
    link_retx_hold = 0;
    wait_commits(commits_before + 1);
    check_state(2);
    $display("[%0t] %s: segment resent and committed, COUNTS %08x", $time, what, model.counts());
  endtask

  task automatic test_tail_gate();
    bit hit;
    int hits;
    hits = 0;
    for (int offset = -4; offset <= 6; offset++) begin
      tail_fault_round(offset, hit);
      hits += hit;
    end
    if (hits != 1)
      fail($sformatf("%0d rounds put the descriptor append in the rewind cycle, expected 1", hits));
  endtask

  // the checkpoint's own record is the one entry, so all 511 indices after it are free
  task automatic test_map_checkpoint();
    int checkpoint_index;
    empty_ring();
    checkpoint_index = model.ckpt_record;
    write_map(map_pair(checkpoint_index, 1, 0, 0), 0, "written with the checkpoint's own record mapped");
    full_journal_round($sformatf("the checkpoint's own record %0d mapped by the host", checkpoint_index));
    empty_ring();
    write_map(0, 0, "cleared with the ring empty");
  endtask

  // A held fetch fails at index and makes it the suspect, and the cells are let go in the recovery.
  // Twice, the resent record is staged clean at index and read through the registers, and a dram
  // fault rewinds one cycle after its fetch starts, then in the cycle in which it starts. The fetch
  // after the last recovery clears the suspect. A single upset in bank 1 shows that each discarded
  // fetch was decoded.
  task automatic test_suspect_clean_read();
    int index;
    int rises;
    int unsigned seq;
    logic [31:0] start;
    logic [31:0] finish;
    longint anchor;
    longint rise;
    longint fetch_start;
    longint rewind_cycle;
    longint beats;
    int waited;
    int failure;
    string rewind_place;
    string what;

    held_fetch_setup(2, 0, index, start, finish);
    seq = link_next_seq - 1;
    what = $sformatf("journal record %0d, two stuck cells of bank 0 in its held fetch", index);
    clear_journal_counts();
    irq_enable = 32'h1C0;
    reg_write_word(IRQ_ENABLE, irq_enable);
    stick_pair(index, 0);
    model.journal_upset(index, model.beat_of(start[23:0]), model.beat_of(finish[23:0]), 1);
    hold_reports();
    rises = init_rises;
    dram_init_hold = 1;
    link_retx_hold = 1;
    resume_held_reads(start, anchor);
    wait_recovery(rises, what);
    rise = init_rise - anchor;
    model.journal_count(2, 1);
    model.journal_failure(index);
    reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after the failure of %s", what), model.map_state_mask());
    expect_journal_ecc($sformatf("after the failure of %s", what));

    // read through the registers in the recovery, right after the failing fetch at the same index
    set_staged_record(index, seq, start, finish);
    check_journal(index);
    expect_journal_ecc($sformatf("after a register read in the recovery from the failure of %s", what));
    reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after a register read in the recovery from the failure of %s",
               what), model.map_state_mask());
    stick_pair(index, 0, 1);
    take_request(1, what);
    model.journal_fault_served();
    failure = 1;

    for (int offset = 1; offset >= 0; offset--) begin
      dram_rd_pct = 0;
      done_limit = '{default: -1};
      beats = write_beats;
      dram_init_hold = 0;
      wait_handshakes();
      model.irq_status |= 32'h8;

      // the resent record, staged clean, read through the registers
      waited = 0;
      while (write_beats < beats + 9 && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 20000)
        fail($sformatf("the three segments are not written again after recovery %0d, %s", failure, what));
      core_cycles(100);
      if (position_index(3) != index)
        fail($sformatf("the third record after recovery %0d is at %0d, the suspect at %0d", failure, position_index(3),
                       index));
      set_staged_record(index, seq, start, finish);
      check_journal(index);
      expect_journal_ecc($sformatf("after the staged record %0d was read through the registers", index));
      reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after a clean register read of suspect record %0d",
                 index), model.map_state_mask());

      // the fetch, discarded by a rewind offset cycles after its start
      journal_upset(index, 1, 20, 20);
      model.journal[index].flip[1] = 64'h1 << 20;
      hold_reports();
      rises = init_rises;
      dram_init_hold = 1;
      resume_held_reads(start, anchor);
      fetch_start = anchor + rise - 6;
      while (core_cycle < fetch_start + offset - 2)
        @(negedge clk_core);
      dram_fault = 1'b1;
      drain_begin(0);
      model.dram_fault();
      rewind_place = "in its first cycle";
      if (offset == 1)
        rewind_place = "one cycle after its start";
      what = $sformatf("clean fetch of suspect record %0d with a rewind %s", index, rewind_place);
      wait_recovery(rises, what);
      failure++;
      rewind_cycle = init_rise - 1;
      if (rewind_cycle - fetch_start != offset)
        fail($sformatf("the rewind came %0d core cycles after the fetch start of journal record %0d, expected %0d",
                       rewind_cycle - fetch_start, index, offset));
      model.journal_count(1, 1);
      expect_journal_ecc($sformatf("after the %s", what));
      reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after the %s", what), model.map_state_mask());
      take_request(failure, what);
      $display("[%0t] suspect record %0d read clean through the registers and by a fetch %0d core cycles after the reads resumed, discarded by a rewind %s: MAP_STATE %08x",
               $time, index, rise - 6, rewind_place, model.map_state());
    end

    // the next fetch of the record is kept and clears the suspect
    dram_rd_pct = 100;
    done_limit = '{default: -1};
    dram_init_hold = 0;
    wait_handshakes();
    model.irq_status |= 32'h8;
    link_retx_hold = 0;
    wait_quiet(300);
    check_state(3);
    if (model.suspect_valid)
      fail($sformatf("the model keeps journal record %0d the suspect after its clean fetch", index));
    $display("[%0t] suspect record %0d cleared by the fetch after recovery %0d: MAP_STATE %08x", $time, index, failure,
             model.map_state());
  endtask

  // MAP_STATE bits 24:16 through a clean fetch, a move of the suspect, a map-out, side resets, host
  // map writes and a core reset
  task automatic test_map_state_suspect();
    int indices[$];
    int host_index;
    logic [31:0] expected;

    reg_expect(MAP_STATE, 0, "MAP_STATE after reset");

    // a failure, then a clean fetch of the record written again
    empty_ring();
    stuck_series("two stuck cells of bank 0 in the third record, let go in its recovery", '{3}, indices);
    expected = 32'(indices[0]) << 16;
    if (model.map_state() !== expected)
      fail($sformatf("the model gives MAP_STATE %08x after a clean fetch of suspect record %0d, expected %08x",
                     model.map_state(), indices[0], expected));
    reg_expect(MAP_STATE, expected, $sformatf("MAP_STATE after a clean fetch cleared suspect record %0d", indices[0]));

    // the suspect moves to the second record, which is then mapped out
    empty_ring();
    stuck_series("two stuck cells of bank 0 in the third record, then in the second", '{3, 2, 2}, indices);
    stick_pair(indices[1], 0, 1);
    expected = (32'(indices[1]) << 16) | 32'h1;
    if (model.map_state() !== expected)
      fail($sformatf("the model gives MAP_STATE %08x after record %0d was mapped out, expected %08x", model.map_state(),
                     indices[1], expected));
    reg_expect(MAP_STATE, expected, $sformatf("MAP_STATE after record %0d was mapped out", indices[1]));

    // the side resets keep it
    @(posedge clk_reg);
    #(3.0);
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #(5.0);
    rst_reg_n = 1'b1;
    reg_expect(MAP_STATE, expected, "MAP_STATE after rst_reg_n");
    @(posedge clk_in);
    #(0.9);
    rst_in_n = 1'b0;
    model.link_reset(reset_window);
    repeat (3) @(posedge clk_in);
    #(1.1);
    rst_in_n = 1'b1;
    wait_quiet(100);
    reg_expect(MAP_STATE, expected, "MAP_STATE after rst_in_n");

    // host writes change the map and leave the index
    empty_ring();
    host_index = (model.ckpt_record + 40) % JOURNAL_DEPTH;
    write_map(model.map_register(0), map_pair(host_index, 1, 0, 0), "written with a host entry beside the mapped record");
    write_map(0, 0, "cleared with the ring empty");
    reg_expect(MAP_STATE, 32'(indices[1]) << 16, "MAP_STATE after the map was cleared");

    // a core reset clears it
    core_reset_quiet();
    reg_expect(MAP_STATE, 0, "MAP_STATE after a core reset");
    configure(3, 16, 64, 32);
    send(20, 4, 30);
    wait_quiet(300);
    check_state(2);
  endtask

  // maps of one entry made by failures, two with a host entry added, and three with a second failed
  // index, each with a full journal
  task automatic test_map_sizes();
    int indices[$];
    int failed[2];
    int host_index;

    empty_ring();
    stuck_series("two stuck cells of bank 0 in the first record", '{1, 1}, indices);
    failed[0] = indices[0];
    empty_ring();
    full_journal_round($sformatf("record %0d mapped by two failures", failed[0]));

    empty_ring();
    host_index = (model.ckpt_record + 200) % JOURNAL_DEPTH;
    write_map(model.map_register(0), map_pair(host_index, 1, 0, 0), "written with a host entry in entry 2");
    full_journal_round($sformatf("record %0d mapped by two failures, %0d by the host", failed[0], host_index));

    empty_ring();
    stuck_series("two stuck cells of bank 0 in the second record", '{2, 2}, indices);
    failed[1] = indices[0];
    empty_ring();
    full_journal_round($sformatf("records %0d and %0d mapped by failures, %0d by the host", failed[0], failed[1],
                                 host_index));

    empty_ring();
    stick_pair(failed[0], 0, 1);
    stick_pair(failed[1], 0, 1);
    write_map(0, 0, "cleared with the ring empty");
    configure(3, 16, 64, 32);
    send(20, 4, 30);
    wait_quiet(300);
    check_state(2);
  endtask

  // The journal fills with page reports held, so closed extents wait for staging until the next
  // checkpoint frees it. With no rewind or mapped index since the core reset, the first waiting
  // extent takes staging entry c modulo 4 for checkpoint record c, so the four rounds start the
  // queue at each entry.
  task automatic stage_queue_round(int position);
    int checkpoint_index;
    int index;
    int unsigned seq;
    longint base;
    longint base_beat;
    longint words;
    longint taken_beats;
    logic [31:0] data;
    string what;

    empty_ring();
    while (model.ckpt_record % 4 != position)
      empty_ring();
    checkpoint_index = model.ckpt_record;
    base_beat = model.ckpt_beat;
    what = $sformatf("journal full at record %0d", checkpoint_index);

    // 300 commits first, since 511 held descriptors would stop the writes before the journal fills
    configure(1023, 1, 64, 32);
    seq = link_next_seq;
    send(300, 4, 4);
    wait_commits(model.commits + 300);
    wait_quiet(300);

    // each segment is one extent of two beats
    base = model.extent_base;
    flash_hold_done = 1;
    send(211 + 16, 4, 4);
    do begin
      words = words_accepted;
      core_cycles(1000);
    end while (words_accepted != words);
    if (link_segments_left == 0 && link_queue.size() == 0)
      fail($sformatf("the link sent every segment while the journal was full, %s", what));
    reg_read(WRITE_BEAT, data);
    taken_beats = (data - model.beat_address(base_beat + 2 * 511)) & (model.ring_beats() - 1);
    index = model.index_before(checkpoint_index);
    set_staged_record(index, seq + 510, model.beat_address(base_beat + 2 * 510), model.beat_address(base_beat + 2 * 511));
    check_journal(index);
    reg_expect(CKPT_SEQ, model.ckpt_seq, $sformatf("CKPT_SEQ with the %s", what));

    // the 511th commit becomes the checkpoint and frees the journal
    for (int k = 0; k < 4; k++)
      done_limit[k] = base + 511;
    flash_hold_done = 0;
    while (model.ckpt_record == checkpoint_index)
      @(posedge clk_core);
    if (model.ckpt_record != index)
      fail($sformatf("the model takes its checkpoint at record %0d, expected %0d, %s", model.ckpt_record, index, what));
    do begin
      words = words_accepted;
      core_cycles(1000);
    end while (words_accepted != words);
    reg_expect(CKPT_SEQ, seq + 510, $sformatf("CKPT_SEQ after the checkpoint that frees the %s", what));
    reg_expect(CKPT_BEAT, model.beat_address(base_beat + 2 * 511),
               $sformatf("CKPT_BEAT after the checkpoint that frees the %s", what));

    // the queue holds fewer than four extents, so the first four records cover it
    index = checkpoint_index;
    for (int i = 0; i < 4; i++) begin
      set_staged_record(index, seq + 511 + i, model.beat_address(base_beat + 2 * (511 + i)),
                        model.beat_address(base_beat + 2 * (512 + i)));
      check_journal(index);
      index = model.index_after(index);
    end
    expect_journal_ecc($sformatf("after the staged records were read, %s", what));

    done_limit = '{default: -1};
    wait_quiet(300);
    check_state(24);
    $display("[%0t] %s (staging entry %0d first): %0d beats taken behind it, records %0d to %0d read back staged, CKPT_SEQ %08x",
             $time, what, position, taken_beats, checkpoint_index, (checkpoint_index + 3) % JOURNAL_DEPTH, model.ckpt_seq);
  endtask

  task automatic test_stage_queue();
    for (int position = 0; position < 4; position++)
      stage_queue_round(position);
  endtask

  // The request handshake of the ingress in the rewind cycle, read through the hierarchy for the
  // record only. A cycle is numbered by the edge that starts it.
  longint rewind_cycle_seen = -1;
  bit rewind_met_pending = 0;
  bit rewind_met_flight = 0;
  bit rewind_met_holding = 0;

  always @(negedge clk_core)
    if (started && dut.u_ingress.rewind) begin
      rewind_cycle_seen = core_cycle;
      rewind_met_pending = dut.u_ingress.retx_pending;
      rewind_met_flight = !dut.u_ingress.retx_idle;
      rewind_met_holding = dut.u_ingress.link_retx_valid;
    end

  // The link resends six segments from CKPT_SEQ + 1 while it holds the request of a recovery, so that
  // each header moves the request on. Once the link has been idle for 200 core cycles the held number
  // must be the newest request, and the link takes it.
  task automatic resend_before_take(string what);
    int taken;
    link_restart(model.ckpt_seq + 1);
    send(6, 4, 4);
    wait_link_idle();
    core_cycles(200);
    if (!in_retx_valid || in_retx_seq !== model.retx_seq)
      fail($sformatf("in_retx_valid %b, in_retx_seq %08x after six segments resent from %08x, expected %08x, %s",
                     in_retx_valid, in_retx_seq, model.ckpt_seq + 1, model.retx_seq, what));
    taken = link_retx_taken;
    link_retx_hold = 0;
    while (link_retx_taken == taken)
      @(posedge clk_in);
  endtask

  // A segment with a wrong number is followed at once by the expected ones, and the link holds the
  // requests. Each header accepted after the error asks for the next number while the toggle of the
  // last request is in flight. dram_fault is raised offset core cycles after the ingress flags the
  // error, and the rewind follows two or more cycles later. With offset below 0 the fault comes with
  // the link idle.
  task automatic retx_replace_round(int offset, ref int met_pending, ref int met_flight, ref int met_holding);
    int unsigned seq;
    int unsigned commits_before;
    int rises;
    int waited;
    longint request_cycle;
    string what;

    empty_ring();
    configure(64, 1, 64, 32);
    send(3, 4, 4);
    wait_commits(model.commits + 3);
    quiet_commits();
    commits_before = model.commits;
    rises = init_rises;
    link_retx_hold = 1;
    rewind_cycle_seen = -1;
    seq = link_next_seq;

    // The error reaches no port before SEQ_ERRORS is read, so the ingress flag, set at the edge after
    // the request, is read through the hierarchy.
    if (offset >= 0) begin
      @(negedge clk_in);
      push_word(header_word(seq + 7, 4), 1, 0);
      for (int i = 1; i < 4; i++)
        push_word(payload_word(seq + 7, 4, i), 0, i == 3);
      send(12, 4, 4);
      waited = 0;
      do begin
        @(negedge clk_core);
        waited++;
      end while (!dut.u_ingress.seq_error && waited < 2000);
      if (waited >= 2000)
        fail($sformatf("no sequence error within 2000 core cycles of the header for %08x sent as %08x", seq, seq + 7));
      request_cycle = core_cycle - 1;
      while (core_cycle < request_cycle + 1 + offset)
        @(negedge clk_core);
    end

    // The rewind replaces every older request, so the lowest number that the model lets the link
    // take becomes CKPT_SEQ + 1.
    dram_fault = 1'b1;
    drain_begin(0);
    model.dram_fault();
    model.retx_oldest = model.ckpt_seq + 1;
    wait_recovery(rises, $sformatf("dram fault %0d cycles after the sequence error at %08x", offset, seq));
    if (offset < 0)
      what = $sformatf("dram fault with the link idle after segment %08x", seq - 1);
    else
      what = $sformatf("dram fault %2d cycles after the sequence error at %08x, rewind %2d cycles after its request",
                       offset, seq, rewind_cycle_seen - request_cycle);
    what = {what, $sformatf(" (pending %b, toggle in flight %b, link holding %b)", rewind_met_pending, rewind_met_flight,
                            rewind_met_holding)};
    if (offset >= 0) begin
      met_pending += rewind_met_pending;
      met_flight += rewind_met_flight;
      met_holding += rewind_met_holding;
    end
    release_commits();
    wait_handshakes();
    model.irq_status |= 32'h8;

    // the segments after the error are dropped, and the link must be left with CKPT_SEQ + 1
    wait_link_idle();
    core_cycles(200);
    if (!in_retx_valid || in_retx_seq !== model.ckpt_seq + 1 || model.retx_seq !== model.ckpt_seq + 1)
      fail($sformatf("in_retx_valid %b, in_retx_seq %08x after the %s, expected CKPT_SEQ + 1 = %08x", in_retx_valid,
                     in_retx_seq, what, model.ckpt_seq + 1));

    resend_before_take(what);
    wait_commits(commits_before + 6);
    check_state(2);
    $display("[%0t] %s: CKPT_SEQ + 1 = %08x held, %08x taken after the resend", $time, what, model.ckpt_seq + 1,
             link_next_seq);
  endtask

  task automatic test_retx_replace();
    int met_pending;
    int met_flight;
    int met_holding;
    met_pending = 0;
    met_flight = 0;
    met_holding = 0;
    link_retx_newest = 1;
    for (int offset = -1; offset <= 20; offset++)
      retx_replace_round(offset, met_pending, met_flight, met_holding);
    $display("[%0t] rewinds after a sequence error with a request pending %0d, with a toggle in flight %0d, with the link holding one %0d, of 21",
             $time, met_pending, met_flight, met_holding);
    if (met_pending == 0)
      fail("no rewind met a request waiting for the toggle handshake");
  endtask

  // short extent runs

  typedef struct {
    int groups;
    int long_segments;
    int long_words;
    int short_segments;
    int short_words;
  } group_shape_t;

  group_shape_t run_shapes[$];
  int group_extents[$];
  int extent_shape[$];
  int extent_group[$];
  int extent_position[$];

  // the idle time counts from the last beat accepted at the dram port
  task automatic settle_writes(longint beats, int cycles);
    wait_link_idle();
    while (write_beats < beats || core_cycle - last_activity < cycles)
      @(posedge clk_core);
  endtask

  function automatic void add_extent(int beats, int shape, int group, int position);
    group_extents.push_back(beats);
    extent_shape.push_back(shape);
    extent_group.push_back(group);
    extent_position.push_back(position);
  endfunction

  function automatic int extent_at(longint beat);
    longint extent_end;
    extent_end = 0;
    foreach (group_extents[e]) begin
      extent_end += group_extents[e];
      if (beat < extent_end)
        return e;
    end
    return group_extents.size();
  endfunction

  function automatic string number_word(int count);
    string words[9] = '{"no", "one", "two", "three", "four", "five", "six", "seven", "eight"};
    return count >= 0 && count < 9 ? words[count] : $sformatf("%0d", count);
  endfunction

  function automatic string ordinal(int count);
    string words[8] = '{"first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth"};
    return count >= 1 && count <= 8 ? words[count - 1] : $sformatf("number %0d", count);
  endfunction

  function automatic string beats_text(int beats);
    return $sformatf("%0d beat%s", beats, beats == 1 ? "" : "s");
  endfunction

  // a group is its long extents, then the short run
  function automatic string extent_name(int e);
    int group;
    int position;
    int long_segments;
    if (e >= group_extents.size())
      return "past the written extents";
    group = extent_group[e];
    position = extent_position[e];
    long_segments = run_shapes[extent_shape[e]].long_segments;
    if (position >= long_segments)
      return $sformatf("extent %0d of %0d, %s, %s of the short run of group %0d", e + 1, group_extents.size(),
                       beats_text(group_extents[e]), ordinal(position - long_segments + 1), group);
    if (position == 0 && group > 1)
      return $sformatf("extent %0d of %0d, %s, first of group %0d, after the short run of group %0d", e + 1,
                       group_extents.size(), beats_text(group_extents[e]), group, group - 1);
    return $sformatf("extent %0d of %0d, %s, %s of group %0d", e + 1, group_extents.size(),
                     beats_text(group_extents[e]), ordinal(position + 1), group);
  endfunction

  // the span from entry i to entry i + count, largest over the trace
  function automatic longint worst_span(ref longint cycles[$], input int count, output int first);
    longint worst;
    worst = 0;
    first = 0;
    for (int i = 0; i + count < cycles.size(); i++)
      if (cycles[i + count] - cycles[i] > worst) begin
        worst = cycles[i + count] - cycles[i];
        first = i;
      end
    return worst;
  endfunction

  // pages as sent, from the first that differs from the written extents
  function automatic void show_formed_pages(int k, int first);
    string formed;
    string written;
    int page_start;
    formed = "";
    written = "";
    page_start = first == 0 ? 0 : lane_page_end[k][first - 1];
    for (int p = first; p < first + 9; p++) begin
      if (p < lane_page_end[k].size()) begin
        formed = {formed, formed == "" ? "" : " ", $sformatf("%0d", lane_page_end[k][p] - page_start)};
        page_start = lane_page_end[k][p];
      end
      if (p < group_extents.size())
        written = {written, written == "" ? "" : " ", $sformatf("%0d", group_extents[p])};
    end
    if (first >= group_extents.size())
      $display("[%0t] nand%0d pages from page %0d on hold %s words, past the %0d written extents", $time, k, first + 1,
               formed, group_extents.size());
    else
      $display("[%0t] nand%0d pages from page %0d on hold %s words, where %s and the extents after it were written as %s beats",
               $time, k, first + 1, formed == "" ? "no" : formed, extent_name(first), written);
  endfunction

  // Groups of long extents, each followed by a run of short ones, are written with READ_HOLD set, and
  // then read back at latency 16 with every flash controller ready. A request may come no later than
  // two core cycles after the one before it, at every extent boundary too.
  task automatic short_extent_round(group_shape_t shapes[$]);
    longint total;
    longint base_beat;
    longint beat;
    longint gap;
    longint largest_gap;
    longint worst_read;
    longint worst_words;
    longint lane_words;
    longint position_gap[];
    int position_base[];
    int positions;
    int group;
    int largest_at;
    int first_pause;
    int pauses;
    int worst_read_at;
    int worst_word_at;
    int worst_channel;
    int page_start;
    int first_formed;
    int window;
    int at;
    int e;
    int extent_of_request[$];
    string summary;
    string shape_text;

    run_shapes = shapes;
    position_base = new[shapes.size()];
    positions = 0;
    foreach (shapes[s]) begin
      position_base[s] = positions;
      positions += shapes[s].long_segments + shapes[s].short_segments;
    end
    position_gap = new[positions];

    dram_latency = 16;
    flash_done_min = 1;
    flash_done_max = 40;
    configure(8, 256, 40, 32);
    reg_write_word(CTRL, 1);
    base_beat = model.ckpt_beat;

    // long segments take longer to arrive than EXTENT_IDLE, so each closes an extent of its own
    total = 0;
    group = 0;
    foreach (shapes[s])
      repeat (shapes[s].groups) begin
        group++;
        send(shapes[s].long_segments, shapes[s].long_words, shapes[s].long_words);
        total += shapes[s].long_segments * shapes[s].long_words / 2;
        settle_writes(total, 120);
        for (int i = 0; i < shapes[s].long_segments; i++)
          add_extent(shapes[s].long_words / 2, s, group, i);
        for (int i = 0; i < shapes[s].short_segments; i++) begin
          send(1, shapes[s].short_words, shapes[s].short_words);
          total += shapes[s].short_words / 2;
          settle_writes(total, 120);
          add_extent(shapes[s].short_words / 2, s, group, shapes[s].long_segments + i);
        end
      end
    if (read_beats != 0)
      fail($sformatf("%0d dram reads requested while READ_HOLD is set", read_beats));
    if (write_beats != total)
      fail($sformatf("%0d beats written, expected %0d", write_beats, total));
    $display("[%0t] %0d beats in dram in %0d extents, releasing reads", $time, total, group_extents.size());

    // read-back
    read_trace = 1;
    reg_write_word(CTRL, 0);
    while (request_cycle.size() < total || lane_word_cycle[0].size() < total || lane_word_cycle[1].size() < total ||
           lane_word_cycle[2].size() < total || lane_word_cycle[3].size() < total)
      @(posedge clk_core);
    read_trace = 0;
    model.resolve_all();
    if (model.write_end_beat() - base_beat != total)
      fail($sformatf("the model places %0d beats, expected %0d", model.write_end_beat() - base_beat, total));

    // every channel's pages must follow the extents as written
    for (int k = 0; k < 4 && !finishing; k++) begin
      first_formed = -1;
      page_start = 0;
      foreach (lane_page_end[k][p]) begin
        if (first_formed < 0 && (p >= group_extents.size() || lane_page_end[k][p] - page_start != group_extents[p]))
          first_formed = p;
        page_start = lane_page_end[k][p];
      end
      if (first_formed < 0 && lane_page_end[k].size() != group_extents.size())
        first_formed = lane_page_end[k].size();
      if (first_formed >= 0)
        show_formed_pages(k, first_formed);

      if (lane_page_end[k].size() != group_extents.size())
        fail($sformatf("nand%0d sent %0d pages in the read-back, expected %0d", k, lane_page_end[k].size(),
                       group_extents.size()));
      page_start = 0;
      foreach (lane_page_end[k][p]) begin
        if (lane_page_end[k][p] - page_start != group_extents[p])
          fail($sformatf("nand%0d page %0d of the read-back holds %0d words, expected %0d for %s", k, p + 1,
                         lane_page_end[k][p] - page_start, group_extents[p], extent_name(p)));
        page_start = lane_page_end[k][p];
      end
    end

    // gaps between requests, and the one before the first request of each extent
    largest_gap = 0;
    largest_at = 0;
    first_pause = -1;
    pauses = 0;
    foreach (request_address[n]) begin
      beat = (longint'(request_address[n]) - model.beat_address(base_beat)) & (model.ring_beats() - 1);
      extent_of_request.push_back(extent_at(beat));
    end
    for (int n = 1; n < request_cycle.size(); n++) begin
      gap = request_cycle[n] - request_cycle[n - 1];
      if (gap > largest_gap) begin
        largest_gap = gap;
        largest_at = n;
      end
      if (gap > 2) begin
        pauses++;
        if (first_pause < 0)
          first_pause = n;
      end
      e = extent_of_request[n];
      if (e != extent_of_request[n - 1] && e < group_extents.size()) begin
        at = position_base[extent_shape[e]] + extent_position[e];
        if (gap > position_gap[at])
          position_gap[at] = gap;
      end
    end
    foreach (shapes[s]) begin
      summary = "";
      for (int i = 0; i < shapes[s].long_segments + shapes[s].short_segments; i++)
        summary = {summary, i == 0 ? "" : ", ", i < shapes[s].long_segments ? $sformatf("long %0d", i + 1) :
                   $sformatf("short %0d", i - shapes[s].long_segments + 1),
                   $sformatf(" %0d", position_gap[position_base[s] + i])};
      shape_text = shapes.size() == 1 ? "" : $sformatf(" of %s %0d-word and %s %0d-word segments",
                   number_word(shapes[s].long_segments), shapes[s].long_words, number_word(shapes[s].short_segments),
                   shapes[s].short_words);
      $display("[%0t] gap in core cycles before the first request of each extent, largest of the %s groups%s: %s",
               $time, number_word(shapes[s].groups), shape_text, summary);
    end

    // Worst 1000 requests, and worst 1000 words of any channel. A read-back of 1000 beats or fewer is
    // measured over its whole length at the same rate, because a 1000-entry window would find no span.
    window = total > 1000 ? 1000 : total - 1;
    if (window < 1)
      fail($sformatf("a read-back of %0d beats is too short to measure its rate", total));
    worst_read = worst_span(request_cycle, window, worst_read_at);
    worst_words = 0;
    worst_word_at = 0;
    worst_channel = 0;
    for (int k = 0; k < 4; k++) begin
      lane_words = worst_span(lane_word_cycle[k], window, at);
      if (lane_words > worst_words) begin
        worst_words = lane_words;
        worst_word_at = at;
        worst_channel = k;
      end
    end
    $display("[%0t] read-back of %0d requests: slowest %0d requests %0d core cycles from request %0d, largest gap %0d core cycles before request %0d (%s), %0d pauses; slowest %0d words %0d clk_nand cycles from word %0d of nand%0d",
             $time, request_cycle.size(), window, worst_read, worst_read_at, largest_gap, largest_at,
             extent_name(extent_of_request[largest_at]), pauses, window, worst_words, worst_word_at, worst_channel);
    $display("FIGURE read_cycles_per_krequest %0d", (worst_read * 1000 + window - 1) / window);
    $display("FIGURE read_gap_max_cycles %0d", largest_gap);
    $display("FIGURE nand_cycles_per_kword %0d", (worst_words * 1000 + window - 1) / window);

    // the data and the registers first, so that a throughput failure is seen with the stream intact
    wait_quiet(300);
    check_state(8);

    if (first_pause >= 0)
      fail($sformatf("read pause before request %0d of the read-back (address %06x, %s %s): taken %0d core cycles after request %0d, with %0d idle cycles between them (1 at one request every two cycles); slowest %0d requests %0d core cycles",
                     first_pause, request_address[first_pause],
                     extent_of_request[first_pause] != extent_of_request[first_pause - 1] ? "first of" : "inside",
                     extent_name(extent_of_request[first_pause]),
                     request_cycle[first_pause] - request_cycle[first_pause - 1], first_pause - 1,
                     request_cycle[first_pause] - request_cycle[first_pause - 1] - 1, window, worst_read));
    if (worst_read > 2 * window)
      fail($sformatf("%0d read requests from request %0d of the read-back take %0d core cycles, above %0d", window,
                     worst_read_at, worst_read, 2 * window));
    if (worst_words > window)
      fail($sformatf("%0d words on nand%0d from word %0d of the read-back take %0d clk_nand cycles, above %0d", window,
                     worst_channel, worst_word_at, worst_words, window));
  endtask

  // eight groups of three 100-beat extents and a run of four 2-beat extents
  task automatic test_short_extent_runs();
    group_shape_t shapes[$];
    shapes.push_back('{groups: 8, long_segments: 3, long_words: 200, short_segments: 4, short_words: 4});
    short_extent_round(shapes);
  endtask

  // Runs of eight short extents, each run after a single extent of 48 beats, first of 2-beat and then of 3-beat
  // extents. The runs use 4-word segments where the stated limit goes down to one beat, because a segment is at
  // least four words long and an extent therefore at least two beats.
  task automatic test_short_extent_limit();
    group_shape_t shapes[$];
    shapes.push_back('{groups: 4, long_segments: 1, long_words: 96, short_segments: 8, short_words: 4});
    shapes.push_back('{groups: 4, long_segments: 1, long_words: 96, short_segments: 8, short_words: 6});
    short_extent_round(shapes);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "tail_gate";
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    store = new();
    model = new(store);
    case (test)
      "map_checkpoint", "map_sizes", "stage_queue": watchdog_us = 3000.0;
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
    case (test)
      "tail_gate": test_tail_gate();
      "map_checkpoint": test_map_checkpoint();
      "suspect_clean_read": test_suspect_clean_read();
      "map_state_suspect": test_map_state_suspect();
      "map_sizes": test_map_sizes();
      "stage_queue": test_stage_queue();
      "retx_replace": test_retx_replace();
      "short_extent_runs": test_short_extent_runs();
      "short_extent_limit": test_short_extent_limit();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_test();
  end

  // watchdog, with the registers dumped first under +dump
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
