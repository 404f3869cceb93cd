--- a/rtl/afyon_rbc.v
+++ b/rtl/afyon_rbc.v
@@ -592,6 +592,7 @@
 wire       inject_two;
 wire       inject_bank;
 wire       inject_written;
+wire       journal_fault;
 
 rbc_journal u_journal (
     .clk                 (core_clock),
@@ -619,6 +620,7 @@
     .read_word1          (journal_word1),
     .word_corrected      (journal_corrected),
     .word_double         (journal_double),
+    .journal_fault       (journal_fault),
     .inject_arm          (inject_arm),
     .inject_first        (inject_first),
     .inject_second       (inject_second),
@@ -648,7 +650,7 @@
     .dram_fault        (dram_fault),
     .dram_init_req     (dram_init_req),
     .dram_init_done    (dram_init_done),
-    .double_error      (uncorrectable),
+    .double_error      (uncorrectable || journal_fault),
     .flash_fault       (fault_seen),
     .flash_init_done   (init_done_seen),
     .commit_busy       (commit_busy),
@@ -695,7 +697,7 @@
     .uncorrectable       (uncorrectable),
     .seq_error           (seq_error),
     .dropped             (dropped),
-    .commit              (commit),
+    .commit              (retire),
     .irq_dram            (irq_dram),
     .irq_flash           (irq_flash),
     .irq_done            (irq_done),
--- a/rtl/rbc_journal.v
+++ b/rtl/rbc_journal.v
@@ -28,6 +28,7 @@
     output reg [56:0] read_word1,
     output reg [1:0]  word_corrected,
     output reg [1:0]  word_double,
+    output            journal_fault,
 
     input             inject_arm,
     input      [5:0]  inject_first,
@@ -101,6 +102,7 @@
 wire        single1;
 wire        double0;
 wire        double1;
+wire        read_double = double0 || double1;
 
 // records in use run from the one after the checkpoint to the staging point
 wire [8:0] records_held = stage_index - checkpoint_index - 9'd1;
@@ -126,8 +128,9 @@
 wire stage_waiting = (stage_count != 3'd0) && (records_held < 9'd511);
 wire start_stage = (state == IDLE) && !commit_pending && stage_waiting;
 wire start_fetch = (state == IDLE) && !commit_pending && !stage_waiting && fetch_pending;
+// no register read starts in a rewind cycle, whose abort would drop it with its request
 wire start_register = (state == IDLE) && !commit_pending && !stage_waiting && !fetch_pending &&
-                      register_pending;
+                      register_pending && !rewind;
 wire [111:0] stage_next = stage_entry[stage_head];
 wire start_read = start_commit || start_fetch || start_register;
 wire commit_decode = (state == DECODE) && (read_purpose == FOR_COMMIT);
@@ -140,6 +143,10 @@
 
 assign inject_written = inject_now && !rewind;
 
+// a fetch or a commit read met a double error in the last cycle; recovery takes it as a
+// dram fault, so that no field of the word addresses the dram or goes to flash
+assign journal_fault = (word_double != 2'd0) && !register_done;
+
 // requests
 
 always @(posedge clk or negedge rst_n) begin
@@ -234,7 +241,7 @@
         end else if (replay_start) begin
             append_index <= checkpoint_index + 9'd1;
             replay_remaining <= committed_held;
-        end else if (commit_decode) begin
+        end else if (commit_decode && !read_double) begin
             append_index <= append_index + 9'd1;
             if (replay_remaining != 9'd0)
                 replay_remaining <= replay_remaining - 9'd1;
@@ -280,15 +287,19 @@
                 default: begin
                     read_word0 <= decoded0;
                     read_word1 <= decoded1;
-                    fetch_done <= (read_purpose == FOR_FETCH);
+                    // a fetch that meets a double error is never reported done
+                    fetch_done <= (read_purpose == FOR_FETCH) && !read_double;
                     register_done <= (read_purpose == FOR_REGISTER);
                     if (read_purpose == FOR_COMMIT) begin
-                        state <= ENCODE;
+                        // a commit that meets a double error writes no record, retires
+                        // nothing and moves no checkpoint
+                        state <= read_double ? IDLE : ENCODE;
+                        word_double <= {1'b0, double0} + {1'b0, double1};
                         record0 <= {checkpoint, decoded0[55:0]};
                         record1 <= {1'b1, decoded1[55:0]};
                         record_index <= append_index;
                         record_append <= 1'b1;
-                        retire <= 1'b1;
+                        retire <= !read_double;
                         retire_skip <= (replay_remaining != 9'd0);
                         retire_start <= decoded0[55:32];
                         retire_end <= record_end;
