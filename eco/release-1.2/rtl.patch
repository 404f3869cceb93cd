diff -ru a/rtl/rbc_journal.v b/rtl/rbc_journal.v
--- a/rtl/rbc_journal.v
+++ b/rtl/rbc_journal.v
@@ -103,6 +103,9 @@
 wire        double0;
 wire        double1;
 wire        read_double = double0 || double1;
+// set by a rewind and kept until the journal is idle again, so that it marks a read that was in
+// flight at the rewind, or started in its cycle, until the cycle after its decode
+reg         read_stale;
 
 // records in use run from the one after the checkpoint to the staging point
 wire [8:0] records_held = stage_index - checkpoint_index - 9'd1;
@@ -145,7 +148,16 @@
 
 // a fetch or a commit read met a double error in the last cycle; recovery takes it as a
 // dram fault, so that no field of the word addresses the dram or goes to flash
-assign journal_fault = (word_double != 2'd0) && !register_done;
+assign journal_fault = (word_double != 2'd0) && !register_done && !read_stale;
+
+// a read decoded after a rewind that came while it was in flight is discarded: a fetch is not
+// reported done and its double error starts no recovery, though it is counted as any other
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+        read_stale <= 1'b0;
+    else
+        read_stale <= rewind || (read_stale && (state != IDLE));
+end
 
 // requests
 
@@ -288,7 +300,7 @@
                     read_word0 <= decoded0;
                     read_word1 <= decoded1;
                     // a fetch that meets a double error is never reported done
-                    fetch_done <= (read_purpose == FOR_FETCH) && !read_double;
+                    fetch_done <= (read_purpose == FOR_FETCH) && !read_double && !read_stale;
                     register_done <= (read_purpose == FOR_REGISTER);
                     if (read_purpose == FOR_COMMIT) begin
                         // a commit that meets a double error writes no record, retires
