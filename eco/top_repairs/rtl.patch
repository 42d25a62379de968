--- a/rtl/top/block_path.sv
+++ b/rtl/top/block_path.sv
@@ -18,8 +18,9 @@ module block_path #(
   output logic [3:0]             stat_done,
 
   input  logic [4*32-1:0]        epoch_preset,
+  input  logic                   epoch_load_write,
   input  logic [3:0]             epoch_load,
-  input  logic [4*TUNERS-1:0]    channel_enable,
+  input  logic [15:0]            channel_enable,
 
   output logic [31:0]            m_axis_tdata,
   output logic                   m_axis_tvalid,
@@ -103,6 +104,7 @@ module block_path #(
       .sample_epoch    (epoch_pin),
       .sample_restart  (restart_pin),
       .epoch_preset    (epoch_preset[p*32 +: 32]),
+      .epoch_load_write (epoch_load_write),
       .epoch_load      (epoch_load[p]),
       .packer_valid    (packer_valid),
       .word_end        (word_end),
@@ -127,6 +129,14 @@ module block_path #(
       logic        write_request;
       logic        write_half;
       logic        active;
+      logic        tuner_enable;
+
+      // Channel enable bit 4p + t; a tuner from 4 on has no bit and is always enabled
+      if (t < 4) begin : gen_enable_bit
+        assign tuner_enable = channel_enable[4 * p + t];
+      end else begin : gen_enable_fixed
+        assign tuner_enable = 1'b1;
+      end
 
       packer u_packer (
         .clk             (clk),
@@ -138,7 +148,7 @@ module block_path #(
         .block_end       (block_end),
         .block_start     (block_start),
         .partial_discard (partial_discard),
-        .enable          (channel_enable[K]),
+        .enable          (tuner_enable),
         .block_sequence  (block_sequence),
         .block_epoch     (block_epoch),
         .block_offset    (block_offset),
--- a/rtl/top/cfg_fifo.sv
+++ b/rtl/top/cfg_fifo.sv
@@ -75,13 +75,12 @@ module cfg_fifo (
   assign write             = pin_valid & ready_last;
   assign write_binary_next = write_binary + {3'b000, write};
 
-  // Store the accepted word
-  always_ff @(posedge lnk_clk or negedge lnk_rst_n) begin
-    if (!lnk_rst_n) begin
-      for (int i = 0; i < DEPTH; i++) begin
-        storage[i] <= '0;
-      end
-    end else if (write) begin
+  // Store the accepted word. The words take no reset: after a link reset
+  // alone the sample side goes on reading them until its own reset arrives
+  // two edges later, and the reset write pointer keeps them out of reach after
+  // that.
+  always_ff @(posedge lnk_clk) begin
+    if (write) begin
       storage[write_binary[2:0]] <= {pin_first, pin_data};
     end
   end
--- a/rtl/top/cfg_link.sv
+++ b/rtl/top/cfg_link.sv
@@ -22,11 +22,14 @@ module cfg_link (
 
   // top registers
   output logic [127:0] epoch_preset,
+  output logic         epoch_load_write,
   output logic [3:0]   epoch_load,
   output logic [15:0]  channel_enable
 );
 
-  logic        link_reset_n;
+  logic        link_rst_sync_n;
+  logic        sample_up_link;
+  logic        link_up_sample;
   logic        fifo_link_rst_n;
   logic        fifo_sample_rst_n;
   logic        sample_rst_n;
@@ -45,21 +48,16 @@ module cfg_link (
 
   // Reset the FIFO and the packet framing on both sides when either reset is
   // asserted, so neither side can hold words or a header that the other side
-  // has already dropped.
-  assign link_reset_n = lnk_rst_n & smp_rst_n;
-
-  reset_sync u_fifo_link_reset (
+  // has already dropped. A side's own reset acts at once. The other side's
+  // reset passes a two-flop synchroniser first, so that it asserts and
+  // releases on an edge of this side's clock, at which the registers that
+  // read the FIFO and the framing sample them. In scan test the resets come
+  // straight from the pins.
+  reset_sync u_link_reset (
     .clk       (lnk_clk),
-    .rst_in_n  (link_reset_n),
-    .test_mode (test_mode),
-    .rst_out_n (fifo_link_rst_n)
-  );
-
-  reset_sync u_fifo_sample_reset (
-    .clk       (smp_clk),
-    .rst_in_n  (link_reset_n),
+    .rst_in_n  (lnk_rst_n),
     .test_mode (test_mode),
-    .rst_out_n (fifo_sample_rst_n)
+    .rst_out_n (link_rst_sync_n)
   );
 
   reset_sync u_sample_reset (
@@ -69,6 +67,29 @@ module cfg_link (
     .rst_out_n (sample_rst_n)
   );
 
+  // No reset: held in reset by the link reset, it would add its two edges to
+  // the link reset's release
+  sync_2ff #(
+    .WIDTH (1)
+  ) u_sample_reset_link_sync (
+    .clk   (lnk_clk),
+    .rst_n (1'b1),
+    .d     (smp_rst_n),
+    .q     (sample_up_link)
+  );
+
+  sync_2ff #(
+    .WIDTH (1)
+  ) u_link_reset_sample_sync (
+    .clk   (smp_clk),
+    .rst_n (sample_rst_n),
+    .d     (lnk_rst_n),
+    .q     (link_up_sample)
+  );
+
+  assign fifo_link_rst_n   = link_rst_sync_n & (test_mode ? smp_rst_n : sample_up_link);
+  assign fifo_sample_rst_n = sample_rst_n & (test_mode ? lnk_rst_n : link_up_sample);
+
   cfg_fifo u_fifo (
     .lnk_clk    (lnk_clk),
     .lnk_rst_n  (fifo_link_rst_n),
@@ -132,6 +153,7 @@ module cfg_link (
     .addr         (top_addr),
     .wdata        (top_wdata),
     .epoch_preset (epoch_preset),
+    .epoch_load_write (epoch_load_write),
     .epoch_load   (epoch_load),
     .channel_enable (channel_enable)
   );
--- a/rtl/top/cfg_regs.sv
+++ b/rtl/top/cfg_regs.sv
@@ -7,6 +7,7 @@ module cfg_regs (
   input  logic [7:0]   addr,
   input  logic [15:0]  wdata,
   output logic [127:0] epoch_preset,
+  output logic         epoch_load_write,
   output logic [3:0]   epoch_load,
   output logic [15:0]  channel_enable
 );
@@ -31,14 +32,17 @@ module cfg_regs (
     end
   end
 
-  // Pulse the epoch load for one cycle
+  // Pass a write of the epoch load bits on for one cycle; the time bases
+  // replace their pending bits with it
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      epoch_load <= '0;
-    end else if (write & (addr == ADDR_LOAD)) begin
-      epoch_load <= wdata[3:0];
+      epoch_load_write <= 1'b0;
+      epoch_load       <= '0;
     end else begin
-      epoch_load <= '0;
+      epoch_load_write <= write & (addr == ADDR_LOAD);
+      if (write & (addr == ADDR_LOAD)) begin
+        epoch_load <= wdata[3:0];
+      end
     end
   end
 
--- a/rtl/top/dbbc_bank.sv
+++ b/rtl/top/dbbc_bank.sv
@@ -61,8 +61,9 @@ module dbbc_bank #(
   logic [3:0]                stat_valid;
   logic [3:0]                stat_done;
   logic [127:0]              epoch_preset;
+  logic                      epoch_load_write;
   logic [3:0]                epoch_load;
-  logic [4*TUNERS-1:0]       channel_enable;
+  logic [15:0]               channel_enable;
   logic [7:0]                partition_scan_out [4];
 
   // Scan chains are stitched by the flow
@@ -97,7 +98,9 @@ module dbbc_bank #(
   end
 
   // IF partitions
-  dbbc_if u_if0 (
+  dbbc_if #(
+    .TUNERS (TUNERS)
+  ) u_if0 (
     .smp_clk    (smp_clk),
     .smp_rst_n  (smp_rst_n),
     .test_mode  (test_mode),
@@ -122,7 +125,9 @@ module dbbc_bank #(
     .scan_out   (partition_scan_out[0])
   );
 
-  dbbc_if u_if1 (
+  dbbc_if #(
+    .TUNERS (TUNERS)
+  ) u_if1 (
     .smp_clk    (smp_clk),
     .smp_rst_n  (smp_rst_n),
     .test_mode  (test_mode),
@@ -147,7 +152,9 @@ module dbbc_bank #(
     .scan_out   (partition_scan_out[1])
   );
 
-  dbbc_if u_if2 (
+  dbbc_if #(
+    .TUNERS (TUNERS)
+  ) u_if2 (
     .smp_clk    (smp_clk),
     .smp_rst_n  (smp_rst_n),
     .test_mode  (test_mode),
@@ -172,7 +179,9 @@ module dbbc_bank #(
     .scan_out   (partition_scan_out[2])
   );
 
-  dbbc_if u_if3 (
+  dbbc_if #(
+    .TUNERS (TUNERS)
+  ) u_if3 (
     .smp_clk    (smp_clk),
     .smp_rst_n  (smp_rst_n),
     .test_mode  (test_mode),
@@ -214,6 +223,7 @@ module dbbc_bank #(
     .reg_apply    (reg_apply),
     .reg_status   (reg_status),
     .epoch_preset (epoch_preset),
+    .epoch_load_write (epoch_load_write),
     .epoch_load   (epoch_load),
     .channel_enable (channel_enable)
   );
@@ -234,6 +244,7 @@ module dbbc_bank #(
     .stat_valid    (stat_valid),
     .stat_done     (stat_done),
     .epoch_preset  (epoch_preset),
+    .epoch_load_write (epoch_load_write),
     .epoch_load    (epoch_load),
     .channel_enable (channel_enable),
     .m_axis_tdata  (m_axis_tdata),
--- a/rtl/top/stats.sv
+++ b/rtl/top/stats.sv
@@ -30,9 +30,12 @@ module stats #(
   localparam int CHANNEL_BITS   = $clog2(CHANNELS);
 
   // The partition's stat_valid rises two cycles after the ch_epoch that ends
-  // the epoch, so the epoch count is taken as soon as it is seen. After
-  // stat_done it falls only once the unlock has passed both pin registers, so
-  // wait this many cycles before looking at it again.
+  // the epoch, so the epoch count is taken in the cycle in which its rise
+  // reaches the pin register, whatever the reader is doing. After stat_done
+  // it falls only once the unlock has passed both pin registers, so wait this
+  // many cycles before looking at it again. A snapshot taken at the marker
+  // that meets the unlock keeps stat_valid low for at least one cycle, so
+  // every snapshot rises at the pin register.
   localparam int SETTLE_CYCLES = 16;
 
   localparam logic [1:0] STATE_IDLE    = 2'd0;
@@ -42,14 +45,17 @@ module stats #(
 
   // Pin registers
   logic [3:0]        valid_pin;
+  logic [3:0]        valid_seen;
   logic [3:0][31:0]  rdata_pin;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      valid_pin <= 4'd0;
-      rdata_pin <= '0;
+      valid_pin  <= 4'd0;
+      valid_seen <= 4'd0;
+      rdata_pin  <= '0;
     end else begin
-      valid_pin <= stat_valid;
+      valid_pin  <= stat_valid;
+      valid_seen <= valid_pin;
       for (int p = 0; p < 4; p++) begin
         rdata_pin[p] <= stat_rdata[p*32 +: 32];
       end
@@ -148,7 +154,8 @@ module stats #(
     end
   end
 
-  // Per partition: notice a snapshot, wait, request, send, blank
+  // Per partition: take the epoch count as the snapshot rises; notice the
+  // snapshot, wait, request, send, blank
   logic [3:0][1:0] state;
   logic [3:0][4:0] timer;
   logic [3:0][31:0] sequence_count;
@@ -165,11 +172,13 @@ module stats #(
         if (stat_done[p]) begin
           sequence_count[p] <= sequence_count[p] + 32'd1;
         end
+        if (valid_pin[p] && !valid_seen[p]) begin
+          epoch_taken[p] <= ended_epoch[p*32 +: 32];
+        end
         case (state[p])
           STATE_IDLE: begin
             if (valid_pin[p]) begin
-              state[p]       <= STATE_PENDING;
-              epoch_taken[p] <= ended_epoch[p*32 +: 32];
+              state[p] <= STATE_PENDING;
             end
           end
           STATE_PENDING: begin
--- a/rtl/top/timebase.sv
+++ b/rtl/top/timebase.sv
@@ -8,6 +8,7 @@ module timebase (
   input  logic        sample_epoch,
   input  logic        sample_restart,
   input  logic [31:0] epoch_preset,
+  input  logic        epoch_load_write,
   input  logic        epoch_load,
 
   output logic        packer_valid,
@@ -39,12 +40,13 @@ module timebase (
   assign restart = marker && (sample_restart || !active);
   assign next_index = restart ? 11'd0 : sample_index + 11'd1;
 
-  // Preset waits for the next marker
+  // Preset waits for the next marker. A write replaces the pending bit; a
+  // marker in the same cycle uses the bit as it was before the write.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       load_pending <= 1'b0;
-    end else if (epoch_load) begin
-      load_pending <= 1'b1;
+    end else if (epoch_load_write) begin
+      load_pending <= epoch_load;
     end else if (marker) begin
       load_pending <= 1'b0;
     end
