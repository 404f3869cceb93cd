--- a/tb/afyon_rbc_tb.sv
+++ b/tb/afyon_rbc_tb.sv
@@ -257,6 +257,7 @@
   end
 
   longint core_cycle = 0;
+  realtime core_edge_at[256];
   longint nand_cycle = 0;
   longint in_cycle = 0;
   longint last_activity = 0;
@@ -476,6 +477,7 @@
   int poisoned_address = -1;
   bit dram_fault_window = 0;
   bit dram_init_fast = 0;
+  bit dram_init_hold = 0;
 
   // dram bits flipped in the next returned beat, second is -1 for a single flip
   typedef struct {
@@ -526,6 +528,7 @@
 
   always @(posedge clk_core) begin
     core_cycle++;
+    core_edge_at[core_cycle % 256] = $realtime;
     if (started) begin
       if ((dram_init_req || dram_init_done) && (dram_wr_valid || dram_rd_req_valid))
         fail($sformatf("dram access offered during the reinitialization handshake (init_req %b, init_done %b)",
@@ -576,7 +579,7 @@
       if (dram_init_seen && !dram_init_done) begin
         if (dram_init_wait > 0)
           dram_init_wait--;
-        else begin
+        else if (!dram_init_hold) begin
           dram_init_done <= 1'b1;
           dram_fault_window = 0;
           // nothing returns after init_done for requests taken before init_req
@@ -635,6 +638,7 @@
   int flash_done_max = 6;
   bit flash_hold_done = 0;
   bit done_held[4] = '{default: 1'b0};
+  longint done_limit[4] = '{default: -1};
   bit ignore_done[4] = '{default: 1'b0};
   bit flash_done_pairs[4] = '{default: 1'b0};
   bit flash_init_seen[4] = '{default: 1'b0};
@@ -670,6 +674,9 @@
     logic [31:0] expected;
     if (poisoned_address >= 0 && model.beat_address(drain_beat[k]) == poisoned_address && !drain_data[k])
       fail($sformatf("nand%0d carries a word of the beat at %06x, which had a double error", k, poisoned_address));
+    if (model.replay_poisoned(drain_beat[k]))
+      fail($sformatf("nand%0d carries beat %0d of the extent of journal record %0d, which has a double error", k,
+                     drain_beat[k], model.journal_fault_record));
     if (drain_data[k]) begin
       expected = model.expected_lane(k, drain_beat[k], ok);
       if (!ok || data !== expected)
@@ -723,7 +730,8 @@
             kill_reinit[k] = 1;
         end
 
