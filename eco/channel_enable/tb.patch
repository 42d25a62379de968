--- a/tb/tb_bank.sv
+++ b/tb/tb_bank.sv
@@ -14,6 +14,7 @@
   localparam int MAX_BLOCKS   = 1024;
   localparam int MAX_DISCARDS = 1024;
   localparam int MAX_STATS    = 1024;
+  localparam int MAX_EITHER   = 64;
   localparam int TRANSIT      = 151;
   localparam int PROBE_WINDOW = 28;
 
@@ -25,7 +26,8 @@
 
   localparam int REC_EOF = 0, REC_RUN = 1, REC_SEGMENT = 2, REC_MARKER = 3, REC_LINK = 4;
   localparam int REC_LINK_RESET = 5, REC_READY = 6, REC_BLOCK = 7, REC_DISCARD = 8;
-  localparam int REC_STATS = 9, REC_END = 10;
+  localparam int REC_STATS = 9, REC_END = 10, REC_EITHER = 11;
+  localparam int WRITE_ENABLES = 0, WRITE_DISABLES = 1;
   localparam int END_RUN = 0, END_SAMPLE_RESET = 1, END_BOTH_RESETS = 2;
   localparam int ALIGN_NONE = 0, ALIGN_LINK = 1, ALIGN_OUTPUT = 2;
   localparam int READY_HIGH = 0, READY_LOW = 1, READY_TOGGLE = 2, READY_BURSTS = 3;
@@ -172,6 +174,15 @@
   int stat_total;
   int stat_at [MAX_STATS];
 
+  // Blocks of a channel enable write aimed at their start: sent or not, by IF order
+  int either_total;
+  int either_segment [MAX_EITHER];
+  int either_group [MAX_EITHER];
+  int either_rank [MAX_EITHER];
+  int either_block [MAX_EITHER];
+  int either_direction [MAX_EITHER];
+  bit block_either [MAX_BLOCKS];
+
   // Report progress and failures
   bit failed = 1'b0;
   bit verbose = 1'b0;
@@ -191,12 +202,14 @@
   // Read the case file into tables
   task automatic load_case();
     string path;
+    string folder;
     int position;
     int words;
     int segment;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     verbose = $test$plusargs("verbose");
-    path = {"tests/cases/bank/", test_name, ".hex"};
+    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/bank";
+    path = {folder, "/", test_name, ".hex"};
     for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
     $readmemh(path, case_words);
     if (case_words[0] !== CASE_MAGIC) fail($sformatf("cannot read case file %s", path));
@@ -211,6 +224,8 @@
     block_total = 0;
     discard_total = 0;
     stat_total = 0;
+    either_total = 0;
+    for (int b = 0; b < MAX_BLOCKS; b++) block_either[b] = 1'b0;
     while (position < words) begin
       int kind;
       int count;
@@ -306,6 +321,20 @@
           stat_at[stat_total] = body;
           stat_total++;
         end
+        REC_EITHER: begin
+          int key;
+          key = block_key(segment, int'(case_words[body + 2]), int'(case_words[body + 3]));
+          if (!block_lookup.exists(key))
+            fail($sformatf("case file: aimed block of channel %0d sequence %0d has no block record",
+                           int'(case_words[body + 2]), int'(case_words[body + 3])));
+          either_segment[either_total] = segment;
+          either_group[either_total] = int'(case_words[body]);
+          either_rank[either_total] = int'(case_words[body + 1]);
+          either_block[either_total] = block_lookup[key];
+          either_direction[either_total] = int'(case_words[body + 4]);
+          block_either[block_lookup[key]] = 1'b1;
+          either_total++;
+        end
         REC_END: ;
         default: fail($sformatf("case file record %0d at word %0d unknown", kind, position));
       endcase
@@ -392,10 +421,13 @@
 
   // Drive the IF inputs
   always @(negedge smp_clk) begin
+    // Clear the previous segment's sample count, or a segment shorter than the last one's end
+    // would end at once
     if (start_pending && smp_rst_n) begin
       start_pending = 1'b0;
       driving = 1'b1;
       sample_n = 0;
