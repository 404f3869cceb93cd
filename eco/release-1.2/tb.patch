--- a/tb/afyon_rbc_tb.sv
+++ b/tb/afyon_rbc_tb.sv
@@ -1653,10 +1653,12 @@
     // a dram fault next to a commit decision
     commit_fault_series(1);
 
-    // journal double errors in normal reading
+    // journal double errors in normal reading, with the rewind three to no core cycles after the
+    // fetch starts
     held_fetch_round(FETCH_ALONE, 0, 0, 12, 33);
     held_fetch_round(FETCH_RETIRING, 0, 0, 5, 20);
-    held_fetch_round(FETCH_AT_REWIND, 1, 1, 40, 59);
+    for (int offset = 3; offset >= 0; offset--)
+      held_fetch_round(FETCH_AT_REWIND, offset, 1, 40, 59);
     commit_read_upset(1, 60, 63);
   endtask
 
@@ -1873,7 +1875,6 @@
     int waited;
     int recoveries;
     bit counted;
-    bit in_flight;
     bit retiring;
     int unsigned held_address;
     string what;
@@ -1966,8 +1967,6 @@
                          rewind_cycle - fetch_start, index));
       end
     endcase
-    // a fetch in flight at the rewind is still decoded, and its double error starts a second recovery
-    in_flight = kind == FETCH_AT_REWIND && counted && rewind_cycle - fetch_start <= 1;
     if (counted)
       model.journal_count(2, 1);
     reg_expect(STATUS, 32'h5, "STATUS during the recovery from a held fetch", 32'h5);
@@ -2004,10 +2003,10 @@
     recoveries = init_rises - rises;
     $display("[%0t] held fetch of journal record %0d, bits %0d and %0d of bank %0d: %s, %0d recoveries, %0d retransmission requests",
              $time, index, first, second, bank, what, recoveries, retx_rises - requests);
-    if (recoveries != (in_flight ? 2 : 1) || dram_init_count - inits != recoveries)
-      fail($sformatf("%0d dram-fault recoveries after %s, expected %0d", recoveries, what, in_flight ? 2 : 1));
-    if (retx_rises - requests != recoveries)
-      fail($sformatf("%0d retransmission requests after %0d recoveries", retx_rises - requests, recoveries));
+    if (recoveries != 1 || dram_init_count - inits != 1)
+      fail($sformatf("%0d dram-fault recoveries after %s, expected 1", recoveries, what));
+    if (retx_rises - requests != 1)
+      fail($sformatf("%0d retransmission requests after %s, expected 1", retx_rises - requests, what));
     for (int k = 0; k < 4; k++)
       if (flash_init_count[k] - init_count_at_fault[k] != recoveries)
         fail($sformatf("nand%0d reinitialized %0d times in %0d dram-fault recoveries", k,
