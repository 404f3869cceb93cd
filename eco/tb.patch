--- a/tb/afyon_rbc_tb.sv
+++ b/tb/afyon_rbc_tb.sv
@@ -476,6 +476,7 @@
   int poisoned_address = -1;
   bit dram_fault_window = 0;
   bit dram_init_fast = 0;
+  bit dram_init_hold = 0;
 
   // dram bits flipped in the next returned beat, second is -1 for a single flip
   typedef struct {
@@ -576,7 +577,7 @@
       if (dram_init_seen && !dram_init_done) begin
         if (dram_init_wait > 0)
           dram_init_wait--;
-        else begin
+        else if (!dram_init_hold) begin
           dram_init_done <= 1'b1;
           dram_fault_window = 0;
           // nothing returns after init_done for requests taken before init_req
@@ -635,6 +636,7 @@
   int flash_done_max = 6;
   bit flash_hold_done = 0;
   bit done_held[4] = '{default: 1'b0};
+  longint done_limit[4] = '{default: -1};
   bit ignore_done[4] = '{default: 1'b0};
   bit flash_done_pairs[4] = '{default: 1'b0};
   bit flash_init_seen[4] = '{default: 1'b0};
@@ -670,6 +672,9 @@
     logic [31:0] expected;
     if (poisoned_address >= 0 && model.beat_address(drain_beat[k]) == poisoned_address && !drain_data[k])
       fail($sformatf("nand%0d carries a word of the beat at %06x, which had a double error", k, poisoned_address));
+    if (model.replay_poisoned(drain_beat[k]))
+      fail($sformatf("nand%0d carries beat %0d of the extent of journal record %0d, which has a double error", k,
+                     drain_beat[k], model.journal_fault_record));
     if (drain_data[k]) begin
       expected = model.expected_lane(k, drain_beat[k], ok);
       if (!ok || data !== expected)
@@ -723,7 +728,8 @@
             kill_reinit[k] = 1;
         end
 
-        if (!flash_hold_done && !done_held[k] && pending_done[k].size() > 0 && pending_done[k][0] <= nand_cycle &&
+        if (!flash_hold_done && !done_held[k] && (done_limit[k] < 0 || model.done_number[k] < done_limit[k]) &&
+            pending_done[k].size() > 0 && pending_done[k][0] <= nand_cycle &&
             (!flash_done_pairs[k] || pending_done[k].size() > 1 || nand_done[k] || pending_done[k][0] + 40 <= nand_cycle)) begin
           void'(pending_done[k].pop_front());
           nand_done[k] <= 1'b1;
@@ -765,6 +771,20 @@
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
@@ -1161,7 +1181,8 @@
   endtask
 
   // arms ECC_INJECT, commits a one-segment extent and reads its record back; second is -1 for a single flip
-  task automatic journal_inject(int bank, int first, int second, output int index);
+  task automatic journal_inject(int bank, int first, int second, output int index, input int len_min = 4,
+                                input int len_max = 12);
     logic [31:0] word;
     string flips;
     word = 32'h1 | (first << 8) | (bank << 28);
@@ -1171,7 +1192,7 @@
     reg_write_word(ECC_INJECT, word);
     model.arm_injection(bank, first, second);
     reg_expect(ECC_INJECT, word, "ECC_INJECT while armed");
-    send(1, 4, 12);
+    send(1, len_min, len_max);
     wait_commits(model.commits + 1);
     index = model.injected_record;
     reg_expect(ECC_INJECT, word & ~32'h1, $sformatf("ECC_INJECT once the record with %s of bank %0d inverted is written",
@@ -1384,6 +1405,171 @@
 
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
@@ -943,6 +978,22 @@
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
+    function bit replay_poisoned(longint beat);
+      return journal_fault_record >= 0 && beat >= journal_fault_start && beat < journal_fault_end;
+    endfunction
+
     function void dram_reinitialized();
       longint keys[$];
       dram.clear();
