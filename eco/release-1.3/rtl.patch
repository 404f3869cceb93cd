diff -ru a/rtl/afyon_rbc.v b/rtl/afyon_rbc.v
--- a/rtl/afyon_rbc.v
+++ b/rtl/afyon_rbc.v
@@ -380,6 +380,7 @@
 wire [8:0]  stage_index;
 wire        fetch;
 wire [8:0]  fetch_index;
+wire        fetch_mapped;
 wire        fetch_done;
 wire        credit;
 wire        reserve;
@@ -411,6 +412,7 @@
     .checkpoint_index  (checkpoint_index),
     .fetch             (fetch),
     .fetch_index       (fetch_index),
+    .fetch_mapped      (fetch_mapped),
     .fetch_done        (fetch_done),
     .fetch_word0       (journal_word0),
     .fetch_word1       (journal_word1),
@@ -593,6 +595,15 @@
 wire       inject_bank;
 wire       inject_written;
 wire       journal_fault;
+wire        map_write_a;
+wire        map_write_b;
+wire [19:0] map_wdata;
+wire [3:0]  map_valid;
+wire [35:0] map_index;
+wire        suspect_valid;
+wire [8:0]  suspect_index;
+wire        map_added;
+wire        map_overflow;
 
 rbc_journal u_journal (
     .clk                 (core_clock),
@@ -639,7 +650,17 @@
     .checkpoint_index    (checkpoint_index),
     .append_index        (append_index),
     .stage_index         (stage_index),
-    .since_checkpoint    (since_checkpoint)
+    .since_checkpoint    (since_checkpoint),
+    .fetch_mapped        (fetch_mapped),
+    .map_write_a         (map_write_a),
+    .map_write_b         (map_write_b),
+    .map_wdata           (map_wdata),
+    .map_valid           (map_valid),
+    .map_index           (map_index),
+    .suspect_valid       (suspect_valid),
+    .suspect_index       (suspect_index),
+    .map_added           (map_added),
+    .map_overflow        (map_overflow)
 );
 
 // recovery
@@ -727,7 +748,16 @@
     .inject_second       (inject_second),
     .inject_two          (inject_two),
     .inject_bank         (inject_bank),
-    .inject_written      (inject_written)
+    .inject_written      (inject_written),
+    .map_write_a         (map_write_a),
+    .map_write_b         (map_write_b),
+    .map_wdata           (map_wdata),
+    .map_valid           (map_valid),
+    .map_index           (map_index),
+    .suspect_valid       (suspect_valid),
+    .suspect_index       (suspect_index),
+    .irq_mapped          (map_added),
+    .irq_map_full        (map_overflow)
 );
 
 endmodule
diff -ru a/rtl/rbc_journal.v b/rtl/rbc_journal.v
--- a/rtl/rbc_journal.v
+++ b/rtl/rbc_journal.v
@@ -50,7 +50,18 @@
     output reg [8:0]  checkpoint_index,
     output reg [8:0]  append_index,
     output reg [8:0]  stage_index,
-    output     [9:0]  since_checkpoint
+    output     [9:0]  since_checkpoint,
+
+    output            fetch_mapped,
+    input             map_write_a,
+    input             map_write_b,
+    input      [19:0] map_wdata,
+    output reg [3:0]  map_valid,
+    output reg [35:0] map_index,
+    output reg        suspect_valid,
+    output reg [8:0]  suspect_index,
+    output            map_added,
+    output            map_overflow
 );
 
 localparam IDLE = 3'd0;
@@ -107,11 +118,34 @@
 // flight at the rewind, or started in its cycle, until the cycle after its decode
 reg         read_stale;
 
