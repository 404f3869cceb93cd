--- a/tb/afyon_rbc_tb.sv
+++ b/tb/afyon_rbc_tb.sv
@@ -32,6 +32,10 @@
   localparam logic [11:0] JOURNAL_END = 12'h068;
   localparam logic [11:0] JOURNAL_ECC = 12'h06C;
   localparam logic [11:0] ECC_INJECT = 12'h070;
+  localparam logic [11:0] JOURNAL_MAP_A = 12'h074;
+  localparam logic [11:0] JOURNAL_MAP_B = 12'h078;
+  localparam logic [11:0] MAP_STATE = 12'h07C;
+  localparam logic [11:0] RELEASE = 12'h080;
 
   // ports
 
@@ -637,6 +641,7 @@
   int flash_done_min = 1;
   int flash_done_max = 6;
   bit flash_hold_done = 0;
+  bit reports_off = 0;
   bit done_held[4] = '{default: 1'b0};
   longint done_limit[4] = '{default: -1};
   bit ignore_done[4] = '{default: 1'b0};
@@ -655,6 +660,7 @@
   int kill_edges = -1;
   bit kill_reinit[4] = '{default: 1'b0};
   int pages_done = 0;
+  int beat_sends[longint];
 
   // a fault stops the pages in flight, which are then checked against the old position
   function automatic void drain_begin(bit check_data);
@@ -697,6 +703,8 @@
         if (nand_wr_valid[k] && nand_wr_ready[k]) begin
           last_activity = core_cycle;
           nand_words[k]++;
+          if (k == 0)
+            beat_sends[draining[0] ? drain_beat[0] : model.nand_beat[0]]++;
           if (draining[k])
             drain_word(k, nand_wr_data[k]);
           else begin
@@ -730,7 +738,8 @@
             kill_reinit[k] = 1;
         end
 
