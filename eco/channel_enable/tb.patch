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
+  localparam int REC_STATS = 9, REC_END = 10, REC_EITHER = 11, REC_SPACING = 12;
+  localparam int WRITE_ENABLES = 0, WRITE_DISABLES = 1;
   localparam int END_RUN = 0, END_SAMPLE_RESET = 1, END_BOTH_RESETS = 2;
   localparam int ALIGN_NONE = 0, ALIGN_LINK = 1, ALIGN_OUTPUT = 2;
   localparam int READY_HIGH = 0, READY_LOW = 1, READY_TOGGLE = 2, READY_BURSTS = 3;
@@ -172,6 +174,19 @@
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
+  // Shortest spacing of two statistics packets of one IF with m_axis_tready high between them
+  int spacing_least [MAX_SEGMENTS][4];
+  int spacing_aimed [MAX_SEGMENTS][4];
+
   // Report progress and failures
   bit failed = 1'b0;
   bit verbose = 1'b0;
@@ -191,12 +206,14 @@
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
@@ -211,6 +228,8 @@
     block_total = 0;
     discard_total = 0;
     stat_total = 0;
+    either_total = 0;
+    for (int b = 0; b < MAX_BLOCKS; b++) block_either[b] = 1'b0;
     while (position < words) begin
       int kind;
       int count;
@@ -242,6 +261,8 @@
             mark_count[segment][k] = 0;
             stat_first[segment][k] = 0;
             stat_count[segment][k] = 0;
+            spacing_least[segment][k] = 0;
+            spacing_aimed[segment][k] = 0;
           end
           seg_link_first[segment] = packet_total;
           block_first[segment] = block_total;
@@ -306,6 +327,24 @@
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
+        REC_SPACING: begin
+          spacing_least[segment][int'(case_words[body])] = int'(case_words[body + 1]);
+          spacing_aimed[segment][int'(case_words[body])] = int'(case_words[body + 2]);
+        end
         REC_END: ;
         default: fail($sformatf("case file record %0d at word %0d unknown", kind, position));
       endcase
@@ -392,10 +431,13 @@
 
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
@@ -650,6 +692,12 @@
 
   int reset_cycles = 0;
 
+  // Statistics packet spacing
+  int sync_edge;
+  int stats_end_edge [4];
+  bit spacing_held [4];
+  int spacing_hits [4];
+
   // Gate-level runs start from random state, so tvalid is judged only once the
   // first reset has had two edges to reach every flop.
   always @(posedge smp_clk) begin
@@ -665,6 +713,9 @@
         else if (m_axis_tdata !== last_data || m_axis_tlast !== last_tlast)
           fail($sformatf("m_axis_tdata changed under back pressure: %08h then %08h", last_data, m_axis_tdata));
       end
+      if (m_axis_tready !== 1'b1) begin
+        for (int p = 0; p < 4; p++) spacing_held[p] = 1'b1;
+      end
       if (m_axis_tvalid === 1'b1 && m_axis_tready) take_word(m_axis_tdata, m_axis_tlast);
       last_valid = m_axis_tvalid;
       last_ready = m_axis_tready;
@@ -677,7 +728,10 @@
     int segment;
     segment = seg_index;
     case (word_index)
-      0: if (word !== SYNC_WORD) fail($sformatf("packet starts with %08h, not the sync pattern", word));
+      0: begin
+        if (word !== SYNC_WORD) fail($sformatf("packet starts with %08h, not the sync pattern", word));
+        sync_edge = smp_edges;
+      end
       1: begin
         packet_type = int'(word[31:24]);
         packet_tag = int'(word[23:16]);
@@ -690,6 +744,7 @@
           if (packet_tag >= 4 || packet_length != STATS_LENGTH)
             fail($sformatf("statistics packet header %08h is not valid", word));
           stats_packets++;
+          check_spacing(segment, packet_tag);
         end else begin
           fail($sformatf("packet type in header %08h is unknown", word));
         end
@@ -707,6 +762,10 @@
     if (tlast !== (word_index == packet_length - 1) && word_index >= 1)
       fail($sformatf("m_axis_tlast is %0b on word %0d of a %0d-word packet", tlast, word_index, packet_length));
     if (word_index == 0 && tlast) fail("m_axis_tlast on a sync word");
+    if (word_index >= 1 && word_index == packet_length - 1 && packet_type == 2 && packet_tag < 4) begin
+      stats_end_edge[packet_tag] = smp_edges;
+      spacing_held[packet_tag] = 1'b0;
+    end
     word_index = (word_index >= 1 && word_index == packet_length - 1) ? 0 : word_index + 1;
   endtask
 
@@ -860,7 +919,9 @@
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
@@ -887,7 +948,7 @@
         low = 0;
         high = 0;
         for (int b = block_first[segment]; b < block_first[segment] + block_count[segment]; b++) begin
-          if (block_tag[b] == tag && !block_received[b] && block_seq[b] < tag_last_seq[tag]) begin
+          if (block_tag[b] == tag && !block_received[b] && !block_either[b] && block_seq[b] < tag_last_seq[tag]) begin
             if (int'(case_words[block_at[b] + 4]) + 200 < claim_marker[c]) low++;
             if (int'(case_words[block_at[b] + 4]) < claim_at[c]) high++;
           end
@@ -903,10 +964,73 @@
                          claim_partition[c], claim_marker[c], tag, claim_discards[c][t], low, high));
       end
     end
+    check_aimed(segment);
+    for (int p = 0; p < 4; p++) begin
+      if (spacing_hits[p] < spacing_aimed[segment][p])
+        fail($sformatf("IF %0d: %0d statistics packets came at the end of the reader's wait, expected %0d",
+                       p, spacing_hits[p], spacing_aimed[segment][p]));
+    end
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
+  // The partition may hold stat_valid for 16 cycles after stat_done, so the statistics reader
+  // must not look at it again sooner. A snapshot taken in that wait leaves the ports no sooner
+  // than the spacing that the case gives, counted from the previous packet's last word.
+  task automatic check_spacing(input int segment, input int p);
+    int spacing;
+    if (spacing_least[segment][p] == 0 || stats_end_edge[p] < 0 || spacing_held[p]) return;
+    spacing = sync_edge - stats_end_edge[p];
+    note($sformatf("  statistics of IF %0d: %0d cycles after the previous one, at least %0d",
+                   p, spacing, spacing_least[segment][p]));
+    if (spacing < spacing_least[segment][p])
+      fail($sformatf("statistics of IF %0d sent %0d cycles after the previous one, within the reader's wait of %0d",
+                     p, spacing, spacing_least[segment][p]));
+    if (spacing == spacing_least[segment][p]) spacing_hits[p]++;
+  endtask
+
   task automatic start_segment(input int segment);
     for (int k = 0; k < 4; k++) begin
       noise_state[k] = seg_seed[segment][k];
@@ -916,6 +1040,9 @@
       stats_seen[k] = 0;
       stats_next[k] = stat_first[segment][k];
       stats_lost[k] = 0;
+      stats_end_edge[k] = -1;
+      spacing_held[k] = 1'b0;
+      spacing_hits[k] = 0;
     end
     for (int tag = 0; tag < 32; tag++) tag_last_seq[tag] = -1;
     claim_total = 0;
