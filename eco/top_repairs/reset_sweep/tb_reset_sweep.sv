// Link reset sweep testbench

`timescale 1ns/1ps

module tb_reset_sweep;

  localparam realtime SMP_HIGH      = 4.166;
  localparam realtime SMP_LOW       = 4.167;
  localparam realtime LNK_HALF      = 8.0;
  localparam realtime LNK_PHASE     = 5.117;
  localparam realtime OUTPUT_BUDGET = 8.0;
  localparam realtime POWER_UP      = 200.0;
  localparam int      PACKETS       = 1024;

  // Run settings from the command line
  string   mode;
  real     offset;
  real     pulse;
  real     base;
  real     settle;

  logic         smp_clk   = 1'b0;
  logic         lnk_clk   = 1'b0;
  logic         smp_rst_n = 1'b0;
  logic         lnk_rst_n = 1'b0;
  logic [15:0]  cfg_data  = '0;
  logic         cfg_first = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_ready;
  logic [3:0]   reg_wr;
  logic [31:0]  reg_addr;
  logic [63:0]  reg_wdata;
  logic [3:0]   reg_apply;
  logic [127:0] epoch_preset;
  logic [3:0]   epoch_load;
  logic [15:0]  channel_enable;
  logic         checking = 1'b0;

  cfg_link dut (
    .lnk_clk        (lnk_clk),
    .lnk_rst_n      (lnk_rst_n),
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .test_mode      (1'b0),
    .cfg_data       (cfg_data),
    .cfg_first      (cfg_first),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_apply      (reg_apply),
    .reg_status     (8'h00),
    .epoch_preset   (epoch_preset),
    .epoch_load     (epoch_load),
    .channel_enable (channel_enable)
  );

  `include "flop_checks.svh"

  // Clocks with unrelated phase
  initial begin
    forever begin
      #(SMP_LOW) smp_clk = 1'b1;
      #(SMP_HIGH) smp_clk = 1'b0;
    end
  end

  initial begin
    #(LNK_PHASE);
    forever begin
      #(LNK_HALF) lnk_clk = ~lnk_clk;
    end
  end

  int faults = 0;

  task automatic fault(input string text);
    faults++;
    $display("FAULT %0.3f ns: %s", $realtime, text);
  endtask

  // Packets: even ones write every partition, odd ones write the channel enable
  logic [15:0] header_word [PACKETS];
  logic [15:0] data_word [PACKETS];
  int          header_reset [PACKETS];
  int          data_reset [PACKETS];
  realtime     data_time [PACKETS];
  int          reset_count = 0;
  realtime     reset_time [16];

  initial begin
    for (int k = 0; k < PACKETS; k++) begin
      if (k % 2 == 0) begin
        header_word[k] = {4'h1, 4'h4, 8'(k / 2)};
      end else begin
        header_word[k] = {4'h1, 4'h8, 8'h09};
      end
      data_word[k]    = ~16'(k + 1);
      header_reset[k] = -1;
      data_reset[k]   = -1;
    end
  end

  // Count reset assertions, so a packet cut by one is known
  always @(negedge lnk_rst_n or negedge smp_rst_n) begin
    if ($realtime > POWER_UP) begin
      reset_time[reset_count] = $realtime;
      reset_count++;
    end
  end

  // Drive packets back to back; a word refused by a reset is sent again
  // after it, as a station that does not track the reset would
  int sent = 0;

  initial begin : station
    int word;
    word = 0;
    wait (smp_rst_n && lnk_rst_n);
    while (sent < PACKETS) begin
      @(negedge lnk_clk);
      cfg_valid = 1'b1;
      cfg_first = (word == 0);
      cfg_data  = (word == 0) ? header_word[sent] : data_word[sent];
      @(posedge lnk_clk);
      if (cfg_ready === 1'b1) begin
        int index;
        index = (lnk_rst_n && smp_rst_n) ? reset_count : -2;
        if (word == 0) begin
          header_reset[sent] = index;
          word = 1;
        end else begin
          data_reset[sent] = index;
          data_time[sent]  = $realtime;
          word = 0;
          sent++;
        end
      end
    end
  end

  // Count transfers taken while the sample reset alone is asserted. The port
  // must take none, but cfg_ready can only fall on a link clock edge when
  // that reset is synchronised first, so these are reported apart from the
  // faults.
  always @(posedge lnk_clk) begin
    if (checking && cfg_valid && cfg_ready === 1'b1 && lnk_rst_n && !smp_rst_n) begin
      $display("RULE %0.3f ns: cfg_ready took a word while smp_rst_n was asserted", $realtime);
    end
  end

  // Hold cfg_ready changes to the output budget after a link clock edge,
  // except when the link domain's own reset clears it
  realtime last_link_edge = 0.0;

  always @(posedge lnk_clk) begin
    last_link_edge = $realtime;
  end

  always @(cfg_ready) begin
    if (checking && lnk_rst_n !== 1'b0 && $realtime - last_link_edge > OUTPUT_BUDGET) begin
      fault($sformatf("cfg_ready went to %b %0.3f ns after the lnk_clk edge", cfg_ready,
                      $realtime - last_link_edge));
    end
  end

  // Match a landed write with the oldest packet that may still land
  int landed_partition = -2;
  int landed_top = -1;
  int dropped = 0;

  function automatic bit whole(input int k);
    return data_reset[k] >= 0 && header_reset[k] == data_reset[k];
  endfunction

  function automatic int find_packet(input int last, input logic [7:0] addr, input logic [15:0] data);
    for (int k = last + 2; k < sent; k += 2) begin
      if (whole(k) && header_word[k][7:0] == addr && data_word[k] == data) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic note_skipped(input int last, input int found);
    for (int k = last + 2; k < found; k += 2) begin
      if (whole(k)) begin
        dropped++;
        if (data_reset[k] == reset_count || data_time[k] < reset_time[data_reset[k]] - 300.0) begin
          fault($sformatf("packet %0d, accepted at %0.3f ns, was skipped", k, data_time[k]));
        end else begin
          $display("NOTE packet %0d, accepted at %0.3f ns, dropped by the reset", k, data_time[k]);
        end
      end
    end
  endtask

  // Check the partition bus and the top registers every sample cycle
  logic [15:0] enable_before = 16'hFFFF;
  logic        sample_reset_seen = 1'b0;

  always @(negedge smp_rst_n) begin
    sample_reset_seen = 1'b1;
  end

  always @(posedge smp_clk) begin
    if (checking) begin
      if ($isunknown(reg_wr) || $isunknown(reg_apply) || $isunknown(reg_addr) || $isunknown(reg_wdata) ||
          $isunknown(channel_enable) || $isunknown(epoch_preset) || $isunknown(epoch_load)) begin
        fault($sformatf("unknown output: reg_wr %b reg_apply %b reg_addr %h reg_wdata %h channel_enable %h epoch_preset %h epoch_load %b",
                        reg_wr, reg_apply, reg_addr, reg_wdata, channel_enable, epoch_preset, epoch_load));
      end else begin
        if (reg_apply != 4'b0000) begin
          fault($sformatf("reg_apply %b without an ARM", reg_apply));
        end
        if (epoch_preset != '0 || epoch_load != 4'b0000) begin
          fault("epoch preset or load written without a write to them");
        end
        if (reg_wr != 4'b0000 && reg_wr != 4'b1111) begin
          fault($sformatf("WRITE to all partitions reached only reg_wr %b (wdata %h %h %h %h)", reg_wr,
                          reg_wdata[48 +: 16], reg_wdata[32 +: 16], reg_wdata[16 +: 16], reg_wdata[0 +: 16]));
        end else if (reg_wr == 4'b1111) begin
          if (reg_addr[31:24] != reg_addr[7:0] || reg_addr[23:16] != reg_addr[7:0] || reg_addr[15:8] != reg_addr[7:0] ||
              reg_wdata[63:48] != reg_wdata[15:0] || reg_wdata[47:32] != reg_wdata[15:0] || reg_wdata[31:16] != reg_wdata[15:0]) begin
            fault($sformatf("partitions took different writes: addr %h wdata %h", reg_addr, reg_wdata));
          end else begin
            int k;
            k = find_packet(landed_partition, reg_addr[7:0], reg_wdata[15:0]);
            if (k < 0) begin
              fault($sformatf("partition write addr %h data %h matches no whole packet", reg_addr[7:0], reg_wdata[15:0]));
            end else begin
              note_skipped(landed_partition, k);
              landed_partition = k;
            end
          end
        end
        if (channel_enable != enable_before) begin
          if (sample_reset_seen && channel_enable == 16'hFFFF) begin
            $display("NOTE channel_enable returned to its reset value");
          end else begin
            int k;
            k = find_packet(landed_top, 8'h09, channel_enable);
            if (k < 0) begin
              fault($sformatf("channel_enable took %h, which matches no whole packet", channel_enable));
            end else begin
              note_skipped(landed_top, k);
              landed_top = k;
            end
          end
        end
      end
      enable_before = channel_enable;
    end
  end

  // Wait for cfg_ready and count link cycles
  task automatic wait_ready(input string label, input realtime from);
    int cycles;
    cycles = 0;
    while (cfg_ready !== 1'b1) begin
      @(posedge lnk_clk);
      cycles++;
      if (cycles > 200) begin
        fault($sformatf("cfg_ready stayed low 200 lnk_clk cycles after %s", label));
        return;
      end
    end
    $display("MEASURE ready_after_%s %0d lnk_clk edges, %0.3f ns", label, cycles, $realtime - from);
  endtask

  // Pulse one or both resets at a time and report the link's response
  task automatic pulse_reset(input string label, input bit link, input bit sample, input realtime at, input realtime length);
    realtime start;
    int      edges;
    bit      sample_side;
    bit      link_side;
    #(at - $realtime);
    start = $realtime;
    if (link) lnk_rst_n = 1'b0;
    if (sample) smp_rst_n = 1'b0;
    edges = 0;
    sample_side = 1'b0;
    link_side = 1'b0;
    fork
      begin
        while (cfg_ready === 1'b1) begin
          @(posedge lnk_clk or negedge cfg_ready);
          if (cfg_ready === 1'b1) edges++;
        end
        $display("MEASURE ready_fall_%s %0d lnk_clk edges, %0.3f ns", label, edges, $realtime - start);
      end
      begin
        @(negedge dut.fifo_sample_rst_n);
        sample_side = 1'b1;
      end
      begin
        @(negedge dut.fifo_link_rst_n);
        link_side = 1'b1;
      end
    join_none
    #(length);
    if (!sample_side && dut.fifo_sample_rst_n !== 1'b0) fault($sformatf("%s: the FIFO's sample side was not reset", label));
    if (!link_side && dut.fifo_link_rst_n !== 1'b0) fault($sformatf("%s: the FIFO's link side was not reset", label));
    disable fork;
    lnk_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    wait_ready(label, $realtime);
  endtask

  // Run
  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "link";
    if (!$value$plusargs("offset=%f", offset)) offset = 0.0;
    if (!$value$plusargs("pulse=%f", pulse)) pulse = 128.0;
    if (!$value$plusargs("settle=%f", settle)) settle = 500.0;
    $sdf_annotate("cfg_link.sdf", dut);

    // Start both domains from reset
    #(POWER_UP);
    @(negedge lnk_clk);
    smp_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    wait_ready("power_up", $realtime);
    #50.0;
    checking = 1'b1;

    // Let the traffic settle, then take a sample clock edge as the origin
    base = 600.0;
    #(base - $realtime);
    @(posedge smp_clk);
    base = $realtime;

    if (mode == "link") begin
      pulse_reset("link", 1'b1, 1'b0, base + offset, pulse);
      #(settle);
    end else if (mode == "sample") begin
      @(posedge lnk_clk);
      base = $realtime;
      pulse_reset("sample", 1'b0, 1'b1, base + offset, pulse);
      #(settle);
    end else if (mode == "length") begin
      pulse_reset("link", 1'b1, 1'b0, base + offset, pulse);
      #(settle);
      pulse_reset("sample", 1'b0, 1'b1, $realtime + 101.3 + offset, pulse);
      #(settle);
      pulse_reset("both", 1'b1, 1'b1, $realtime + 53.9 + offset, pulse);
      #(settle);
    end else begin
      fault($sformatf("unknown mode %s", mode));
    end

    // Every whole packet accepted after the last reset must have landed
    checking = 1'b0;
    for (int k = 0; k < sent - 8; k++) begin
      if (whole(k) && data_reset[k] == reset_count) begin
        if ((k % 2 == 0 && k > landed_partition) || (k % 2 == 1 && k > landed_top)) begin
          fault($sformatf("packet %0d, accepted after the reset, never landed", k));
        end
      end
    end
    $display("RESULT mode %s offset %0.3f packets %0d dropped %0d faults %0d", mode, offset, sent, dropped, faults);
    $finish;
  end

endmodule