+      now_n = -1;
     end
     for (int k = 0; k < 4; k++) begin
       if (driving) begin
@@ -860,7 +892,9 @@
     for (int b = block_first[segment]; b < block_first[segment] + block_count[segment]; b++) begin
       int n_last;
       n_last = int'(case_words[block_at[b] + 4]);
-      if (!block_received[b] && block_seq[b] < tag_last_seq[block_tag[b]]) begin
+      if (block_either[b]) begin
+        continue;
+      end else if (!block_received[b] && block_seq[b] < tag_last_seq[block_tag[b]]) begin
         gaps++;
         if ((seg_options[segment] & OPT_DISCARDS) == 0)
           fail($sformatf("channel %0d block %0d discarded with the output never held", block_tag[b], block_seq[b]));
@@ -887,7 +921,7 @@
         low = 0;
         high = 0;
         for (int b = block_first[segment]; b < block_first[segment] + block_count[segment]; b++) begin
-          if (block_tag[b] == tag && !block_received[b] && block_seq[b] < tag_last_seq[tag]) begin
+          if (block_tag[b] == tag && !block_received[b] && !block_either[b] && block_seq[b] < tag_last_seq[tag]) begin
             if (int'(case_words[block_at[b] + 4]) + 200 < claim_marker[c]) low++;
             if (int'(case_words[block_at[b] + 4]) < claim_at[c]) high++;
           end
@@ -903,10 +937,53 @@
                          claim_partition[c], claim_marker[c], tag, claim_discards[c][t], low, high));
       end
     end
+    check_aimed(segment);
     note($sformatf("[%0d] segment end at sample %0d: %0d blocks and %0d statistics packets checked, %0d blocks discarded",
              segment, end_n, blocks_checked, stats_checked, gaps));
   endtask
 
+  // A write aimed at a block start splits the IFs by their start cycle: those that started
+  // before it landed keep the old enable for the whole block, the later ones take the new.
+  // Both outcomes must be seen, or the write missed the window of block starts.
+  task automatic check_aimed(input int segment);
+    for (int group = 0; group < MAX_EITHER; group++) begin
+      int taken [4];
+      int entries;
+      int first_new;
+      int last_old;
+      string seen;
+      entries = 0;
+      for (int r = 0; r < 4; r++) taken[r] = -1;
+      for (int e = 0; e < either_total; e++) begin
+        int outcome;
+        int r;
+        if (either_segment[e] != segment || either_group[e] != group) continue;
+        entries++;
+        r = either_rank[e];
+        outcome = (either_direction[e] == WRITE_DISABLES) ? !block_received[either_block[e]]
+                                                         : block_received[either_block[e]];
+        if (taken[r] >= 0 && taken[r] != outcome)
+          fail($sformatf("aimed write %0d: the channels of IF %0d took different enables", group, r));
+        taken[r] = outcome;
+      end
+      if (entries == 0) continue;
+      first_new = 4;
+      last_old = -1;
+      seen = "";
+      for (int r = 0; r < 4; r++) begin
+        if (taken[r] == 1 && first_new == 4) first_new = r;
+        if (taken[r] == 0) last_old = r;
+        if (taken[r] >= 0) seen = {seen, $sformatf(" IF %0d %s", r, taken[r] == 1 ? "new" : "old")};
+      end
+      note($sformatf("[%0d] aimed write %0d:%s", segment, group, seen));
+      if (last_old > first_new)
+        fail($sformatf("aimed write %0d: IF %0d took the new enable before IF %0d took the old", group, first_new, last_old));
+      if (last_old < 0 || first_new == 4)
+        fail($sformatf("aimed write %0d: landed outside the block starts, all IFs took the %s enable",
+                       group, last_old < 0 ? "new" : "old"));
+    end
+  endtask
+
   task automatic start_segment(input int segment);
     for (int k = 0; k < 4; k++) begin
       noise_state[k] = seg_seed[segment][k];