-        if (!flash_hold_done && !done_held[k] && pending_done[k].size() > 0 && pending_done[k][0] <= nand_cycle &&
+        if (!flash_hold_done && !done_held[k] && (done_limit[k] < 0 || model.done_number[k] < done_limit[k]) &&
+            pending_done[k].size() > 0 && pending_done[k][0] <= nand_cycle &&
             (!flash_done_pairs[k] || pending_done[k].size() > 1 || nand_done[k] || pending_done[k][0] + 40 <= nand_cycle)) begin
           void'(pending_done[k].pop_front());
           nand_done[k] <= 1'b1;
@@ -765,6 +773,20 @@
     end
   end
 
+  // A replay that meets a journal double error recovers as after a dram fault, first seen at dram_init_req.
+  // The model is rewound half a cycle after the drain starts, because Verilator read the model's nand
+  // positions after the rewind when both were done in one step.
+  longint replayed_beats[4];
+
+  always @(posedge clk_core)
+    if (started && model.journal_fault_pending && dram_init_req) begin
+      for (int k = 0; k < 4; k++)
+        replayed_beats[k] = model.nand_beat[k] - model.ckpt_beat;
+      drain_begin(0);
+      @(negedge clk_core);
+      model.journal_recovery();
+    end
+
   // latency from a returned dram beat to its words at the nand ports
 
   localparam int NAND_LATENCY_MAX = 9;
@@ -1161,7 +1183,8 @@
   endtask
 
   // arms ECC_INJECT, commits a one-segment extent and reads its record back; second is -1 for a single flip
-  task automatic journal_inject(int bank, int first, int second, output int index);
+  task automatic journal_inject(int bank, int first, int second, output int index, input int len_min = 4,
+                                input int len_max = 12);
     logic [31:0] word;
     string flips;
     word = 32'h1 | (first << 8) | (bank << 28);
@@ -1171,7 +1194,7 @@
     reg_write_word(ECC_INJECT, word);
     model.arm_injection(bank, first, second);
     reg_expect(ECC_INJECT, word, "ECC_INJECT while armed");
-    send(1, 4, 12);
+    send(1, len_min, len_max);
     wait_commits(model.commits + 1);
     index = model.injected_record;
     reg_expect(ECC_INJECT, word & ~32'h1, $sformatf("ECC_INJECT once the record with %s of bank %0d inverted is written",
@@ -1384,6 +1407,171 @@
 
     // a flash fault next to a commit decision
     commit_fault_series(0);
+
+    // a replay that meets a journal double error at the first, a middle and the last record: two data
+    // bits of bank 0, an end-beat bit and a check bit of bank 1, a check bit and the parity bit of bank 0
+    replay_journal_fault(0, 3, 0, 5, 20);
+    replay_journal_fault(2, 1, 1, 40, 59);
+    replay_journal_fault(4, 2, 0, 60, 63);
+
+    // the replay commits the first two extents, the second as a checkpoint, before it reaches the bad
+    // record behind two long extents
+    replay_journal_fault(4, 0, 1, 12, 33, 1);
+  endtask
+
+  // Five one-segment extents follow a checkpoint, the one at position has a double error in its record,
+  // and a flash fault on channel then replays them. With replay_commits set, CKPT_INTERVAL is 2 for the
+  // replay and channel 3 reports its first two replayed pages only.
+  task automatic replay_journal_fault(int position, int channel, int bank, int first, int second,
+                                      bit replay_commits = 0);
+    logic [31:0] ckpt_seq;
+    logic [31:0] ckpt_beat;
+    logic [31:0] before_seq;
+    int index;
+    int dram_inits;
+    int waited;
+    int taken;
+    int len_min[5] = replay_commits ? '{4, 4, 254, 254, 40} : '{40, 40, 40, 40, 40};
+    int len_max[5] = replay_commits ? '{12, 12, 254, 254, 60} : '{60, 60, 60, 60, 60};
+
+    configure(1, 1, 64, 32);
+    send(1, 4, 12);
+    wait_commits(model.commits + 1);
+    configure(100, 1, 64, 32);
+    for (int i = 0; i < 5; i++)
+      if (i == position)
+        journal_inject(bank, first, second, index, len_min[i], len_max[i]);
+      else begin
+        send(1, len_min[i], len_max[i]);
+        wait_commits(model.commits + 1);
+      end
+    if (replay_commits)
+      configure(2, 1, 64, 32);
+
+    // counts and interrupts cleared, so that what follows comes from the replay
+    reg_write_word(JOURNAL_ECC, 0);
+    model.journal_corrected = 0;
+    model.journal_double = 0;
+    reg_write_word(DROPPED_BEATS, 0);
+    orphan_early = 0;
+    orphan_late = 0;
+    reg_write_word(IRQ_STATUS, 32'h7F);
+    model.irq_status = 0;
+    irq_enable = 32'h40;
+    reg_write_word(IRQ_ENABLE, irq_enable);
+    reg_expect(IRQ_STATUS, 0, "IRQ_STATUS before the replay");
+    reg_expect(COUNTS, model.counts(), "COUNTS before the replay");
+    reg_read(CKPT_SEQ, ckpt_seq);
+    reg_read(CKPT_BEAT, ckpt_beat);
+    if (ckpt_seq !== model.ckpt_seq || ckpt_beat !== model.beat_address(model.ckpt_beat))
+      fail($sformatf("CKPT_SEQ %08x and CKPT_BEAT %06x before the replay, expected %08x and %06x", ckpt_seq, ckpt_beat,
+                     model.ckpt_seq, model.beat_address(model.ckpt_beat)));
+    dram_inits = dram_init_count;
+
+    // the fault comes while further segments are on their way to flash, their pages unreported
+    flash_hold_done = 1;
+    link_retx_hold = 1;
+    send(3, 100, 200);
+    quiet_commits();
+    while (!nand_wr_valid[channel])
+      @(posedge clk_nand);
+    #(1.0);
+    nand_fault[channel] = 1'b1;
+    drain_begin(1);
+    model.flash_fault();
+    if (!model.journal_fault_pending || model.journal_fault_record != index)
+      fail($sformatf("the model does not stop the replay at journal record %0d", index));
+    before_seq = ckpt_seq;
+
+    // Replayed pages that may be reported close to the block's read of the bad record stay unreported,
+    // so that the model commits exactly what the block commits. Beats returned from here on may be
+    // dropped by the recovery that follows.
+    if (replay_commits)
+      done_limit[3] = model.extent_base + 2;
+    else
+      flash_hold_done = 1;
+    dram_fault_window = 1;
+    dram_init_hold = 1;
+    release_commits();
+    waited = 0;
+    while ((!dram_init_req || model.journal_fault_pending) && waited < 20000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (waited >= 20000)
+      fail($sformatf("no dram_init_req within 20000 core cycles of a flash fault whose replay reads journal record %0d, %0d after the checkpoint, with bits %0d and %0d of bank %0d inverted",
+                     index, position + 1, first, second, bank));
+    done_limit[3] = -1;
+
+    // a replayed checkpoint moves CKPT_SEQ and CKPT_BEAT, and the recovery keeps them
+    if (replay_commits) begin
+      if (model.ckpt_seq == before_seq)
+        fail("the replay took no checkpoint before it reached the bad record");
+      ckpt_seq = model.ckpt_seq;
+      ckpt_beat = model.beat_address(model.ckpt_beat);
+    end
+
+    // registers while the dram handshake is held open
+    model.irq_status |= 32'h8;
+    reg_expect(STATUS, 32'h5, "STATUS during the recovery from a journal double error", 32'h5);
+    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS during the recovery from a journal double error",
+               irq_care() & ~32'h20);
+    reg_write_word(IRQ_STATUS, 32'h8);
+    model.irq_status &= ~32'h8;
+    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS with DONE cleared during the recovery", irq_care() & ~32'h20);
+    reg_expect(CKPT_SEQ, ckpt_seq, "CKPT_SEQ after the replay met a journal double error");
+    reg_expect(CKPT_BEAT, ckpt_beat, "CKPT_BEAT after the replay met a journal double error");
+    reg_expect(WRITE_BEAT, ckpt_beat, "WRITE_BEAT after the replay met a journal double error");
+    reg_expect(COUNTS, 0, "COUNTS after the replay met a journal double error");
+    expect_journal_ecc($sformatf("after the replay read record %0d", index));
+    if (!reg_irq)
+      fail("reg_irq low with JOURNAL set and enabled");
+    dram_init_hold = 0;
+    wait_handshakes();
+    model.irq_status |= 32'h8;
+    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after the recovery from a journal double error",
+               irq_care() & ~32'h20);
+    model.journal_fault_served();
+    if (dram_init_count != dram_inits + 1)
+      fail($sformatf("%0d dram reinitializations after a replay met a journal double error, expected 1",
+                     dram_init_count - dram_inits));
+    for (int k = 0; k < 4; k++)
+      if (flash_init_count[k] != init_count_at_fault[k] + 2)
+        fail($sformatf("nand%0d reinitialized %0d times after a flash fault whose replay met a journal double error, expected 2",
+                       k, flash_init_count[k] - init_count_at_fault[k]));
+
+    // the request waits for the link, which takes it only now
+    waited = 0;
+    while (!in_retx_valid && waited < 2000) begin
+      @(posedge clk_in);
+      waited++;
+    end
+    if (!in_retx_valid)
+      fail("no retransmission request within 2000 clk_in cycles of the recovery from a journal double error");
+    if (in_retx_seq !== ckpt_seq + 1)
+      fail($sformatf("in_retx_seq %08x after the recovery from a journal double error, expected CKPT_SEQ + 1 = %08x",
+                     in_retx_seq, ckpt_seq + 1));
+
+    // the record is left as stored, and a register read of it starts no recovery
+    check_journal(index);
+    expect_journal_ecc($sformatf("after record %0d was read through the registers", index));
+    core_cycles(50);
+    if (dram_init_count != dram_inits + 1 || dram_init_req)
+      fail($sformatf("a register read of journal record %0d started a recovery", index));
+    $display("[%0t] replay stopped at journal record %0d, %0d after the checkpoint, bits %0d and %0d of bank %0d, beats %0d to %0d of the replay barred, channels 0 to 3 at %0d %0d %0d %0d, CKPT_SEQ %08x to %08x",
+             $time, index, position + 1, first, second, bank, model.journal_fault_start - model.ckpt_beat,
+             model.journal_fault_end - model.ckpt_beat, replayed_beats[0], replayed_beats[1], replayed_beats[2],
+             replayed_beats[3], before_seq, ckpt_seq);
+
+    // wait_quiet alone could return before the link has taken the request
+    taken = link_retx_taken;
+    link_retx_hold = 0;
+    while (link_retx_taken == taken)
+      @(posedge clk_in);
+    wait_quiet(300);
+    check_state(4);
+    check_journal(index);
+    expect_journal_ecc($sformatf("after record %0d was written again", index));
   endtask
 
   task automatic test_dram_fault();
@@ -1464,6 +1652,12 @@
 
     // a dram fault next to a commit decision
     commit_fault_series(1);
+
+    // journal double errors in normal reading
+    held_fetch_round(FETCH_ALONE, 0, 0, 12, 33);
+    held_fetch_round(FETCH_RETIRING, 0, 0, 5, 20);
+    held_fetch_round(FETCH_AT_REWIND, 1, 1, 40, 59);
+    commit_read_upset(1, 60, 63);
   endtask
 
   // channel 3 reports the page of a one-segment extent at nand edge D, and the fault is seen at
@@ -1561,6 +1755,369 @@
       fault_at_commit(dram, offset);
   endtask
 
+  // journal upsets
+
+  int init_rises = 0;
+  longint init_rise = -1;
+  bit init_level = 0;
+  int retx_rises = 0;
+  bit retx_level = 0;
+  bit recovery_watch = 0;
+
+  // An edge is numbered by core_cycle after it. With recovery_watch set, a recovery that no input of
+  // the bench started discards the stream as a dram fault does.
+  always @(negedge clk_core) begin
+    if (dram_init_req && !init_level) begin
+      init_rises++;
+      init_rise = core_cycle;
+      if (started && recovery_watch) begin
+        drain_begin(0);
+        model.dram_fault();
+      end
+    end
+    init_level = dram_init_req;
+  end
+
+  always @(posedge clk_in) begin
+    if (in_retx_valid && !retx_level)
+      retx_rises++;
+    retx_level = in_retx_valid;
+  end
+
+  // inverts two bits of a word in the journal SRAM model, between two rising core edges
+  task automatic journal_upset(int index, int bank, int first, int second);
+    int unsigned landed;
+    landed = rbc_upset_pkg::landed;
+    @(negedge clk_core);
+    rbc_upset_pkg::strike(bank, index, (64'h1 << first) | (64'h1 << second));
+    #(0.1);
+    if (rbc_upset_pkg::landed != landed + 1)
+      fail($sformatf("no journal SRAM model took the upset of word %0d of bank %0d", index, bank));
+  endtask
+
+  task automatic clear_journal_counts();
+    reg_write_word(JOURNAL_ECC, 0);
+    model.journal_corrected = 0;
+    model.journal_double = 0;
+    reg_write_word(DROPPED_BEATS, 0);
+    orphan_early = 0;
+    orphan_late = 0;
+    reg_write_word(IRQ_STATUS, 32'h7F);
+    model.irq_status = 0;
+    irq_enable = 32'h40;
+    reg_write_word(IRQ_ENABLE, irq_enable);
+  endtask
+
+  // Read requests are refused while three one-segment extents are written. The block fetches the
+  // records of the first two, and the third, at index, waits for its fetch until the reads resume.
+  task automatic held_fetch_setup(int segments, bit report_held, output int index, output logic [31:0] start,
+                                  output logic [31:0] finish);
+    logic [31:0] first;
+    logic [31:0] last;
+    int unsigned seq;
+    longint beats;
+
+    // a checkpoint of four-word segments before them
+    configure(1, 2 * segments, 2000, 32);
+    done_held[3] = report_held;
+    send(segments, 4, 4);
+    if (report_held)
+      while (pending_done[3].size() == 0 || model.done_number[0] != model.page_number[3] ||
+             model.done_number[1] != model.page_number[3] || model.done_number[2] != model.page_number[3])
+        @(posedge clk_nand);
+    else
+      wait_commits(model.commits + 1);
+
+    // the held extents
+    dram_rd_pct = 0;
+    configure(1, 1, 2000, 32);
+    seq = link_next_seq;
+    link_len_of[seq] = 4;
+    link_len_of[seq + 1] = 4;
+    link_len_of[seq + 2] = 6;
+    beats = write_beats;
+    send(3, 4, 6);
+    while (write_beats < beats + 7)
+      @(posedge clk_core);
+    core_cycles(100);
+    index = (model.journal_next + report_held + 2) % JOURNAL_DEPTH;
+    read_journal(index, first, last, start, finish);
+    if (first !== seq + 2 || last !== seq + 2)
+      fail($sformatf("journal record %0d reads %08x %08x %08x %08x before its fetch, expected segment %08x",
+                     index, first, last, start, finish, seq + 2));
+  endtask
+
+  typedef enum {FETCH_ALONE, FETCH_RETIRING, FETCH_AT_REWIND} held_fetch_t;
+
+  // core cycles from the resumed reads to dram_init_req in a FETCH_ALONE round
+  longint held_fetch_rise = -1;
+
+  // The held fetch meets a double error. FETCH_ALONE lets it start the recovery, FETCH_RETIRING does
+  // the same while the commit of a 60-segment checkpoint retires, and FETCH_AT_REWIND raises dram_fault
+  // so that the rewind comes offset core cycles after the fetch starts. A fetch starts six cycles
+  // before dram_init_req rises when its own double error starts the recovery (issue, read, capture,
+  // decode, interrupt, rewind), and dram_fault raised after edge k rewinds in the cycle of edge k + 2
+  // unless the journal is busy then.
+  task automatic held_fetch_round(held_fetch_t kind, int offset, int bank, int first, int second);
+    int index;
+    logic [31:0] start;
+    logic [31:0] finish;
+    logic [31:0] data;
+    longint anchor;
+    longint fetch_start;
+    longint rewind_cycle;
+    int inits;
+    int rises;
+    int requests;
+    int taken;
+    int waited;
+    int recoveries;
+    bit counted;
+    bit in_flight;
+    bit retiring;
+    int unsigned held_address;
+    string what;
+
+    retiring = kind == FETCH_RETIRING;
+    held_fetch_setup(retiring ? 60 : 2, retiring, index, start, finish);
+    clear_journal_counts();
+    journal_upset(index, bank, first, second);
+    model.journal_upset(index, model.beat_of(start[23:0]), model.beat_of(finish[23:0]), kind != FETCH_AT_REWIND);
+
+    // page reports stop, but for the held one of the retiring checkpoint
+    for (int k = 0; k < 4; k++) begin
+      done_limit[k] = model.done_number[k] + (retiring && k == 3 ? 1 : 0);
+      init_count_at_fault[k] = flash_init_count[k];
+    end
+    done_held[3] = 0;
+    inits = dram_init_count;
+    rises = init_rises;
+    requests = retx_rises;
+    dram_init_hold = 1;
+    link_retx_hold = 1;
+    if (retiring)
+      core_cycles(16);
+
+    // The refused request is offered again in every other cycle. The reads resume from a cycle
+    // without it, so that the fetch starts at the same distance in every round.
+    held_address = model.beat_address(model.beat_of(start[23:0]) - 4);
+    waited = 0;
+    do begin
+      @(negedge clk_core);
+      waited++;
+    end while (!(dram_rd_req_valid && dram_rd_req_addr == held_address) && waited < 100);
+    if (waited >= 100)
+      fail($sformatf("no read request held at beat %06x, the first of the held extents", held_address));
+    @(negedge clk_core);
+    anchor = core_cycle;
+    dram_rd_pct = 100;
+    dram_fault_window = 1;
+    fetch_start = anchor + held_fetch_rise - 6;
+    if (kind == FETCH_AT_REWIND) begin
+      while (core_cycle < fetch_start + offset - 2)
+        @(negedge clk_core);
+      dram_fault = 1'b1;
+      drain_begin(0);
+      model.dram_fault();
+    end
+
+    waited = 0;
+    while (init_rises == rises && waited < 20000) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (init_rises == rises)
+      fail($sformatf("no dram_init_req within 20000 core cycles of the fetch of journal record %0d, with bits %0d and %0d of bank %0d inverted",
+                     index, first, second, bank));
+    while (model.journal_fault_pending)
+      @(posedge clk_core);
+    rewind_cycle = init_rise - 1;
+    if ($test$plusargs("dump"))
+      $display("[%0t] %s: reads resumed after edge %0d, fetch taken to start at edge %0d, dram_init_req at edge %0d",
+               $time, kind.name(), anchor, fetch_start, init_rise);
+
+    // registers while the dram handshake is held open
+    reg_read(JOURNAL_ECC, data);
+    counted = data[31:16] != 0;
+    case (kind)
+      FETCH_ALONE: begin
+        held_fetch_rise = init_rise - anchor;
+        what = $sformatf("dram_init_req %0d core cycles after the reads resumed", held_fetch_rise);
+      end
+      FETCH_RETIRING: begin
+        what = $sformatf("dram_init_req %0d core cycles after the reads resumed, %0d without a retiring commit",
+                         init_rise - anchor, held_fetch_rise);
+        if (init_rise - anchor <= held_fetch_rise)
+          fail($sformatf("the recovery from the double error of journal record %0d did not wait for the retiring commit (%s)",
+                         index, what));
+      end
+      default: begin
+        what = $sformatf("dram fault placed to rewind %0d core cycles after the fetch start, rewind %0d after it",
+                         offset, rewind_cycle - fetch_start);
+        if (!counted)
+          what = {what, ", no fetch"};
+        if (offset < 0 ? counted : !counted)
+          fail($sformatf("JOURNAL_ECC reads %08x after %s", data, what));
+        if (offset >= 0 && offset <= 1 && rewind_cycle - fetch_start != offset)
+          fail($sformatf("the rewind came %0d core cycles after the fetch start of journal record %0d, expected %0d",
+                         rewind_cycle - fetch_start, index, offset));
+        if (offset >= 2 && rewind_cycle - fetch_start != 5)
+          fail($sformatf("the rewind came %0d core cycles after the fetch start of journal record %0d, expected it to wait for the decode",
+                         rewind_cycle - fetch_start, index));
+      end
+    endcase
+    // a fetch in flight at the rewind is still decoded, and its double error starts a second recovery
+    in_flight = kind == FETCH_AT_REWIND && counted && rewind_cycle - fetch_start <= 1;
+    if (counted)
+      model.journal_count(2, 1);
+    reg_expect(STATUS, 32'h5, "STATUS during the recovery from a held fetch", 32'h5);
+    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS during the recovery from a held fetch", irq_care() & ~32'h20);
+    reg_expect(CKPT_SEQ, model.ckpt_seq, "CKPT_SEQ during the recovery from a held fetch");
+    reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), "CKPT_BEAT during the recovery from a held fetch");
+    reg_expect(WRITE_BEAT, model.beat_address(model.ckpt_beat), "WRITE_BEAT during the recovery from a held fetch");
+    reg_expect(COUNTS, 0, "COUNTS during the recovery from a held fetch");
+    reg_expect(COMMITS, model.commits, "COMMITS during the recovery from a held fetch");
+    expect_journal_ecc($sformatf("after the fetch of journal record %0d", index));
+    if (reg_irq !== counted)
+      fail($sformatf("reg_irq is %b with JOURNAL enabled, after %s", reg_irq, what));
+
+    // the link takes the request before the block finishes the recovery, so that a second one shows
+    waited = 0;
+    while (!in_retx_valid && waited < 2000) begin
+      @(posedge clk_in);
+      waited++;
+    end
+    if (!in_retx_valid || in_retx_seq !== model.ckpt_seq + 1)
+      fail($sformatf("in_retx_valid %b, in_retx_seq %08x after the recovery from a held fetch, expected CKPT_SEQ + 1 = %08x",
+                     in_retx_valid, in_retx_seq, model.ckpt_seq + 1));
+    taken = link_retx_taken;
+    link_retx_hold = 0;
+    while (link_retx_taken == taken)
+      @(posedge clk_in);
+    model.journal_fault_served();
+    recovery_watch = 1;
+    dram_init_hold = 0;
+    wait_handshakes();
+    core_cycles(300);
+    wait_handshakes();
+    recovery_watch = 0;
+    recoveries = init_rises - rises;
+    $display("[%0t] held fetch of journal record %0d, bits %0d and %0d of bank %0d: %s, %0d recoveries, %0d retransmission requests",
+             $time, index, first, second, bank, what, recoveries, retx_rises - requests);
+    if (recoveries != (in_flight ? 2 : 1) || dram_init_count - inits != recoveries)
+      fail($sformatf("%0d dram-fault recoveries after %s, expected %0d", recoveries, what, in_flight ? 2 : 1));
+    if (retx_rises - requests != recoveries)
+      fail($sformatf("%0d retransmission requests after %0d recoveries", retx_rises - requests, recoveries));
+    for (int k = 0; k < 4; k++)
+      if (flash_init_count[k] - init_count_at_fault[k] != recoveries)
+        fail($sformatf("nand%0d reinitialized %0d times in %0d dram-fault recoveries", k,
+                       flash_init_count[k] - init_count_at_fault[k], recoveries));
+    model.irq_status |= 32'h8;
+    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after the recovery from a held fetch", irq_care() & ~32'h20);
+    done_limit = '{default: -1};
+    wait_quiet(300);
+    check_state(2);
+  endtask
+
+  // A one-segment extent is sent, its record is upset, and its last page report then starts the commit
+  // read that meets the double error. ECC_INJECT is armed with a single flip for the next record written.
+  task automatic commit_read_upset(int bank, int first, int second);
+    int index;
+    int unsigned seq;
+    int unsigned commits;
+    logic [31:0] fields[4];
+    logic [31:0] inject;
+    int inits;
+    int waited;
+    int taken;
+
+    configure(1, 1, 64, 32);
+    send(1, 4, 12);
+    wait_commits(model.commits + 1);
+    done_held[3] = 1;
+    seq = link_next_seq;
+    send(1, 20, 40);
+    while (pending_done[3].size() == 0 || model.done_number[0] != model.page_number[3] ||
+           model.done_number[1] != model.page_number[3] || model.done_number[2] != model.page_number[3])
+      @(posedge clk_nand);
+    index = model.journal_next;
+    read_journal(index, fields[0], fields[1], fields[2], fields[3]);
+    if (fields[0] !== seq || fields[1] !== seq)
+      fail($sformatf("journal record %0d reads %08x %08x before its commit, expected segment %08x", index, fields[0],
+                     fields[1], seq));
+    clear_journal_counts();
+    inject = 32'h1 | (7 << 8) | (32'h1 << 28);
+    reg_write_word(ECC_INJECT, inject);
+    model.arm_injection(1, 7, -1);
+    journal_upset(index, bank, first, second);
+    model.journal_upset(index, model.beat_of(fields[2][23:0]), model.beat_of(fields[3][23:0]), 1);
+    model.journal_count(2, 1);
+    commits = model.commits;
+    for (int k = 0; k < 4; k++)
+      init_count_at_fault[k] = flash_init_count[k];
+    inits = dram_init_count;
+    dram_fault_window = 1;
+    dram_init_hold = 1;
+    link_retx_hold = 1;
+
+    // the report reaches the block, and the model takes no commit
+    @(posedge clk_nand);
+    #(1.0);
+    nand_done[3] = 1'b1;
+    void'(pending_done[3].pop_front());
+    pages_done++;
+    done_held[3] = 0;
+    waited = 0;
+    while ((!dram_init_req || model.journal_fault_pending) && waited < 2000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (waited >= 2000)
+      fail($sformatf("no dram_init_req within 2000 core cycles of the commit read of journal record %0d, with bits %0d and %0d of bank %0d inverted",
+                     index, first, second, bank));
+
+    reg_expect(STATUS, 32'h5, "STATUS during the recovery from a commit read", 32'h5);
+    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS during the recovery from a commit read", irq_care() & ~32'h20);
+    reg_expect(COMMITS, commits, "COMMITS after a commit read met a journal double error");
+    reg_expect(CKPT_SEQ, model.ckpt_seq, "CKPT_SEQ after a commit read met a journal double error");
+    reg_expect(CKPT_BEAT, model.beat_address(model.ckpt_beat), "CKPT_BEAT after a commit read met a journal double error");
+    reg_expect(WRITE_BEAT, model.beat_address(model.ckpt_beat), "WRITE_BEAT after a commit read met a journal double error");
+    reg_expect(COUNTS, 0, "COUNTS after a commit read met a journal double error");
+    reg_expect(ECC_INJECT, inject, "ECC_INJECT after a commit read met a journal double error");
+    expect_journal_ecc($sformatf("after the commit read of journal record %0d", index));
+    if (!reg_irq)
+      fail("reg_irq low with JOURNAL set and enabled");
+    dram_init_hold = 0;
+    wait_handshakes();
+    model.irq_status |= 32'h8;
+    reg_expect(IRQ_STATUS, model.irq_status, "IRQ_STATUS after the recovery from a commit read", irq_care() & ~32'h20);
+    if (dram_init_count != inits + 1)
+      fail($sformatf("%0d dram reinitializations after a commit read met a journal double error, expected 1",
+                     dram_init_count - inits));
+    for (int k = 0; k < 4; k++)
+      if (flash_init_count[k] != init_count_at_fault[k] + 1)
+        fail($sformatf("nand%0d reinitialized %0d times after a commit read met a journal double error, expected 1",
+                       k, flash_init_count[k] - init_count_at_fault[k]));
+    waited = 0;
+    while (!in_retx_valid && waited < 2000) begin
+      @(posedge clk_in);
+      waited++;
+    end
+    if (in_retx_seq !== model.ckpt_seq + 1)
+      fail($sformatf("in_retx_seq %08x after a commit read met a journal double error, expected CKPT_SEQ + 1 = %08x",
+                     in_retx_seq, model.ckpt_seq + 1));
+    $display("[%0t] commit read of journal record %0d met bits %0d and %0d of bank %0d, COMMITS stays %0d, CKPT_SEQ %08x",
+             $time, index, first, second, bank, commits, model.ckpt_seq);
+    model.journal_fault_served();
+    taken = link_retx_taken;
+    link_retx_hold = 0;
+    while (link_retx_taken == taken)
+      @(posedge clk_in);
+    wait_quiet(300);
+    check_state(2);
+    reg_expect(ECC_INJECT, inject & ~32'h1, "ECC_INJECT once the resent extent's record is written");
+  endtask
+
   task automatic core_reset_pulse(real length_ns);
     logic [31:0] data;
     int unsigned seq;
@@ -1723,6 +2280,89 @@
     check_state(2);
   endtask
 
+  // the second rising clk_reg edge with reg_req high, at which the port toggles its request
+  int reg_req_edges = 0;
+  realtime reg_toggle_time = 0.0;
+
+  always @(posedge clk_reg)
+    if (!reg_req)
+      reg_req_edges = 0;
+    else begin
+      reg_req_edges++;
+      if (reg_req_edges == 2)
+        reg_toggle_time = $realtime;
+    end
+
+  // the first rising core edge after a time, by number, from the last 256 edges
+  function automatic longint core_edge_after(realtime at);
+    for (longint number = core_cycle - 255; number <= core_cycle; number++)
+      if (number > 0 && core_edge_at[number % 256] > at)
+        return number;
+    return -1;
+  endfunction
+
+  // A register read of JOURNAL_FIRST meets a dram fault while the journal's last operation was a
+  // commit read. The core's synchronizer takes the port's request toggle at the first core edge after
+  // it (c1), and the decode register and the journal's request register follow, so the journal can
+  // start the read in the cycle of edge c1 + 3. offset places the rewind that many cycles after it,
+  // and hit tells whether the rise of dram_init_req showed the rewind in that very cycle.
+  task automatic register_read_at_rewind(int offset, output bit hit);
+    logic [31:0] data;
+    int index;
+    int rises;
+    realtime toggle_at;
+    longint c1;
+    longint k;
+    longint rewind_cycle;
+
+    configure(1, 1, 64, 32);
+    send(1, 4, 12);
+    wait_commits(model.commits + 1);
+    index = (model.journal_next + JOURNAL_DEPTH - 1) % JOURNAL_DEPTH;
+    reg_write_word(JOURNAL_INDEX, index);
+    rises = init_rises;
+
+    // a launch whose toggle edge lies 1 ns or more from each core edge
+    do begin
+      @(posedge clk_reg);
+      toggle_at = $realtime + 2.0 * reg_period_ns;
+      c1 = core_cycle + longint'($floor((toggle_at - core_edge_at[core_cycle % 256]) / period_ns)) + 1;
+    end while (core_edge_at[core_cycle % 256] + (c1 - core_cycle) * period_ns - toggle_at < 1.0 ||
+               toggle_at - (core_edge_at[core_cycle % 256] + (c1 - core_cycle - 1) * period_ns) < 1.0);
+    k = c1 + 1 + offset;
+    if ($test$plusargs("dump"))
+      $display("[%0t] register read launched, toggle expected at %0t before edge %0d, dram_fault after edge %0d",
+               $time, toggle_at, c1, k);
+    #(1.0);
+    fork
+      reg_access(0, JOURNAL_FIRST, 0, data, 1);
+      begin
+        while (core_cycle < k)
+          @(negedge clk_core);
+        dram_fault = 1'b1;
+        drain_begin(0);
+        model.dram_fault();
+      end
+    join
+    if (data !== model.journal[index].first_seq)
+      fail($sformatf("JOURNAL_FIRST of record %0d reads %08x across a rewind, expected %08x", index, data,
+                     model.journal[index].first_seq));
+    while (init_rises == rises)
+      @(negedge clk_core);
+    rewind_cycle = init_rise - 1;
+    c1 = core_edge_after(reg_toggle_time);
+    hit = rewind_cycle == c1 + 3;
+    $display("[%0t] register read of journal record %0d, rewind placed %0d core cycles after its first cycle: read in cycle %0d, rewind in cycle %0d",
+             $time, index, offset, c1 + 3, rewind_cycle);
+    wait_handshakes();
+    core_cycles(100);
+    if (init_rises != rises + 1)
+      fail($sformatf("%0d dram-fault recoveries after one dram fault", init_rises - rises));
+    wait_quiet(300);
+    model.irq_status |= 32'h8;
+    check_state(2);
+  endtask
+
   task automatic expect_pad(int unsigned seq, bit pad);
     model.resolve_all();
     if (!model.pad_after.exists(seq))
@@ -1734,6 +2374,8 @@
   task automatic test_regs();
     logic [31:0] data;
     int unsigned seq;
+    bit hit;
+    int hits;
     int unsigned rw_masks[12] = '{32'h1, 32'h3FF, 32'h1FF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'h0, 32'h7F, 32'h1FF, 32'h0,
                                   32'h113F3F01, 32'h0};
     logic [11:0] rw_addrs[12] = '{CTRL, CKPT_INTERVAL, EXTENT_TARGET, EXTENT_IDLE, PAD_TIMEOUT, RING_LOG2, ID,
@@ -1874,6 +2516,15 @@
     check_state(6);
     for (int i = 0; i < 4; i++)
       check_journal($urandom_range(0, 511));
+
+    // a register read of the journal stepped across a rewind
+    hits = 0;
+    for (int offset = -2; offset <= 2; offset++) begin
+      register_read_at_rewind(offset, hit);
+      hits += hit;
+    end
+    if (hits == 0)
+      fail("no register read of the journal reached it in a rewind cycle");
   endtask
 
   task automatic test_backpressure();
--- a/tb/rbc_model.sv
+++ b/tb/rbc_model.sv
@@ -300,6 +300,12 @@
     int unsigned journal_double;
     logic [1:0][56:0] journal_bits_seen;
 
+    // replay stopped at a journal record with a double error
+    bit journal_fault_pending;
+    int journal_fault_record;
+    longint journal_fault_start;
+    longint journal_fault_end;
+
     function new(rbc_dram_store store);
       dram = store;
       errors = 0;
@@ -386,6 +392,10 @@
       journal_corrected = 0;
       journal_double = 0;
       journal_bits_seen = '0;
+      journal_fault_pending = 0;
+      journal_fault_record = -1;
+      journal_fault_start = 0;
+      journal_fault_end = 0;
     endfunction
 
     function longint ring_beats();
@@ -687,9 +697,12 @@
         fail($sformatf("dram read of %06x, never written since the last reinitialization", addr));
         return;
       end
+      beat = ckpt_beat + ((longint'(addr) - ckpt_beat) % ring + ring) % ring;
+      if (replay_poisoned(beat))
+        fail($sformatf("dram read of %06x, beat %0d of the extent of journal record %0d, which has a double error",
+                       addr, beat, journal_fault_record));
       if (loose_checkpoints)
         return;
-      beat = ckpt_beat + ((longint'(addr) - ckpt_beat) % ring + ring) % ring;
       if (beat > write_front)
         fail($sformatf("dram read of %06x passes the accepted writes (front %0d)", addr, write_front));
     endfunction
@@ -710,6 +723,11 @@
       logic [31:0] expected;
       longint beat;
       beat = nand_beat[k];
+      if (replay_poisoned(beat)) begin
+        fail($sformatf("nand%0d carries beat %0d (address %06x) of the extent of journal record %0d, which has a double error",
+                       k, beat, beat_address(beat), journal_fault_record));
+        return;
+      end
       expected = expected_lane(k, beat, ok);
       if (!ok) begin
         fail($sformatf("nand%0d word for beat %0d, beyond the written stream", k, beat));
@@ -892,13 +910,30 @@
 
     // faults
 
+    // the replay reads the records after the checkpoint in order, and the first with a double error
+    // in either word ends it; recovery then takes the dram-fault path
     function void flash_fault();
       logic [56:0] fields;
+      int index;
+      int status[2];
       irq_status |= 32'h2;
       fault_seen = 1;
-      for (int i = 0; i < records_since_ckpt; i++)
-        for (int bank = 0; bank < 2; bank++)
-          journal_count(journal_word((ckpt_record + 1 + i) % JOURNAL_DEPTH, bank, fields), 1);
+      for (int i = 0; i < records_since_ckpt; i++) begin
+        index = (ckpt_record + 1 + i) % JOURNAL_DEPTH;
+        for (int bank = 0; bank < 2; bank++) begin
+          status[bank] = journal_word(index, bank, fields);
+          journal_count(status[bank], 1);
+        end
+        if (status[0] == 2 || status[1] == 2) begin
+          if (i >= extents.size() || !extents[i].committed || extents[i].first_seq != journal[index].first_seq)
+            fail($sformatf("journal record %0d has no committed extent in the model", index));
+          journal_fault_pending = 1;
+          journal_fault_record = index;
+          journal_fault_start = extents[i].start_beat;
+          journal_fault_end = extents[i].end_beat;
+          break;
+        end
+      end
       while (extents.size() > 0 && !extents[$].committed)
         void'(extents.pop_back());
       foreach (extents[i])
@@ -943,6 +978,37 @@
       request_retx(ckpt_seq + 1);
     endfunction
 
+    function void journal_recovery();
+      if (!journal_fault_pending)
+        fail("dram-fault recovery after a replay, with no journal double error to start it");
+      journal_fault_pending = 0;
+      dram_fault();
+    endfunction
+
+    // the extent's beats stay barred until the recovery has finished, after which the link sends them again
+    function void journal_fault_served();
+      journal_fault_record = -1;
+    endfunction
+
+    // a journal word upset after its record was staged: the extent is barred from its fetch or commit
+    // read on, and with recovery set the block must take the dram-fault path by itself
+    function void journal_upset(int index, longint start, longint finish, bit recovery);
+      journal_fault_record = index;
+      journal_fault_start = start;
+      journal_fault_end = finish;
+      journal_fault_pending = recovery;
+    endfunction
+
+    function longint beat_of(int unsigned addr);
+      longint ring;
+      ring = ring_beats();
+      return ckpt_beat + ((longint'(addr) - ckpt_beat) % ring + ring) % ring;
+    endfunction
+
+    function bit replay_poisoned(longint beat);
+      return journal_fault_record >= 0 && beat >= journal_fault_start && beat < journal_fault_end;
+    endfunction
+
     function void dram_reinitialized();
       longint keys[$];
       dram.clear();