+reg [8:0]  read_index;
+reg [8:0]  records_limit;
+reg [8:0]  records_since;
+integer    entry;
+
+function mapped;
+    input [8:0]  index;
+    input [3:0]  valid;
+    input [35:0] entries;
+    integer      i;
+    begin
+        mapped = 1'b0;
+        for (i = 0; i < 4; i = i + 1)
+            if (valid[i] && (entries[9*i +: 9] == index))
+                mapped = 1'b1;
+    end
+endfunction
+
+// pointers pass over mapped indices, one a cycle
+wire stage_mapped = mapped(stage_index, map_valid, map_index);
+wire append_mapped = mapped(append_index, map_valid, map_index);
+assign fetch_mapped = mapped(fetch_index, map_valid, map_index);
+
 // records in use run from the one after the checkpoint to the staging point
 wire [8:0] records_held = stage_index - checkpoint_index - 9'd1;
 wire [8:0] committed_held = append_index - checkpoint_index - 9'd1;
 
-assign since_checkpoint = {1'b0, committed_held};
+assign since_checkpoint = {1'b0, records_since};
 // two closes can follow the last beat that the write path lets through
 assign stage_full = (stage_count >= 3'd2);
 assign commit_ready = (state == IDLE) && !commit_pending;
@@ -121,15 +155,16 @@
 wire [23:0] record_end = decoded1[55:32];
 wire [9:0]  since_next = {1'b0, committed_held} + 10'd1;
 wire [23:0] ring_used = (write_beat - checkpoint_beat) & ring_mask;
-wire        interval_hit = (since_next >= checkpoint_interval);
+// commits, not indices, count towards the interval, since a mapped index holds no record
+wire        interval_hit = ({1'b0, records_since} + 10'd1 >= checkpoint_interval);
 wire        space_hit = (ring_used >= ring_mask - 24'd511);
-wire        records_hit = (since_next >= 10'd511);
+wire        records_hit = (since_next >= {1'b0, records_limit});
 wire        checkpoint = interval_hit || space_hit || records_hit;
 
-wire start_commit = (state == IDLE) && commit_pending;
+wire start_commit = (state == IDLE) && commit_pending && !append_mapped;
 // a record waits while the journal is full, until a checkpoint frees the ring
 wire stage_waiting = (stage_count != 3'd0) && (records_held < 9'd511);
-wire start_stage = (state == IDLE) && !commit_pending && stage_waiting;
+wire start_stage = (state == IDLE) && !commit_pending && stage_waiting && !stage_mapped;
 wire start_fetch = (state == IDLE) && !commit_pending && !stage_waiting && fetch_pending;
 // no register read starts in a rewind cycle, whose abort would drop it with its request
 wire start_register = (state == IDLE) && !commit_pending && !stage_waiting && !fetch_pending &&
@@ -252,7 +287,7 @@
             replay_remaining <= 9'd0;
         end else if (replay_start) begin
             append_index <= checkpoint_index + 9'd1;
-            replay_remaining <= committed_held;
+            replay_remaining <= records_since;
         end else if (commit_decode && !read_double) begin
             append_index <= append_index + 9'd1;
             if (replay_remaining != 9'd0)
@@ -263,11 +298,13 @@
                 checkpoint_index <= append_index;
                 checkpoint_made <= 1'b1;
             end
+        end else if (append_mapped && (append_index != stage_index)) begin
+            append_index <= append_index + 9'd1;
         end
 
         if (rewind)
             stage_index <= checkpoint_index + 9'd1;
-        else if (start_stage)
+        else if (start_stage || (stage_mapped && (stage_index != checkpoint_index)))
             stage_index <= stage_index + 9'd1;
 
         // a commit or a record write in progress at a dram fault is dropped, because its
@@ -327,6 +364,65 @@
     end
 end
 
+// suspect and map
+
+wire       read_suspect = suspect_valid && (read_index == suspect_index);
+wire [2:0] map_count = {2'd0, map_valid[0]} + {2'd0, map_valid[1]} + {2'd0, map_valid[2]} + {2'd0, map_valid[3]};
+wire [3:0] map_slot = ~map_valid & (map_valid + 4'd1);
+
+assign map_added = journal_fault && read_suspect && (map_valid != 4'hf);
+assign map_overflow = journal_fault && read_suspect && (map_valid == 4'hf);
+
+always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+        read_index <= 9'd0;
+        suspect_valid <= 1'b0;
+        suspect_index <= 9'd0;
+        map_valid <= 4'd0;
+        map_index <= 36'd0;
+        records_limit <= 9'd511;
+        records_since <= 9'd0;
+    end else begin
+        if (start_commit)
+            read_index <= append_index;
+        else if (start_fetch)
+            read_index <= fetch_pending_index;
+
+        // fetch_done and retire mark a fetch or commit read that was decoded clean and kept
+        if (journal_fault) begin
+            if (!read_suspect) begin
+                suspect_valid <= 1'b1;
+                suspect_index <= read_index;
+            end else if (map_added) begin
+                suspect_valid <= 1'b0;
+            end
+        end else if ((fetch_done || retire) && read_suspect) begin
+            suspect_valid <= 1'b0;
+        end
+
+        for (entry = 0; entry < 4; entry = entry + 1)
+            if (map_added && map_slot[entry]) begin
+                map_valid[entry] <= 1'b1;
+                map_index[9*entry +: 9] <= read_index;
+            end
+        if (map_write_a) begin
+            map_valid[1:0] <= {map_wdata[19], map_wdata[9]};
+            map_index[17:0] <= {map_wdata[18:10], map_wdata[8:0]};
+        end
+        if (map_write_b) begin
+            map_valid[3:2] <= {map_wdata[19], map_wdata[9]};
+            map_index[35:18] <= {map_wdata[18:10], map_wdata[8:0]};
+        end
+
+        records_limit <= 9'd511 - {6'd0, map_count};
+
+        if (rewind || replay_start || (commit_decode && !read_double && checkpoint))
+            records_since <= 9'd0;
+        else if (commit_decode && !read_double)
+            records_since <= records_since + 9'd1;
+    end
+end
+
 // macro ports, shared by both banks
 always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/rbc_read_sched.v b/rtl/rbc_read_sched.v
--- a/rtl/rbc_read_sched.v
+++ b/rtl/rbc_read_sched.v
@@ -24,6 +24,7 @@
 
     output reg        fetch,
     output reg [8:0]  fetch_index,
+    input             fetch_mapped,
     input             fetch_done,
     input      [56:0] fetch_word0,
     input      [56:0] fetch_word1,
@@ -129,8 +130,8 @@
 reg [23:0] read_stop;
 
 wire [8:0] sent_extents = fetch_index - append_index;
-wire       start_fetch = !next_valid && !fetching && (fetch_index != stage_index) && (sent_extents < 9'd16) &&
-                         !flush && !clear && !replay_start;
+wire       start_fetch = !next_valid && !fetching && (fetch_index != stage_index) && !fetch_mapped &&
+                         (sent_extents < 9'd16) && !flush && !clear && !replay_start;
 
 // request port: offered for one cycle, answered through the ready register
 
@@ -179,6 +180,8 @@
         if (fetching && fetch_done) begin
             fetching <= 1'b0;
             fetch_index <= fetch_index + 9'd1;
+        end else if (fetch_mapped && !fetching && (fetch_index != stage_index)) begin
+            fetch_index <= fetch_index + 9'd1;
         end
 
         if (!reading || (issue && issue_last)) begin
diff -ru a/rtl/rbc_regs.v b/rtl/rbc_regs.v
--- a/rtl/rbc_regs.v
+++ b/rtl/rbc_regs.v
@@ -58,7 +58,17 @@
     output reg [5:0]  inject_second,
     output reg        inject_two,
     output reg        inject_bank,
-    input             inject_written
+    input             inject_written,
+
+    output            map_write_a,
+    output            map_write_b,
+    output     [19:0] map_wdata,
+    input      [3:0]  map_valid,
+    input      [35:0] map_index,
+    input             suspect_valid,
+    input      [8:0]  suspect_index,
+    input             irq_mapped,
+    input             irq_map_full
 );
 
 // register port side
@@ -201,8 +211,8 @@
 reg [15:0] idle_field;
 reg [15:0] pad_field;
 reg [4:0]  ring_field;
-reg [6:0]  irq_status;
-reg [6:0]  irq_enable;
+reg [8:0]  irq_status;
+reg [8:0]  irq_enable;
 reg [15:0] corrected_count;
 reg [15:0] double_count;
 reg [15:0] seq_error_count;
@@ -234,8 +244,13 @@
 wire write_journal_ecc = do_write && (hold_address == 10'h01b);
 wire write_inject = do_write && (hold_address == 10'h01c);
 
-wire [6:0] irq_set = {(journal_double != 2'd0), dropped, (corrected != 2'd0), irq_done, seq_error, irq_flash,
-                      irq_dram};
+// the map is written as ring_log2, only while the ring is empty
+assign map_write_a = do_write && (hold_address == 10'h01d) && ring_empty;
+assign map_write_b = do_write && (hold_address == 10'h01e) && ring_empty;
+assign map_wdata = hold_wdata[19:0];
+
+wire [8:0] irq_set = {irq_map_full, irq_mapped, (journal_double != 2'd0), dropped, (corrected != 2'd0), irq_done,
+                      seq_error, irq_flash, irq_dram};
 
 function [15:0] saturate_add;
     input [15:0] count;
@@ -255,8 +270,8 @@
         idle_field <= 16'd64;
         pad_field <= 16'd32;
         ring_field <= 5'd24;
-        irq_status <= 7'd0;
-        irq_enable <= 7'd0;
+        irq_status <= 9'd0;
+        irq_enable <= 9'd0;
         corrected_count <= 16'd0;
         double_count <= 16'd0;
         seq_error_count <= 16'd0;
@@ -286,13 +301,13 @@
         if (write_ring)
             ring_field <= hold_wdata[4:0];
         if (write_irq_enable)
-            irq_enable <= hold_wdata[6:0];
+            irq_enable <= hold_wdata[8:0];
         if (write_index)
             journal_field_index <= hold_wdata[8:0];
 
         // a status bit set in the cycle of its clearing write stays set
         if (write_irq_status)
-            irq_status <= (irq_status & ~hold_wdata[6:0]) | irq_set;
+            irq_status <= (irq_status & ~hold_wdata[8:0]) | irq_set;
         else
             irq_status <= irq_status | irq_set;
 
@@ -353,7 +368,7 @@
         else
             extent_target <= target_field;
         ring_mask <= ~(24'hffffff << ring_log2);
-        irq_level <= ((irq_status & irq_enable) != 7'd0);
+        irq_level <= ((irq_status & irq_enable) != 9'd0);
     end
 end
 
@@ -367,6 +382,7 @@
 // read data
 
 wire [31:0] status = {20'd0, faulted, 3'd0, ring_full, expected_known, recovering, flash_busy, dram_busy};
+wire [2:0]  map_count = {2'd0, map_valid[0]} + {2'd0, map_valid[1]} + {2'd0, map_valid[2]} + {2'd0, map_valid[3]};
 
 always @(*) begin
     case (hold_address)
@@ -378,8 +394,8 @@
         10'h005: read_value = {16'd0, pad_field};
         10'h006: read_value = {27'd0, ring_field};
         10'h007: read_value = status;
-        10'h008: read_value = {25'd0, irq_status};
-        10'h009: read_value = {25'd0, irq_enable};
+        10'h008: read_value = {23'd0, irq_status};
+        10'h009: read_value = {23'd0, irq_enable};
         10'h00a: read_value = {16'd0, corrected_count};
         10'h00b: read_value = {16'd0, double_count};
         10'h00c: read_value = {16'd0, seq_error_count};
@@ -396,6 +412,10 @@
         10'h01b: read_value = {journal_double_count, journal_corrected_count};
         10'h01c: read_value = {3'd0, inject_bank, 3'd0, inject_two, 2'd0, inject_second, 2'd0, inject_first, 7'd0,
                                inject_arm};
+        10'h01d: read_value = {12'd0, map_valid[1], map_index[17:9], map_valid[0], map_index[8:0]};
+        10'h01e: read_value = {12'd0, map_valid[3], map_index[35:27], map_valid[2], map_index[26:18]};
+        10'h01f: read_value = {suspect_valid, 6'd0, suspect_index, 13'd0, map_count};
+        10'h020: read_value = 32'h00010003;
         default: read_value = 32'd0;
     endcase
 end
