diff -ru a/rtl/partition/trk_channel.sv b/rtl/partition/trk_channel.sv
--- a/rtl/partition/trk_channel.sv
+++ b/rtl/partition/trk_channel.sv
@@ -232,8 +232,8 @@
     .half_chip    (half_chip)
   );
 
-  // A write while the channel is stopped may change the code or its
-  // configuration, so the fetch starts over from chip 0.
+  // A write while ENABLE is 0 may change the code or its configuration, so
+  // the fetch starts over from chip 0 once the channel is armed.
   assign fetch_clear = write_done && !nco_run;
 
   trk_code_gen u_code (
diff -ru a/rtl/partition/trk_channel_regs.sv b/rtl/partition/trk_channel_regs.sv
--- a/rtl/partition/trk_channel_regs.sv
+++ b/rtl/partition/trk_channel_regs.sv
@@ -231,12 +231,14 @@
     end
   end
 
-  // flag each write for the code fetch
+  // flag each write to a disabled channel for the code fetch
+  // A write to an armed channel keeps the queued chips, so that it cannot
+  // put off the start.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_done <= 1'b0;
     end else begin
-      write_done <= write;
+      write_done <= write && !enable;
     end
   end
 
diff -ru a/rtl/partition/trk_code_fetch.sv b/rtl/partition/trk_code_fetch.sv
--- a/rtl/partition/trk_code_fetch.sv
+++ b/rtl/partition/trk_code_fetch.sv
@@ -63,7 +63,8 @@
   // The DOUT register holds the last word read, so it serves as the word
   // buffer. Its tag follows every read two edges later, as the data does.
   // Host reads while this clock is stopped go unseen, so a clear, which
-  // comes with every write before a start, drops the tag.
+  // comes with every write while ENABLE is 0 and so with the write that
+  // arms the channel, drops the tag.
   assign hit  = word_valid && (word_tag == address[12:5]);
   assign push = active && hit && (count != 3'(DEPTH));
 
