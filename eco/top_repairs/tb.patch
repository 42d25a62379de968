--- a/tb/tb_bank.sv
+++ b/tb/tb_bank.sv
@@ -15,6 +15,7 @@
   localparam int MAX_DISCARDS = 1024;
   localparam int MAX_STATS    = 1024;
   localparam int MAX_EITHER   = 64;
+  localparam int MAX_LOAD_EITHER = 64;
   localparam int TRANSIT      = 151;
   localparam int PROBE_WINDOW = 28;
 
@@ -27,6 +28,7 @@
   localparam int REC_EOF = 0, REC_RUN = 1, REC_SEGMENT = 2, REC_MARKER = 3, REC_LINK = 4;
   localparam int REC_LINK_RESET = 5, REC_READY = 6, REC_BLOCK = 7, REC_DISCARD = 8;
   localparam int REC_STATS = 9, REC_END = 10, REC_EITHER = 11, REC_SPACING = 12;
+  localparam int REC_LOAD_EITHER = 13;
   localparam int WRITE_ENABLES = 0, WRITE_DISABLES = 1;
   localparam int END_RUN = 0, END_SAMPLE_RESET = 1, END_BOTH_RESETS = 2;
   localparam int ALIGN_NONE = 0, ALIGN_LINK = 1, ALIGN_OUTPUT = 2;
@@ -173,6 +175,9 @@
 
   int stat_total;
   int stat_at [MAX_STATS];
+  bit stat_other_given [MAX_STATS];
+  logic [31:0] stat_other [MAX_STATS];
+  bit stat_took_other [MAX_STATS];
 
   // Blocks of a channel enable write aimed at their start: sent or not, by IF order
   int either_total;
@@ -183,6 +188,13 @@
   int either_direction [MAX_EITHER];
   bit block_either [MAX_BLOCKS];
 
+  // Snapshots whose epoch count depends on an epoch load write aimed at a marker
+  int load_either_total;
+  int load_either_segment [MAX_LOAD_EITHER];
+  int load_either_group [MAX_LOAD_EITHER];
+  int load_either_rank [MAX_LOAD_EITHER];
+  int load_either_stat [MAX_LOAD_EITHER];
+
   // Shortest spacing of two statistics packets of one IF with m_axis_tready high between them
   int spacing_least [MAX_SEGMENTS][4];
   int spacing_aimed [MAX_SEGMENTS][4];
@@ -230,6 +242,11 @@
     stat_total = 0;
     either_total = 0;
     for (int b = 0; b < MAX_BLOCKS; b++) block_either[b] = 1'b0;
+    load_either_total = 0;
+    for (int s = 0; s < MAX_STATS; s++) begin
+      stat_other_given[s] = 1'b0;
+      stat_took_other[s] = 1'b0;
+    end
     while (position < words) begin
       int kind;
       int count;
@@ -345,6 +362,22 @@
           spacing_least[segment][int'(case_words[body])] = int'(case_words[body + 1]);
           spacing_aimed[segment][int'(case_words[body])] = int'(case_words[body + 2]);
         end
+        REC_LOAD_EITHER: begin
+          int p;
+          int s;
+          p = int'(case_words[body + 1]);
+          s = stat_first[segment][p] + int'(case_words[body + 2]);
+          if (int'(case_words[body + 2]) >= stat_count[segment][p])
+            fail($sformatf("case file: aimed snapshot %0d of IF %0d has no statistics record",
+                           int'(case_words[body + 2]), p));
+          load_either_segment[load_either_total] = segment;
+          load_either_group[load_either_total] = int'(case_words[body]);
+          load_either_rank[load_either_total] = p;
+          load_either_stat[load_either_total] = s;
+          stat_other_given[s] = 1'b1;
+          stat_other[s] = case_words[body + 3];
+          load_either_total++;
+        end
         REC_END: ;
         default: fail($sformatf("case file record %0d at word %0d unknown", kind, position));
       endcase
@@ -840,6 +873,10 @@
       found = -1;
       for (int s = stats_next[p]; s < stat_first[segment][p] + stat_count[segment][p]; s++) begin
         if (found < 0 && case_words[stat_at[s] + 2] === word) found = s;
+        if (found < 0 && stat_other_given[s] && stat_other[s] === word) begin
+          found = s;
+          stat_took_other[s] = 1'b1;
+        end
       end
       if (found < 0) fail($sformatf("statistics of IF %0d epoch %0d not expected", p, int'(word)));
       if (found > stats_next[p] && ((seg_options[segment] >> (4 + p)) & 1) == 0)
@@ -965,6 +1002,7 @@
       end
     end
     check_aimed(segment);
+    check_load_aimed(segment);
     for (int p = 0; p < 4; p++) begin
       if (spacing_hits[p] < spacing_aimed[segment][p])
         fail($sformatf("IF %0d: %0d statistics packets came at the end of the reader's wait, expected %0d",
@@ -1015,6 +1053,51 @@
                        group, last_old < 0 ? "new" : "old"));
     end
   endtask
+
+  // An epoch load write aimed at the markers of the four IFs splits them by marker cycle: those
+  // whose marker came before the write, or in its cycle, use the bits as they were before it,
+  // the later ones use the written bits. Both outcomes must be seen, or the write missed the
+  // window of markers.
+  task automatic check_load_aimed(input int segment);
+    for (int group = 0; group < MAX_LOAD_EITHER; group++) begin
+      int taken [4];
+      int entries;
+      int first_new;
+      int last_old;
+      string seen;
+      entries = 0;
+      for (int r = 0; r < 4; r++) taken[r] = -1;
+      for (int e = 0; e < load_either_total; e++) begin
+        int outcome;
+        int r;
+        int s;
+        if (load_either_segment[e] != segment || load_either_group[e] != group) continue;
+        entries++;
+        r = load_either_rank[e];
+        s = load_either_stat[e];
+        if (s >= stats_next[r]) continue;
+        outcome = stat_took_other[s];
+        if (taken[r] >= 0 && taken[r] != outcome)
+          fail($sformatf("aimed epoch load %0d: the statistics of IF %0d follow both outcomes", group, r));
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
+      note($sformatf("[%0d] aimed epoch load %0d:%s", segment, group, seen));
+      if (last_old > first_new)
+        fail($sformatf("aimed epoch load %0d: IF %0d took the new bits before IF %0d took the old", group, first_new, last_old));
+      if (last_old < 0 || first_new == 4)
+        fail($sformatf("aimed epoch load %0d: landed outside the markers, all IFs took the %s bits",
+                       group, last_old < 0 ? "new" : "old"));
+    end
+  endtask
 
   // The partition may hold stat_valid for 16 cycles after stat_done, so the statistics reader
   // must not look at it again sooner. A snapshot taken in that wait leaves the ports no sooner