-        if (!flash_hold_done && !done_held[k] && (done_limit[k] < 0 || model.done_number[k] < done_limit[k]) &&
+        if (!flash_hold_done && !reports_off && !done_held[k] &&
+            (done_limit[k] < 0 || model.done_number[k] < done_limit[k]) &&
             pending_done[k].size() > 0 && pending_done[k][0] <= nand_cycle &&
             (!flash_done_pairs[k] || pending_done[k].size() > 1 || nand_done[k] || pending_done[k][0] + 40 <= nand_cycle)) begin
           void'(pending_done[k].pop_front());
@@ -1032,6 +1041,8 @@
     end
     if (!model.journal[index].checkpoint_known)
       word[0][56] = start[31];
+    if (model.journal[index].staged)
+      word[1][56] = finish[31];
     expected = '{word[0][31:0], word[1][31:0], {word[0][56], 7'h0, word[0][55:32]}, {word[1][56], 7'h0, word[1][55:32]}};
     if (first !== expected[0] || last !== expected[1] || start !== expected[2] || finish !== expected[3])
       fail($sformatf("journal record %0d reads %08x %08x %08x %08x, expected %08x %08x %08x %08x", index, first, last,
@@ -1057,6 +1068,7 @@
   task automatic check_state(int journal_records = 2);
     logic [31:0] data;
     int unsigned ring;
+    int index;
     model.resolve_all();
     if (!model.all_committed())
       fail($sformatf("stream not committed: written to beat %0d, committed to %0d, %0d of %0d segments placed",
@@ -1078,6 +1090,9 @@
     reg_expect(WRITE_BEAT, model.beat_address(model.write_end_beat()), "WRITE_BEAT");
     reg_expect(READ_BEAT, model.beat_address(model.write_end_beat()), "READ_BEAT");
     reg_expect(COMMITS, model.commits, "COMMITS");
+    reg_expect(JOURNAL_MAP_A, model.map_register(0), "JOURNAL_MAP_A");
+    reg_expect(JOURNAL_MAP_B, model.map_register(1), "JOURNAL_MAP_B");
+    reg_expect(MAP_STATE, model.map_state(), "MAP_STATE", model.map_state_mask());
     reg_expect(ECC_CORRECTED, model.ecc_corrected, "ECC_CORRECTED");
     reg_expect(ECC_DOUBLE, model.ecc_double, "ECC_DOUBLE");
     reg_expect(SEQ_ERRORS, model.seq_errors, "SEQ_ERRORS");
@@ -1089,9 +1104,12 @@
     reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS", irq_care());
     if (irq_loose == 0 && orphan_early == orphan_late && reg_irq !== ((model.irq_status & irq_enable) != 0))
       fail($sformatf("reg_irq is %b with IRQ_STATUS %02x and IRQ_ENABLE %02x", reg_irq, model.irq_status, irq_enable));
-    for (int i = 1; i <= journal_records; i++)
+    index = model.journal_next;
+    for (int i = 1; i <= journal_records; i++) begin
+      index = model.index_before(index);
       if (model.commits >= i)
-        check_journal((model.journal_next - i + JOURNAL_DEPTH) % JOURNAL_DEPTH);
+        check_journal(index);
+    end
     expect_journal_ecc("after the journal reads");
     if (model.ring_log2 == 24 && !model.loose_checkpoints)
       probe_ring_log2(model.write_end_beat() == model.ckpt_beat);
@@ -1337,6 +1355,9 @@
     expect_journal_ecc("after a write");
   endtask
 
+  // the read that meets a word with stuck cells first
+  typedef enum {MET_BY_COMMIT, MET_BY_FETCH, MET_BY_REPLAY} stuck_met_t;
+
   task automatic flash_fault_on(int k);
     quiet_commits();
     while (!nand_wr_valid[k])
@@ -1350,6 +1371,7 @@
   endtask
 
   task automatic test_flash_fault();
+    int index;
     configure(3, 16, 64, 32);
     flash_ready_mode = '{1, 0, 2, 1};
     flash_ready_pct = 70;
@@ -1417,6 +1439,10 @@
     // the replay commits the first two extents, the second as a checkpoint, before it reaches the bad
     // record behind two long extents
     replay_journal_fault(4, 0, 1, 12, 33, 1);
+
+    // a replay meets two stuck cells of bank 0, then of bank 1
+    for (int bank = 0; bank < 2; bank++)
+      stuck_word_round(MET_BY_REPLAY, bank, index, bank == 0 ? 3 : 1);
   endtask
 
   // Five one-segment extents follow a checkpoint, the one at position has a double error in its record,
@@ -1455,7 +1481,7 @@
     reg_write_word(DROPPED_BEATS, 0);
     orphan_early = 0;
     orphan_late = 0;
-    reg_write_word(IRQ_STATUS, 32'h7F);
+    reg_write_word(IRQ_STATUS, 32'h1FF);
     model.irq_status = 0;
     irq_enable = 32'h40;
     reg_write_word(IRQ_ENABLE, irq_enable);
@@ -1523,6 +1549,8 @@
     reg_expect(CKPT_BEAT, ckpt_beat, "CKPT_BEAT after the replay met a journal double error");
     reg_expect(WRITE_BEAT, ckpt_beat, "WRITE_BEAT after the replay met a journal double error");
     reg_expect(COUNTS, 0, "COUNTS after the replay met a journal double error");
+    reg_expect(MAP_STATE, model.map_state(), "MAP_STATE after the replay met a journal double error",
+               model.map_state_mask());
     expect_journal_ecc($sformatf("after the replay read record %0d", index));
     if (!reg_irq)
       fail("reg_irq low with JOURNAL set and enabled");
@@ -1576,6 +1604,9 @@
 
   task automatic test_dram_fault();
     int inits;
+    int index;
+    stuck_met_t stuck_met[5] = '{MET_BY_FETCH, MET_BY_FETCH, MET_BY_COMMIT, MET_BY_COMMIT, MET_BY_FETCH};
+    int stuck_bank[5] = '{0, 1, 0, 1, 1};
     configure(2, 32, 64, 32);
     irq_enable = 32'h9;
     reg_write_word(IRQ_ENABLE, irq_enable);
@@ -1653,6 +1684,12 @@
     // a dram fault next to a commit decision
     commit_fault_series(1);
 
+    // stuck journal cells: one is corrected, two in a word are mapped out at their second failure in
+    // either bank, met first by a fetch or a commit read, and a fifth failed word finds the map full
+    single_stuck_round();
+    foreach (stuck_met[i])
+      stuck_word_round(stuck_met[i], stuck_bank[i], index);
+
     // journal double errors in normal reading, with the rewind three to no core cycles after the
     // fetch starts
     held_fetch_round(FETCH_ALONE, 0, 0, 12, 33);
@@ -1804,7 +1841,7 @@
     reg_write_word(DROPPED_BEATS, 0);
     orphan_early = 0;
     orphan_late = 0;
-    reg_write_word(IRQ_STATUS, 32'h7F);
+    reg_write_word(IRQ_STATUS, 32'h1FF);
     model.irq_status = 0;
     irq_enable = 32'h40;
     reg_write_word(IRQ_ENABLE, irq_enable);
@@ -1842,7 +1879,9 @@
     while (write_beats < beats + 7)
       @(posedge clk_core);
     core_cycles(100);
-    index = (model.journal_next + report_held + 2) % JOURNAL_DEPTH;
+    index = model.journal_next;
+    repeat (report_held + 2)
+      index = model.index_after(index);
     read_journal(index, first, last, start, finish);
     if (first !== seq + 2 || last !== seq + 2)
       fail($sformatf("journal record %0d reads %08x %08x %08x %08x before its fetch, expected segment %08x",
@@ -1969,6 +2008,11 @@
     endcase
     if (counted)
       model.journal_count(2, 1);
+
+    // a discarded fetch is no failure and leaves the suspect alone
+    if (kind != FETCH_AT_REWIND || offset >= 2)
+      model.journal_failure(index);
+    reg_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE after %s", what), model.map_state_mask());
     reg_expect(STATUS, 32'h5, "STATUS during the recovery from a held fetch", 32'h5);
     reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS during the recovery from a held fetch", irq_care() & ~32'h20);
     reg_expect(CKPT_SEQ, model.ckpt_seq, "CKPT_SEQ during the recovery from a held fetch");
@@ -2051,6 +2095,7 @@
     journal_upset(index, bank, first, second);
     model.journal_upset(index, model.beat_of(fields[2][23:0]), model.beat_of(fields[3][23:0]), 1);
     model.journal_count(2, 1);
+    model.journal_failure(index);
     commits = model.commits;
     for (int k = 0; k < 4; k++)
       init_count_at_fault[k] = flash_init_count[k];
@@ -2083,6 +2128,8 @@
     reg_expect(WRITE_BEAT, model.beat_address(model.ckpt_beat), "WRITE_BEAT after a commit read met a journal double error");
     reg_expect(COUNTS, 0, "COUNTS after a commit read met a journal double error");
     reg_expect(ECC_INJECT, inject, "ECC_INJECT after a commit read met a journal double error");
+    reg_expect(MAP_STATE, model.map_state(), "MAP_STATE after a commit read met a journal double error",
+               model.map_state_mask());
     expect_journal_ecc($sformatf("after the commit read of journal record %0d", index));
     if (!reg_irq)
       fail("reg_irq low with JOURNAL set and enabled");
@@ -2117,6 +2164,382 @@
     reg_expect(ECC_INJECT, inject & ~32'h1, "ECC_INJECT once the resent extent's record is written");
   endtask
 
+  // stuck journal cells
+
+  // posts stuck cells of one word, or lets them go, between two rising core edges
+  task automatic stick_cells(int index, int bank, int positions[$], logic values[$], bit let_go = 0);
+    int unsigned landed;
+    landed = rbc_upset_pkg::stuck_landed;
+    @(negedge clk_core);
+    foreach (positions[i])
+      if (let_go) begin
+        rbc_upset_pkg::unstick(bank, index, positions[i]);
+        model.unstick(index, bank, positions[i]);
+      end else begin
+        rbc_upset_pkg::stick(bank, index, positions[i], values[i]);
+        model.stick(index, bank, positions[i], values[i]);
+      end
+    #(0.1);
+    if (rbc_upset_pkg::stuck_landed != landed + positions.size())
+      fail($sformatf("no journal SRAM model took the stuck cells of word %0d of bank %0d", index, bank));
+  endtask
+
+  // Beat bits held at 1 differ from every record that these runs write, staged or committed, because
+  // they write fewer than 2^21 beats: start-beat bits 23 and 22 of bank 0, end-beat bits 23 and 21 of
+  // bank 1. The staged valid bit and checkpoint flag are not specified, so no cell is placed on them.
+  task automatic stick_pair(int index, int bank, bit let_go = 0);
+    if (bank == 0)
+      stick_cells(index, 0, '{55, 54}, '{1'b1, 1'b1}, let_go);
+    else
+      stick_cells(index, 1, '{55, 53}, '{1'b1, 1'b1}, let_go);
+  endtask
+
+  typedef struct {
+    string name;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [31:0] mask;
+  } deferred_t;
+
+  deferred_t deferred[$];
+
+  // Map registers read during a recovery are compared only once the round has shown progress, so that
+  // a block without the map fails on its progress.
+  task automatic defer_expect(logic [11:0] addr, logic [31:0] expected, string name,
+                              logic [31:0] mask = 32'hFFFF_FFFF);
+    deferred_t entry;
+    reg_read(addr, entry.data);
+    entry.expected = expected;
+    entry.name = name;
+    entry.mask = mask;
+    deferred.push_back(entry);
+  endtask
+
+  function automatic void settle_deferred();
+    foreach (deferred[i])
+      if ((deferred[i].data & deferred[i].mask) !== (deferred[i].expected & deferred[i].mask))
+        fail($sformatf("%s reads %08x, expected %08x (mask %08x)", deferred[i].name, deferred[i].data,
+                       deferred[i].expected, deferred[i].mask));
+    deferred.delete();
+  endfunction
+
+  // registers while the dram handshake of a recovery from a failed journal word is held open
+  task automatic stuck_recovery_registers(int failure, string what);
+    reg_expect(STATUS, 32'h5, $sformatf("STATUS in recovery %0d from %s", failure, what), 32'h5);
+    reg_expect(IRQ_STATUS, model.irq_status, $sformatf("IRQ_STATUS in recovery %0d from %s", failure, what),
+               irq_care() & ~32'h20 & 32'h7F);
+    reg_expect(CKPT_SEQ, model.ckpt_seq, $sformatf("CKPT_SEQ in recovery %0d from %s", failure, what));
+    reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), $sformatf("CKPT_BEAT in recovery %0d from %s", failure,
+               what));
+    reg_expect(WRITE_BEAT, model.beat_address(model.ckpt_beat), $sformatf("WRITE_BEAT in recovery %0d from %s", failure,
+               what));
+    reg_expect(COUNTS, 0, $sformatf("COUNTS in recovery %0d from %s", failure, what));
+    reg_expect(COMMITS, model.commits, $sformatf("COMMITS in recovery %0d from %s", failure, what));
+    expect_journal_ecc($sformatf("in recovery %0d from %s", failure, what));
+    defer_expect(IRQ_STATUS, model.irq_status, $sformatf("IRQ_STATUS in recovery %0d from %s", failure, what),
+                 irq_care() & ~32'h20);
+    defer_expect(MAP_STATE, model.map_state(), $sformatf("MAP_STATE in recovery %0d from %s", failure, what),
+                 model.map_state_mask());
+    defer_expect(JOURNAL_MAP_A, model.map_register(0), $sformatf("JOURNAL_MAP_A in recovery %0d from %s", failure,
+                 what));
+    defer_expect(JOURNAL_MAP_B, model.map_register(1), $sformatf("JOURNAL_MAP_B in recovery %0d from %s", failure,
+                 what));
+  endtask
+
+  // the link takes the request of a recovery, and holds the next one
+  task automatic take_request(int failure, string what);
+    int waited;
+    int taken;
+    waited = 0;
+    while (!in_retx_valid && waited < 2000) begin
+      @(posedge clk_in);
+      waited++;
+    end
+    if (!in_retx_valid || in_retx_seq !== model.ckpt_seq + 1)
+      fail($sformatf("in_retx_valid %b, in_retx_seq %08x in recovery %0d from %s, expected CKPT_SEQ + 1 = %08x",
+                     in_retx_valid, in_retx_seq, failure, what, model.ckpt_seq + 1));
+    taken = link_retx_taken;
+    link_retx_hold = 0;
+    while (link_retx_taken == taken)
+      @(posedge clk_in);
+    link_retx_hold = 1;
+  endtask
+
+  // Two stuck cells in one word of bank fail at every read of the record at their index. The word is met
+  // first by a commit read, a fetch in normal reading or a fetch in a replay after a flash fault on
+  // channel. It must cost exactly two dram-fault recoveries and requests, the second failure maps it out,
+  // and recording then passes it. With the map full the second failure maps nothing, and the cells are
+  // let go during the second recovery, so that the round can end.
+  task automatic stuck_word_round(stuck_met_t met, int bank, output int index, input int channel = 0);
+    int unsigned seq;
+    longint start;
+    longint finish;
+    longint first_beat;
+    longint last_beat;
+    logic [31:0] fields[4];
+    logic [31:0] data;
+    int rises;
+    int requests;
+    int inits;
+    int waited;
+    int allowed;
+    int bad_sends;
+    int sends;
+    bit full;
+    string what;
+
+    full = model.map_count() == 4;
+    case (met)
+      MET_BY_COMMIT: what = "a commit read";
+      MET_BY_FETCH: what = "a fetch in normal reading";
+      default: what = "a fetch in a replay";
+    endcase
+    what = {what, $sformatf(", two stuck cells of bank %0d", bank)};
+    if (full)
+      what = {what, " with the map full"};
+
+    // a checkpoint, after which no commit is one
+    configure(1, 1, 64, 32);
+    send(1, 4, 12);
+    wait_commits(model.commits + 1);
+    configure(100, 1, 64, 32);
+    clear_journal_counts();
+    irq_enable = 32'h1C0;
+    reg_write_word(IRQ_ENABLE, irq_enable);
+    for (int k = 0; k < 4; k++)
+      init_count_at_fault[k] = flash_init_count[k];
+    rises = init_rises;
+    requests = retx_rises;
+    inits = dram_init_count;
+    first_beat = model.ckpt_beat;
+    beat_sends.delete();
+    deferred.delete();
+    link_retx_hold = 1;
+
+    // first failure
+    case (met)
+      MET_BY_FETCH: begin
+        seq = link_next_seq;
+        link_len_of[seq] = 4;
+        link_len_of[seq + 1] = 4;
+        link_len_of[seq + 2] = 6;
+        index = model.index_after(model.index_after(model.journal_next));
+        start = model.ckpt_beat + 4;
+        finish = model.ckpt_beat + 7;
+        seq += 2;
+        stick_pair(index, bank);
+        model.journal_upset(index, start, finish, 1);
+        reports_off = 1;
+        dram_fault_window = 1;
+        dram_init_hold = 1;
+        send(3, 4, 6);
+      end
+      MET_BY_COMMIT: begin
+        done_held[3] = 1;
+        seq = link_next_seq;
+        send(1, 20, 40);
+        while (pending_done[3].size() == 0 || model.done_number[0] != model.page_number[3] ||
+               model.done_number[1] != model.page_number[3] || model.done_number[2] != model.page_number[3])
+          @(posedge clk_nand);
+        index = model.journal_next;
+        read_journal(index, fields[0], fields[1], fields[2], fields[3]);
+        if (fields[0] !== seq || fields[1] !== seq)
+          fail($sformatf("journal record %0d reads %08x %08x before its commit, expected segment %08x", index, fields[0],
+                         fields[1], seq));
+        start = model.beat_of(fields[2][23:0]);
+        finish = model.beat_of(fields[3][23:0]);
+        stick_pair(index, bank);
+        model.journal_upset(index, start, finish, 1);
+        reports_off = 1;
+        dram_fault_window = 1;
+        dram_init_hold = 1;
+        @(posedge clk_nand);
+        #(1.0);
+        nand_done[3] = 1'b1;
+        void'(pending_done[3].pop_front());
+        pages_done++;
+        done_held[3] = 0;
+      end
+      default: begin
+        // even lengths, so that every segment ends an extent whenever it is sent
+        seq = link_next_seq;
+        for (int i = 0; i < 6; i++)
+          link_len_of[seq + i] = i < 3 ? 40 + 10 * i : 120 + 40 * (i - 3);
+        for (int i = 0; i < 3; i++) begin
+          send(1, 4, 254);
+          wait_commits(model.commits + 1);
+        end
+        index = model.index_after(model.index_after(model.ckpt_record));
+        seq = model.journal[index].first_seq;
+        start = model.beat_of(model.journal[index].start_beat);
+        finish = model.beat_of(model.journal[index].end_beat);
+        stick_pair(index, bank);
+        clear_journal_counts();
+        irq_enable = 32'h1C0;
+        reg_write_word(IRQ_ENABLE, irq_enable);
+        flash_hold_done = 1;
+        send(3, 4, 254);
+        quiet_commits();
+        while (!nand_wr_valid[channel])
+          @(posedge clk_nand);
+        #(1.0);
+        nand_fault[channel] = 1'b1;
+        drain_begin(1);
+        model.flash_fault();
+        if (!model.journal_fault_pending || model.journal_fault_record != index)
+          fail($sformatf("the model does not stop the replay at journal record %0d", index));
+        reports_off = 1;
+        dram_fault_window = 1;
+        dram_init_hold = 1;
+        release_commits();
+      end
+    endcase
+
+    for (int failure = 1; failure <= 2; failure++) begin
+      waited = 0;
+      while ((init_rises < rises + failure || model.journal_fault_pending) && waited < 20000) begin
+        @(posedge clk_core);
+        waited++;
+      end
+      if (waited >= 20000)
+        fail($sformatf("no dram-fault recovery %0d within 20000 core cycles, journal record %0d met first by %s", failure,
+                       index, what));
+      if (met != MET_BY_REPLAY || failure == 2) begin
+        model.journal_count(2, 1);
+        model.journal_failure(index);
+      end
+      if (met == MET_BY_REPLAY)
+        model.irq_status |= 32'h8;
+      stuck_recovery_registers(failure, what);
+      take_request(failure, what);
+      if (failure == 2) begin
+        if (full)
+          stick_pair(index, bank, 1);
+        model.journal_fault_served();
+        reports_off = 0;
+      end
+      dram_init_hold = 0;
+      wait_handshakes();
+      last_activity = core_cycle;
+      if (failure == 1) begin
+        model.irq_status |= 32'h8;
+        dram_fault_window = 1;
+        dram_init_hold = 1;
+        model.journal_upset(index, start, finish, 1);
+      end
+    end
+
+    // recording goes on: no third recovery while the link resends and every segment commits
+    waited = 0;
+    while (init_rises == rises + 2 && waited < 20000 && (core_cycle - last_activity < 300 || link_segments_left != 0 ||
+           link_queue.size() > 0 || read_queue.size() > 0)) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (init_rises != rises + 2) begin
+      reg_read(CKPT_SEQ, data);
+      fail($sformatf("dram-fault recovery %0d at journal record %0d, met first by %s: recording stops, CKPT_SEQ reads %08x and does not pass segment %08x",
+                     init_rises - rises, index, what, data, seq));
+    end
+    link_retx_hold = 0;
+    settle_deferred();
+    wait_quiet(300);
+    last_beat = model.write_end_beat();
+    if (dram_init_count - inits != 2 || retx_rises - requests != 2)
+      fail($sformatf("%0d dram reinitializations and %0d retransmission requests after %s, expected 2 and 2",
+                     dram_init_count - inits, retx_rises - requests, what));
+    for (int k = 0; k < 4; k++)
+      if (flash_init_count[k] - init_count_at_fault[k] != (met == MET_BY_REPLAY ? 3 : 2))
+        fail($sformatf("nand%0d reinitialized %0d times after %s", k, flash_init_count[k] - init_count_at_fault[k], what));
+
+    // Every beat is sent at least once and at most once more for each recovery. The bad extent is sent
+    // after the second recovery, and before the first failure as well when a commit read or a replay
+    // meets it first.
+    allowed = met == MET_BY_REPLAY ? 4 : 3;
+    bad_sends = met == MET_BY_FETCH ? 1 : 2;
+    for (longint beat = first_beat; beat < last_beat; beat++) begin
+      sends = beat_sends.exists(beat) ? beat_sends[beat] : 0;
+      if (beat >= start && beat < finish ? sends != bad_sends : sends < 1 || sends > allowed)
+        fail($sformatf("beat %0d sent %0d times on nand0 after %s, journal record %0d's extent %0d to %0d", beat, sends,
+                       what, index, start, finish));
+    end
+    check_state(3);
+
+    // the record last staged at a mapped index reads as stored, and the read has no other effect
+    if (!full) begin
+      model.journal[index].first_seq = seq;
+      model.journal[index].last_seq = seq;
+      model.journal[index].start_beat = model.beat_address(start);
+      model.journal[index].end_beat = model.beat_address(finish);
+      model.journal[index].valid = 1;
+      model.journal[index].checkpoint = 0;
+      model.journal[index].checkpoint_known = 0;
+      model.journal[index].staged = 1;
+      model.journal[index].flip = '0;
+      check_journal(index);
+      expect_journal_ecc($sformatf("after mapped journal record %0d was read through the registers", index));
+      core_cycles(50);
+      if (init_rises != rises + 2)
+        fail($sformatf("a register read of mapped journal record %0d started a recovery", index));
+    end
+
+    // CKPT_SEQ passes the record
+    configure(1, 1, 64, 32);
+    send(1, 4, 12);
+    wait_commits(model.commits + 1);
+    reg_read(CKPT_SEQ, data);
+    if (int'(data - seq) <= 0)
+      fail($sformatf("CKPT_SEQ reads %08x after %s, expected past segment %08x", data, what, seq));
+    $display("[%0t] journal record %0d met first by %s: %0d recoveries, %0d retransmission requests, MAP_STATE %08x, CKPT_SEQ %08x past segment %08x",
+             $time, index, what, init_rises - rises, retx_rises - requests, model.map_state(), data, seq);
+  endtask
+
+  // One stuck cell, end-beat bit 23 held at 1, is corrected at every read and never mapped.
+  task automatic single_stuck_round();
+    int index;
+    int rises;
+    int unsigned seq;
+    configure(1, 1, 64, 32);
+    send(1, 4, 12);
+    wait_commits(model.commits + 1);
+    configure(100, 1, 64, 32);
+    clear_journal_counts();
+    rises = init_rises;
+    index = model.index_after(model.journal_next);
+    stick_cells(index, 1, '{55}, '{1'b1});
+    seq = link_next_seq;
+    for (int i = 0; i < 3; i++)
+      link_len_of[seq + i] = 6 + 2 * i;
+    send(3, 6, 10);
+    wait_commits(model.commits + 3);
+    check_state(3);
+    if (init_rises != rises)
+      fail($sformatf("%0d dram-fault recoveries with one stuck cell in journal record %0d", init_rises - rises, index));
+    $display("[%0t] journal record %0d with end-beat bit 23 stuck at 1: JOURNAL_ECC %08x, no recovery, MAP_STATE %08x",
+             $time, index, model.journal_ecc(), model.map_state());
+    stick_cells(index, 1, '{55}, '{1'b1}, 1);
+  endtask
+
+  task automatic core_reset_quiet();
+    int dram_count;
+    wait_quiet(100);
+    dram_count = dram_init_count;
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    dram_epoch++;
+    model.reset();
+    orphan_early = 0;
+    orphan_late = 0;
+    irq_enable = 0;
+    #(100.0);
+    rst_core_n = 1'b1;
+    @(posedge clk_core);
+    model.reset();
+    while (dram_init_count == dram_count)
+      @(posedge clk_core);
+    wait_handshakes();
+  endtask
+
   task automatic core_reset_pulse(real length_ns);
     logic [31:0] data;
     int unsigned seq;
@@ -2162,6 +2585,12 @@
   task automatic test_reset_core();
     real pulses[4] = '{0.7, 8.695, 35.0, 180.0};
     logic [31:0] data;
+    logic [31:0] map;
+    int first_index;
+    int index;
+    int rises;
+    int requests;
+    int unsigned seq;
     dram_latency = 16;
     foreach (pulses[i]) begin
       configure(3, 16, 64, 32);
@@ -2196,6 +2625,46 @@
       end
     join
     wait_handshakes();
+
+    // a core reset clears the map, and the word is mapped out again at its second failure
+    for (int round = 0; round < 2; round++) begin
+      core_reset_quiet();
+      reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A after a core reset");
+      reg_expect(MAP_STATE, 0, "MAP_STATE after a core reset");
+      stuck_word_round(MET_BY_FETCH, 0, index);
+      if (round == 0) begin
+        first_index = index;
+        map = model.map_register(0);
+      end else if (index != first_index) begin
+        fail($sformatf("the stuck cells of journal record %0d were met at record %0d after a core reset", first_index,
+                       index));
+      end
+    end
+
+    // the host restores the map before the first header, and the word costs no recovery
+    core_reset_quiet();
+    reg_write_word(JOURNAL_MAP_A, map);
+    model.map_write(0, map);
+    reg_expect(JOURNAL_MAP_A, map, "JOURNAL_MAP_A written after a core reset, before the first header");
+    rises = init_rises;
+    requests = retx_rises;
+    configure(1, 1, 64, 32);
+    send(1, 4, 12);
+    wait_commits(model.commits + 1);
+    configure(100, 1, 64, 32);
+    seq = link_next_seq;
+    link_len_of[seq] = 4;
+    link_len_of[seq + 1] = 4;
+    link_len_of[seq + 2] = 6;
+    send(3, 4, 6);
+    wait_commits(model.commits + 3);
+    check_state(3);
+    if (init_rises != rises || retx_rises != requests)
+      fail($sformatf("%0d dram-fault recoveries and %0d retransmission requests with journal record %0d mapped out by the host",
+                     init_rises - rises, retx_rises - requests, index));
+    $display("[%0t] journal record %0d mapped out by the host after a core reset: JOURNAL_MAP_A %08x, no recovery, COUNTS %08x",
+             $time, index, map, model.counts());
+    stick_pair(index, 0, 1);
   endtask
 
   task automatic test_reset_in();
@@ -2372,13 +2841,18 @@
 
   task automatic test_regs();
     logic [31:0] data;
+    logic [31:0] map;
     int unsigned seq;
     bit hit;
     int hits;
-    int unsigned rw_masks[12] = '{32'h1, 32'h3FF, 32'h1FF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'h0, 32'h7F, 32'h1FF, 32'h0,
-                                  32'h113F3F01, 32'h0};
-    logic [11:0] rw_addrs[12] = '{CTRL, CKPT_INTERVAL, EXTENT_TARGET, EXTENT_IDLE, PAD_TIMEOUT, RING_LOG2, ID,
-                                   IRQ_ENABLE, JOURNAL_INDEX, COMMITS, ECC_INJECT, JOURNAL_ECC};
+    int mapped_index;
+    string step;
+    string counts_seen;
+    int unsigned rw_masks[16] = '{32'h1, 32'h3FF, 32'h1FF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'h0, 32'h1FF, 32'h1FF, 32'h0,
+                                  32'h113F3F01, 32'h0, 32'h000FFFFF, 32'h000FFFFF, 32'h0, 32'h0};
+    logic [11:0] rw_addrs[16] = '{CTRL, CKPT_INTERVAL, EXTENT_TARGET, EXTENT_IDLE, PAD_TIMEOUT, RING_LOG2, ID,
+                                   IRQ_ENABLE, JOURNAL_INDEX, COMMITS, ECC_INJECT, JOURNAL_ECC, JOURNAL_MAP_A,
+                                   JOURNAL_MAP_B, MAP_STATE, RELEASE};
 
     // reset values
     reg_expect(ID, 32'h5242_4301, "ID");
@@ -2393,17 +2867,21 @@
       reg_expect(a, 0, $sformatf("register %03x", a));
     reg_expect(JOURNAL_ECC, 0, "JOURNAL_ECC");
     reg_expect(ECC_INJECT, 0, "ECC_INJECT");
-    reg_expect(12'h074, 0, "unlisted 074");
+    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A");
+    reg_expect(JOURNAL_MAP_B, 0, "JOURNAL_MAP_B");
+    reg_expect(MAP_STATE, 0, "MAP_STATE");
+    reg_expect(RELEASE, 32'h0001_0003, "RELEASE");
+    reg_expect(12'h084, 0, "unlisted 084");
     reg_expect(12'hFFC, 0, "unlisted FFC");
 
     // each address bit flipped away from a listed register reaches no register
     foreach (rw_addrs[i])
       for (int b = 2; b < 12; b++)
-        if ((rw_addrs[i] ^ (12'h1 << b)) > ECC_INJECT)
+        if ((rw_addrs[i] ^ (12'h1 << b)) > RELEASE)
           reg_write_word(rw_addrs[i] ^ (12'h1 << b), 32'hFFFF_FFFF);
-    for (logic [11:0] a = ID; a <= ECC_INJECT; a += 4)
+    for (logic [11:0] a = ID; a <= RELEASE; a += 4)
       for (int b = 2; b < 12; b++)
-        if ((a ^ (12'h1 << b)) > ECC_INJECT)
+        if ((a ^ (12'h1 << b)) > RELEASE)
           reg_expect(a ^ (12'h1 << b), 0, $sformatf("unlisted %03x", a ^ (12'h1 << b)));
     reg_expect(CTRL, 0, "CTRL after writes to unlisted addresses");
     reg_expect(CKPT_INTERVAL, 4, "CKPT_INTERVAL after writes to unlisted addresses");
@@ -2414,6 +2892,8 @@
     reg_expect(IRQ_ENABLE, 0, "IRQ_ENABLE after writes to unlisted addresses");
     reg_expect(JOURNAL_INDEX, 0, "JOURNAL_INDEX after writes to unlisted addresses");
     reg_expect(ECC_INJECT, 0, "ECC_INJECT after writes to unlisted addresses");
+    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A after writes to unlisted addresses");
+    reg_expect(JOURNAL_MAP_B, 0, "JOURNAL_MAP_B after writes to unlisted addresses");
 
     // writable bits, and writes that must be ignored
     foreach (rw_addrs[i]) begin
@@ -2423,11 +2903,56 @@
       reg_write_word(rw_addrs[i], 32'h0);
       reg_expect(rw_addrs[i], rw_masks[i] == 0 ? data : 0, $sformatf("register %03x after zero", rw_addrs[i]));
     end
-    reg_write_word(12'h074, 32'hFFFF_FFFF);
-    reg_expect(12'h074, 0, "unlisted 074 after a write");
+    reg_write_word(12'h084, 32'hFFFF_FFFF);
+    reg_expect(12'h084, 0, "unlisted 084 after a write");
     reg_write_word(RING_LOG2, 24);
     reg_write_word(CTRL, 0);
 
+    // the map ignores writes while the ring holds segments
+    configure(0, 0, 64, 32);
+    reg_write_word(CTRL, 1);
+    send(1, 4, 4);
+    wait_link_idle();
+    while (write_beats < model.write_end_beat() || core_cycle - last_activity < 50)
+      @(posedge clk_core);
+    reg_write_word(JOURNAL_MAP_A, 32'h0008_1603);
+    reg_write_word(JOURNAL_MAP_B, 32'h0008_2607);
+    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A written while the ring holds segments");
+    reg_expect(JOURNAL_MAP_B, 0, "JOURNAL_MAP_B written while the ring holds segments");
+    reg_expect(MAP_STATE, 0, "MAP_STATE after map writes while the ring holds segments");
+    reg_write_word(CTRL, 0);
+    wait_quiet(200);
+    check_state(1);
+
+    // a mapped index between two commits does not count towards CKPT_INTERVAL
+    if (model.write_end_beat() != model.ckpt_beat)
+      fail("ring holds segments before the journal map is written");
+    mapped_index = model.index_after(model.journal_next);
+    map = {22'h0, 1'b1, 9'(mapped_index)};
+    reg_write_word(JOURNAL_MAP_A, map);
+    model.map_write(0, map);
+    reg_expect(JOURNAL_MAP_A, map, "JOURNAL_MAP_A written with the ring empty");
+    configure(3, 1, 64, 32);
+    counts_seen = "";
+    for (int commit = 1; commit <= 6; commit++) begin
+      send(1, 4, 12);
+      wait_commits(model.commits + 1);
+      step = $sformatf("after commit %0d with CKPT_INTERVAL 3 and journal record %0d mapped out", commit, mapped_index);
+      reg_expect(CKPT_SEQ, model.ckpt_seq, {"CKPT_SEQ ", step});
+      reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), {"CKPT_BEAT ", step});
+      reg_expect(COUNTS, model.counts(), {"COUNTS ", step});
+      counts_seen = {counts_seen, $sformatf(" %08x", model.counts())};
+    end
+    check_state(6);
+    $display("[%0t] journal record %0d mapped out by the host, CKPT_INTERVAL 3: COUNTS after each commit%s, CKPT_SEQ %08x",
+             $time, mapped_index, counts_seen, model.ckpt_seq);
+
+    // the last commit was a checkpoint, so the ring is empty and the map can be cleared
+    reg_write_word(JOURNAL_MAP_A, 0);
+    model.map_write(0, 0);
+    reg_expect(JOURNAL_MAP_A, 0, "JOURNAL_MAP_A cleared with the ring empty");
+    reg_expect(MAP_STATE, 0, "MAP_STATE after the map is cleared");
+
     // interval 0 counts as 1, target 0 counts as 1
     irq_enable = 32'h4;
     reg_write_word(IRQ_ENABLE, irq_enable);
--- a/tb/rbc_journal_sram.sv
+++ b/tb/rbc_journal_sram.sv
@@ -24,6 +24,42 @@
     posted++;
   endfunction
 
+  // Stuck cells hold their value from the time they are posted, across every write, until they are
+  // let go. A cell that is let go keeps the value that it held until the next write.
+  typedef struct {
+    int bank;
+    int address;
+    int bit_index;
+    logic value;
+    bit stuck;
+  } stuck_t;
+
+  stuck_t stuck_waiting[$];
+  int unsigned stuck_posted = 0;
+  int unsigned stuck_landed = 0;
+
+  function automatic void stick(int bank, int address, int bit_index, logic value);
+    stuck_t entry;
+    entry.bank = bank;
+    entry.address = address;
+    entry.bit_index = bit_index;
+    entry.value = value;
+    entry.stuck = 1;
+    stuck_waiting.push_back(entry);
+    stuck_posted++;
+  endfunction
+
+  function automatic void unstick(int bank, int address, int bit_index);
+    stuck_t entry;
+    entry.bank = bank;
+    entry.address = address;
+    entry.bit_index = bit_index;
+    entry.value = 1'b0;
+    entry.stuck = 0;
+    stuck_waiting.push_back(entry);
+    stuck_posted++;
+  endfunction
+
 endpackage
 
 // The journal's SRAM as the kit describes it, with an array that takes upsets. An instance knows
@@ -51,6 +87,8 @@
   reg [63:0] memory [0:511];
   reg [63:0] dout;
   int bank = -1;
+  logic [63:0] stuck_mask [0:511] = '{default: '0};
+  logic [63:0] stuck_value [0:511] = '{default: '0};
 
   // port selection
   wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
@@ -61,15 +99,16 @@
   wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
   wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
   wire [63:0] merged = (memory[address] & ~mask) | (data & mask);
+  wire [63:0] stored = (merged & ~stuck_mask[address]) | (stuck_value[address] & stuck_mask[address]);
 
   assign A_DOUT = dout;
 
   // a write with read enable high also drives the written word out
   always @(posedge clock)
     if (enable && write) begin
-      memory[address] <= merged;
+      memory[address] <= stored;
       if (read)
-        dout <= merged;
+        dout <= stored;
     end else if (enable && read) begin
       dout <= memory[address];
     end
@@ -92,4 +131,18 @@
         i--;
       end
 
+  always @(rbc_upset_pkg::stuck_posted)
+    for (int i = 0; i < rbc_upset_pkg::stuck_waiting.size(); i++)
+      if (rbc_upset_pkg::stuck_waiting[i].bank == bank) begin
+        rbc_upset_pkg::stuck_t entry;
+        entry = rbc_upset_pkg::stuck_waiting[i];
+        stuck_mask[entry.address][entry.bit_index] = entry.stuck;
+        stuck_value[entry.address][entry.bit_index] = entry.value;
+        if (entry.stuck)
+          memory[entry.address][entry.bit_index] = entry.value;
+        rbc_upset_pkg::stuck_waiting.delete(i);
+        rbc_upset_pkg::stuck_landed++;
+        i--;
+      end
+
 endmodule
--- a/tb/rbc_model.sv
+++ b/tb/rbc_model.sv
@@ -205,6 +205,7 @@
     bit checkpoint;
     bit valid;
     bit checkpoint_known;
+    bit staged;
     logic [1:0][63:0] flip;
   } record_t;
 
@@ -306,10 +307,24 @@
     longint journal_fault_start;
     longint journal_fault_end;
 
+    // stuck journal cells belong to the SRAM, so a core reset keeps them
+    logic [1:0][63:0] stuck_mask[JOURNAL_DEPTH];
+    logic [1:0][63:0] stuck_value[JOURNAL_DEPTH];
+
+    // map of failed indices and the suspect
+    int map_index[4];
+    bit map_valid[4];
+    int suspect;
+    bit suspect_valid;
+
     function new(rbc_dram_store store);
       dram = store;
       errors = 0;
       first_error = "";
+      foreach (stuck_mask[i]) begin
+        stuck_mask[i] = '0;
+        stuck_value[i] = '0;
+      end
       reset();
     endfunction
 
@@ -368,6 +383,7 @@
         journal[i].valid = 0;
         journal[i].checkpoint = 0;
         journal[i].checkpoint_known = 1;
+        journal[i].staged = 0;
         journal[i].flip = '0;
       end
       journal_next = 0;
@@ -396,6 +412,12 @@
       journal_fault_record = -1;
       journal_fault_start = 0;
       journal_fault_end = 0;
+      foreach (map_valid[i]) begin
+        map_valid[i] = 0;
+        map_index[i] = 0;
+      end
+      suspect = 0;
+      suspect_valid = 0;
     endfunction
 
     function longint ring_beats();
@@ -855,7 +877,11 @@
         oldest_known = 1;
       end
       free = ring_beats() - 1 - (write_front + 1 - ckpt_beat);
-      rule = commits_since_ckpt >= effective_interval() || records_since_ckpt >= 511 || free <= 512;
+      rule = commits_since_ckpt >= effective_interval() || distance_from_checkpoint(journal_next) >= 511 - map_count() ||
+             free <= 512;
+      if (!e.replay)
+        count_fetch(journal_next, e);
+      journal_clean_read(journal_next);
       journal[journal_next].first_seq = e.first_seq;
       journal[journal_next].last_seq = e.last_seq;
       journal[journal_next].start_beat = beat_address(e.start_beat);
@@ -863,6 +889,7 @@
       journal[journal_next].checkpoint = rule;
       journal[journal_next].checkpoint_known = !loose_checkpoints;
       journal[journal_next].valid = 1;
+      journal[journal_next].staged = 0;
       journal[journal_next].flip = '0;
       if (inject_armed) begin
         journal[journal_next].flip[inject_bank] = inject_mask;
@@ -880,7 +907,7 @@
         ckpt_beat = e.end_beat;
         drop_before(index);
       end
-      journal_next = (journal_next + 1) % JOURNAL_DEPTH;
+      journal_next = index_after(journal_next);
     endfunction
 
     function void drop_before(longint index);
@@ -918,13 +945,17 @@
       int status[2];
       irq_status |= 32'h2;
       fault_seen = 1;
+      index = ckpt_record;
       for (int i = 0; i < records_since_ckpt; i++) begin
-        index = (ckpt_record + 1 + i) % JOURNAL_DEPTH;
+        index = index_after(index);
         for (int bank = 0; bank < 2; bank++) begin
           status[bank] = journal_word(index, bank, fields);
           journal_count(status[bank], 1);
         end
+        if (status[0] != 2 && status[1] != 2)
+          journal_clean_read(index);
         if (status[0] == 2 || status[1] == 2) begin
+          journal_failure(index);
           if (i >= extents.size() || !extents[i].committed || extents[i].first_seq != journal[index].first_seq)
             fail($sformatf("journal record %0d has no committed extent in the model", index));
           journal_fault_pending = 1;
@@ -949,7 +980,7 @@
         page_words[k] = 0;
       end
       committed_number = extent_base;
-      journal_next = (ckpt_record + 1) % JOURNAL_DEPTH;
+      journal_next = index_after(ckpt_record);
       commits_since_ckpt = 0;
       records_since_ckpt = 0;
       committed_end = ckpt_beat;
@@ -1066,7 +1097,129 @@
     function logic [63:0] stored_word(int index, int bank);
       logic [71:0] code;
       code = hamming_encode(6, 57, 64'(record_fields(index, bank)));
-      return code[63:0] ^ journal[index].flip[bank];
+      return stuck(index, bank, code[63:0] ^ journal[index].flip[bank]);
+    endfunction
+
+    function logic [63:0] stuck(int index, int bank, logic [63:0] word);
+      return (word & ~stuck_mask[index][bank]) | (stuck_value[index][bank] & stuck_mask[index][bank]);
+    endfunction
+
+    // a cell that is let go keeps its value until the record is written again
+    function void stick(int index, int bank, int position, logic value);
+      stuck_mask[index][bank][position] = 1'b1;
+      stuck_value[index][bank][position] = value;
+    endfunction
+
+    function void unstick(int index, int bank, int position);
+      logic [71:0] code;
+      code = hamming_encode(6, 57, 64'(record_fields(index, bank)));
+      journal[index].flip[bank] = stored_word(index, bank) ^ code[63:0];
+      stuck_mask[index][bank][position] = 1'b0;
+    endfunction
+
+    // The fetch of a new extent read the record as staged, with stuck cells and without the injected
+    // flips. The staged checkpoint flag and valid bit are not specified and are taken as 0 and 1, which
+    // does not matter for cells on other bits.
+    function void count_fetch(int index, extent_t e);
+      logic [71:0] code;
+      logic [63:0] data;
+      logic [56:0] fields[2];
+      fields[0] = {1'b0, 24'(beat_address(e.start_beat)), e.first_seq};
+      fields[1] = {1'b1, 24'(beat_address(e.end_beat)), e.last_seq};
+      for (int bank = 0; bank < 2; bank++) begin
+        code = hamming_encode(6, 57, 64'(fields[bank]));
+        journal_count(hamming_decode(6, 57, 72'(stuck(index, bank, code[63:0])), data), 1);
+      end
+    endfunction
+
+    // map of failed journal indices
+
+    function bit mapped(int index);
+      foreach (map_valid[i])
+        if (map_valid[i] && map_index[i] == index)
+          return 1;
+      return 0;
+    endfunction
+
+    function int map_count();
+      int count;
+      count = 0;
+      foreach (map_valid[i])
+        count += map_valid[i];
+      return count;
+    endfunction
+
+    function int index_after(int index);
+      int next;
+      next = (index + 1) % JOURNAL_DEPTH;
+      while (mapped(next))
+        next = (next + 1) % JOURNAL_DEPTH;
+      return next;
+    endfunction
+
+    function int index_before(int index);
+      int previous;
+      previous = (index + JOURNAL_DEPTH - 1) % JOURNAL_DEPTH;
+      while (mapped(previous))
+        previous = (previous + JOURNAL_DEPTH - 1) % JOURNAL_DEPTH;
+      return previous;
+    endfunction
+
+    function int distance_from_checkpoint(int index);
+      return (index - ckpt_record + JOURNAL_DEPTH) % JOURNAL_DEPTH == 0 ? JOURNAL_DEPTH :
+             (index - ckpt_record + JOURNAL_DEPTH) % JOURNAL_DEPTH;
+    endfunction
+
+    // a double error in a fetch or commit read that no rewind discarded
+    function void journal_failure(int index);
+      int free;
+      if (!suspect_valid || suspect != index) begin
+        suspect = index;
+        suspect_valid = 1;
+        return;
+      end
+      free = -1;
+      for (int i = 3; i >= 0; i--)
+        if (!map_valid[i])
+          free = i;
+      if (free < 0) begin
+        irq_status |= 32'h100;
+        return;
+      end
+      map_valid[free] = 1;
+      map_index[free] = index;
+      suspect_valid = 0;
+      irq_status |= 32'h80;
+      if (journal_next == index)
+        journal_next = index_after(index);
+    endfunction
+
+    function void journal_clean_read(int index);
+      if (suspect_valid && suspect == index)
+        suspect_valid = 0;
+    endfunction
+
+    function logic [31:0] map_register(int pair);
+      return {12'h0, map_valid[2 * pair + 1], 9'(map_index[2 * pair + 1]), map_valid[2 * pair],
+              9'(map_index[2 * pair])};
+    endfunction
+
+    function void map_write(int pair, logic [31:0] data);
+      map_index[2 * pair] = data[8:0];
+      map_valid[2 * pair] = data[9];
+      map_index[2 * pair + 1] = data[18:10];
+      map_valid[2 * pair + 1] = data[19];
+      if (mapped(journal_next))
+        journal_next = index_after(journal_next);
+    endfunction
+
+    // the suspect index is compared only while the suspect is valid
+    function logic [31:0] map_state_mask();
+      return suspect_valid ? 32'h81FF_0007 : 32'h8000_0007;
+    endfunction
+
+    function logic [31:0] map_state();
+      return {suspect_valid, 6'h0, 9'(suspect_valid ? suspect : 0), 13'h0, 3'(map_count())};
     endfunction
 
     // status as hamming_decode gives it, fields as the decoder returns them
