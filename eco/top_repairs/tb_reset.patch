--- a/tb/tb_bank.sv
+++ b/tb/tb_bank.sv
@@ -535,11 +535,12 @@
       cfg_data = word[15:0];
       cfg_first = word[16];
       waited = 0;
+      // A word taken while smp_rst_n is low is dropped by the bank, so offer it again
       do begin
         @(posedge lnk_clk);
         waited++;
         if (waited > 20000) fail($sformatf("cfg_ready low for 20000 link cycles (packet %0d)", packet));
-      end while (cfg_ready !== 1'b1);
+      end while (cfg_ready !== 1'b1 || smp_rst_n !== 1'b1);
       link_transfers++;
       landed_words[packet] = w + 1;
       if (w == 0) landed_n[packet] = now_n;
@@ -645,9 +646,17 @@
     end
   end
 
-  // Refuse link transfers during a reset
+  // Refuse link transfers during a reset. The link reset clears cfg_ready at once. A sample
+  // reset alone reaches the link side through a two-flop synchroniser, so cfg_ready may still
+  // take a word at the first two lnk_clk edges after smp_rst_n falls; the bank drops such a
+  // word with the packet in progress, which the configuration checks see.
+  localparam int SAMPLE_RESET_EDGES = 2;
+  int sample_reset_edges = 0;
+
   always @(posedge lnk_clk) begin
-    if (cfg_valid && cfg_ready === 1'b1 && (!lnk_rst_n || !smp_rst_n) && $realtime > 50.0) begin
+    sample_reset_edges = smp_rst_n ? 0 : sample_reset_edges + 1;
+    if (cfg_valid && cfg_ready === 1'b1 && $realtime > 50.0
+        && (!lnk_rst_n || sample_reset_edges > SAMPLE_RESET_EDGES)) begin
       fail("cfg_ready accepted a word while a reset was asserted");
     end
   end
