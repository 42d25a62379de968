--- a/rtl/top/block_path.sv
+++ b/rtl/top/block_path.sv
@@ -19,6 +19,7 @@
 
   input  logic [4*32-1:0]        epoch_preset,
   input  logic [3:0]             epoch_load,
+  input  logic [4*TUNERS-1:0]    channel_enable,
 
   output logic [31:0]            m_axis_tdata,
   output logic                   m_axis_tvalid,
@@ -88,6 +89,7 @@
     logic        packer_valid;
     logic        word_end;
     logic        block_end;
+    logic        block_start;
     logic        partial_discard;
     logic [7:0]  write_word;
     logic [31:0] block_sequence;
@@ -105,6 +107,7 @@
       .packer_valid    (packer_valid),
       .word_end        (word_end),
       .block_end       (block_end),
+      .block_start     (block_start),
       .partial_discard (partial_discard),
       .write_word      (write_word),
       .block_sequence  (block_sequence),
@@ -123,6 +126,7 @@
       logic [31:0] packed_word;
       logic        write_request;
       logic        write_half;
+      logic        active;
 
       packer u_packer (
         .clk             (clk),
@@ -132,7 +136,9 @@
         .sample          (data_packer[4*t +: 4]),
         .word_end        (word_end),
         .block_end       (block_end),
+        .block_start     (block_start),
         .partial_discard (partial_discard),
+        .enable          (channel_enable[K]),
         .block_sequence  (block_sequence),
         .block_epoch     (block_epoch),
         .block_offset    (block_offset),
@@ -145,10 +151,13 @@
         .ready_sequence  (ready_sequence[K*32 +: 32]),
         .ready_epoch     (ready_epoch[K*32 +: 32]),
         .ready_offset    (ready_offset[K*32 +: 32]),
-        .discard         (discard[K])
+        .discard         (discard[K]),
+        .active          (active)
       );
 
-      // SRAM input registers; the arbiter never reads in a write cycle
+      // SRAM input registers; the arbiter never reads in a write cycle. A disabled block's
+      // writes stop here only: write_request, sram_write and the address are shared by the
+      // partition's channels after synthesis
       logic        sram_enable;
       logic        sram_write;
       logic [8:0]  sram_address;
@@ -162,7 +171,7 @@
           sram_address <= 9'd0;
           sram_wdata   <= 32'd0;
         end else begin
-          sram_enable  <= write_request || read_enable[K];
+          sram_enable  <= (write_request && active) || read_enable[K];
           sram_write   <= write_request;
           sram_address <= write_request ? {write_half, write_word} : read_address;
           sram_wdata   <= packed_word;
--- a/rtl/top/cfg_link.sv
+++ b/rtl/top/cfg_link.sv
@@ -22,7 +22,8 @@
 
   // top registers
   output logic [127:0] epoch_preset,
-  output logic [3:0]   epoch_load
+  output logic [3:0]   epoch_load,
+  output logic [15:0]  channel_enable
 );
 
   logic        link_reset_n;
@@ -131,7 +132,8 @@
     .addr         (top_addr),
     .wdata        (top_wdata),
     .epoch_preset (epoch_preset),
-    .epoch_load   (epoch_load)
+    .epoch_load   (epoch_load),
+    .channel_enable (channel_enable)
   );
 
 endmodule
--- a/rtl/top/cfg_regs.sv
+++ b/rtl/top/cfg_regs.sv
@@ -7,10 +7,12 @@
   input  logic [7:0]   addr,
   input  logic [15:0]  wdata,
   output logic [127:0] epoch_preset,
-  output logic [3:0]   epoch_load
+  output logic [3:0]   epoch_load,
+  output logic [15:0]  channel_enable
 );
 
-  localparam logic [7:0] ADDR_LOAD = 8'h08;
+  localparam logic [7:0] ADDR_LOAD   = 8'h08;
+  localparam logic [7:0] ADDR_ENABLE = 8'h09;
 
   logic preset_write;
 
@@ -40,4 +42,13 @@
     end
   end
 
+  // Write the channel enables
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      channel_enable <= 16'hFFFF;
+    end else if (write & (addr == ADDR_ENABLE)) begin
+      channel_enable <= wdata;
+    end
+  end
+
 endmodule
--- a/rtl/top/dbbc_bank.sv
+++ b/rtl/top/dbbc_bank.sv
@@ -62,6 +62,7 @@
   logic [3:0]                stat_done;
   logic [127:0]              epoch_preset;
   logic [3:0]                epoch_load;
+  logic [4*TUNERS-1:0]       channel_enable;
   logic [7:0]                partition_scan_out [4];
 
   // Scan chains are stitched by the flow
@@ -213,7 +214,8 @@
     .reg_apply    (reg_apply),
     .reg_status   (reg_status),
     .epoch_preset (epoch_preset),
-    .epoch_load   (epoch_load)
+    .epoch_load   (epoch_load),
+    .channel_enable (channel_enable)
   );
 
   // Blocks, arbitration and output stream
@@ -233,6 +235,7 @@
     .stat_done     (stat_done),
     .epoch_preset  (epoch_preset),
     .epoch_load    (epoch_load),
+    .channel_enable (channel_enable),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tlast  (m_axis_tlast),
--- a/rtl/top/packer.sv
+++ b/rtl/top/packer.sv
@@ -9,7 +9,9 @@
   input  logic [3:0]  sample,
   input  logic        word_end,
   input  logic        block_end,
+  input  logic        block_start,
   input  logic        partial_discard,
+  input  logic        enable,
   input  logic [31:0] block_sequence,
   input  logic [31:0] block_epoch,
   input  logic [31:0] block_offset,
@@ -25,16 +27,28 @@
   output logic [31:0] ready_sequence,
   output logic [31:0] ready_epoch,
   output logic [31:0] ready_offset,
-  output logic        discard
+  output logic        discard,
+  output logic        active
 );
 
   logic fill_half;
   logic block_done;
+  logic block_fits;
   logic block_kept;
   logic stamp_clock;
 
   assign block_done = sample_valid && block_end;
-  assign block_kept = block_done && (!block_ready || block_release);
+  assign block_fits = !block_ready || block_release;
+  assign block_kept = block_done && active && block_fits;
+
+  // Take the channel enable at each block start
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active <= 1'b1;
+    end else if (sample_valid && block_start) begin
+      active <= enable;
+    end
+  end
 
   // Shift samples in, first sample ends in bits 3:0
   always_ff @(posedge clk or negedge rst_n) begin
@@ -58,14 +72,15 @@
     end
   end
 
-  // Swap halves when the other half has been sent, else drop the new block
+  // Swap halves when the other half has been sent, else drop the new block; a disabled block
+  // is neither kept nor counted
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fill_half   <= 1'b0;
       block_ready <= 1'b0;
       discard     <= 1'b0;
     end else begin
-      discard <= (block_done && !block_kept) || (sample_valid && partial_discard);
+      discard <= active && ((block_done && !block_fits) || (sample_valid && partial_discard));
       if (block_kept) begin
         fill_half   <= !fill_half;
         block_ready <= 1'b1;
--- a/rtl/top/timebase.sv
+++ b/rtl/top/timebase.sv
@@ -13,6 +13,7 @@
   output logic        packer_valid,
   output logic        word_end,
   output logic        block_end,
+  output logic        block_start,
   output logic        partial_discard,
   output logic [7:0]  write_word,
   output logic [31:0] block_sequence,
@@ -24,7 +25,6 @@
 
   logic        active;
   logic        load_pending;
-  logic        block_start;
   logic [10:0] sample_index;
   logic [31:0] epoch_count;
   logic [31:0] sample_offset;
