// Four-state reset check of the bank

`timescale 1ns / 1ps

module xprop_bank;

  localparam real SMP_HALF    = 4.1665;
  localparam real LNK_HALF    = 8.0;
  localparam real SAMPLE_LEAD = 0.05;
  localparam int  RESET_LNK_CYCLES = 8;
  localparam int  SETTLE_CYCLES    = 4;
  localparam int  EPOCH_SAMPLES    = 1024;
  localparam int  REPORT_LIMIT     = 20;

  // Ports
  logic        smp_clk = 1'b0;
  logic        lnk_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        lnk_rst_n = 1'b1;
  logic [7:0]  if_i [4];
  logic [7:0]  if_q [4];
  logic [3:0]  if_epoch;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [15:0] cfg_data;
  logic        cfg_first;
  logic        cfg_valid;
  logic        cfg_ready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dbbc_bank dut (
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .lnk_clk       (lnk_clk),
    .lnk_rst_n     (lnk_rst_n),
    .if0_i         (if_i[0]),
    .if0_q         (if_q[0]),
    .if0_epoch     (if_epoch[0]),
    .if1_i         (if_i[1]),
    .if1_q         (if_q[1]),
    .if1_epoch     (if_epoch[1]),
    .if2_i         (if_i[2]),
    .if2_q         (if_q[2]),
    .if2_epoch     (if_epoch[2]),
    .if3_i         (if_i[3]),
    .if3_q         (if_q[3]),
    .if3_epoch     (if_epoch[3]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cfg_data      (cfg_data),
    .cfg_first     (cfg_first),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  integer seed = 1;
  integer cycles = 4000;
  string  skip_reset = "";

  initial begin
    string dump_file;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("cycles=%d", cycles)) begin
    end
    if ($value$plusargs("skip_reset=%s", skip_reset)) begin
    end
    if ($value$plusargs("vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, xprop_bank);
    end
  end

  // Clocks
  initial begin
    forever begin
      #(SMP_HALF) smp_clk = 1'b1;
      #(SMP_HALF) smp_clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(LNK_HALF) lnk_clk = 1'b1;
      #(LNK_HALF) lnk_clk = 1'b0;
    end
  end

  // Reset phases
  logic  in_reset = 1'b0;
  logic  released = 1'b0;
  real   assert_time;
  real   release_time;
  integer smp_edges_after_assert = 0;
  integer smp_edges_after_release = 0;
  integer lnk_edges_after_assert = 0;
  integer lnk_edges_after_release = 0;

  // Assert both resets, hold them for the minimum length, then release
  initial begin
    integer offset;
    #0.5;
    offset = $random(seed) & 1023;
    #(0.001 * offset);
    assert_time = $realtime;
    in_reset = 1'b1;
    if (skip_reset != "smp") begin
      smp_rst_n = 1'b0;
    end
    if (skip_reset != "lnk") begin
      lnk_rst_n = 1'b0;
    end
    if (skip_reset == "") begin
      $display("xprop: resets asserted at %0.3f ns", assert_time);
    end else begin
      $display("xprop: resets asserted at %0.3f ns, %s_rst_n left high", assert_time, skip_reset);
    end
    #(RESET_LNK_CYCLES * 2.0 * LNK_HALF);
    smp_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    release_time = $realtime;
    in_reset = 1'b0;
    released = 1'b1;
    $display("xprop: resets released at %0.3f ns after %0d lnk_clk cycles", release_time,
             RESET_LNK_CYCLES);
    $fflush();
  end

  always @(posedge smp_clk) begin
    if (released) begin
      smp_edges_after_release <= smp_edges_after_release + 1;
    end else if (in_reset) begin
      smp_edges_after_assert <= smp_edges_after_assert + 1;
    end
  end

  always @(posedge lnk_clk) begin
    if (released) begin
      lnk_edges_after_release <= lnk_edges_after_release + 1;
    end else if (in_reset) begin
      lnk_edges_after_assert <= lnk_edges_after_assert + 1;
    end
  end

  // Results
  integer failures = 0;
  integer smp_samples = 0;
  integer lnk_samples = 0;
  integer reset_samples = 0;
  integer data_samples = 0;
  integer words_out = 0;
  integer words_in = 0;
  integer packets_out = 0;
  integer unknown_tvalid = 0;
  integer unknown_tlast = 0;
  integer unknown_tdata = 0;
  integer unknown_scan_out = 0;
  integer unknown_cfg_ready = 0;

  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string name, input logic [31:0] value, input integer width);
    failures = failures + 1;
    if (failures <= REPORT_LIMIT) begin
      $display("xprop: unknown %s = %0b (width %0d) at %0.3f ns", name, value, width, $realtime);
    end
  endtask

  // Sample the sample-domain outputs just before each rising edge. The outputs are
  // also checked in reset from its second edge, because reset alone must drive them.
  always @(negedge smp_clk) begin
    integer edge_index;
    bit     check;
    #(SMP_HALF - SAMPLE_LEAD);
    edge_index = released ? smp_edges_after_release + 1 : smp_edges_after_assert + 1;
    check = released ? edge_index >= SETTLE_CYCLES : in_reset && edge_index >= 2;
    if (check) begin
      if (released) begin
        smp_samples = smp_samples + 1;
      end else begin
        reset_samples = reset_samples + 1;
      end
      if (unknown({31'b0, m_axis_tvalid})) begin
        unknown_tvalid = unknown_tvalid + 1;
        report("m_axis_tvalid", {31'b0, m_axis_tvalid}, 1);
      end
      if (unknown({31'b0, m_axis_tlast})) begin
        unknown_tlast = unknown_tlast + 1;
        report("m_axis_tlast", {31'b0, m_axis_tlast}, 1);
      end
      if (unknown({24'b0, scan_out})) begin
        unknown_scan_out = unknown_scan_out + 1;
        report("scan_out", {24'b0, scan_out}, 8);
      end
      if (m_axis_tvalid === 1'b1) begin
        data_samples = data_samples + 1;
        if (unknown(m_axis_tdata)) begin
          unknown_tdata = unknown_tdata + 1;
          report("m_axis_tdata with m_axis_tvalid", m_axis_tdata, 32);
        end
      end
    end
    if (released && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      words_out = words_out + 1;
      if (m_axis_tlast === 1'b1) begin
        packets_out = packets_out + 1;
      end
    end
  end

  // Sample the link-domain output just before each rising edge
  bit link_transfer = 1'b0;

  always @(negedge lnk_clk) begin
    integer edge_index;
    bit     check;
    #(LNK_HALF - SAMPLE_LEAD);
    edge_index = released ? lnk_edges_after_release + 1 : lnk_edges_after_assert + 1;
    check = released ? edge_index >= SETTLE_CYCLES : in_reset && edge_index >= 2;
    if (check) begin
      if (released) begin
        lnk_samples = lnk_samples + 1;
      end else begin
        reset_samples = reset_samples + 1;
      end
      if (unknown({31'b0, cfg_ready})) begin
        unknown_cfg_ready = unknown_cfg_ready + 1;
        report("cfg_ready", {31'b0, cfg_ready}, 1);
      end
    end
    link_transfer = cfg_valid === 1'b1 && cfg_ready === 1'b1;
    if (link_transfer && released) begin
      words_in = words_in + 1;
    end
  end

  // Drive the IF inputs, markers, scan inputs and back pressure
  integer smp_cycle = 0;
  integer marker_start [4];
  integer ready_mode = 0;

  initial begin
    for (int n = 0; n < 4; n++) begin
      if_i[n] = '0;
      if_q[n] = '0;
      marker_start[n] = 40 + 5 * n;
    end
    if_epoch = '0;
    m_axis_tready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(posedge smp_clk) begin
    integer since;
    #1.0;
    smp_cycle = smp_cycle + 1;

    for (int n = 0; n < 4; n++) begin
      if_i[n] = $random(seed);
      if_q[n] = $random(seed);
    end
    scan_in = $random(seed);

    // Send markers one minimum epoch apart, late by 7 samples from the third on IF 2
    // and with the fourth missing on IF 3
    for (int n = 0; n < 4; n++) begin
      since = smp_edges_after_release - marker_start[n];
      if (n == 2 && since >= 2 * EPOCH_SAMPLES) begin
        since = since - 7;
      end
      if_epoch[n] = released && since >= 0 && since % EPOCH_SAMPLES == 0;
      if (n == 3 && since == 3 * EPOCH_SAMPLES) begin
        if_epoch[n] = 1'b0;
      end
    end

    // Change the ready pattern every 200 cycles
    if (smp_cycle % 200 == 0) begin
      ready_mode = $random(seed) & 3;
    end
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = ($random(seed) & 1) != 0;
      2: m_axis_tready = ($random(seed) & 7) == 0;
      default: m_axis_tready = ($random(seed) & 3) != 0;
    endcase

    if (released && smp_edges_after_release > 0 && smp_edges_after_release % 1000 == 0) begin
      $display("xprop: cycle %0d, %0d words out (%0d packets), %0d link words in, %0d unknown",
               smp_edges_after_release, words_out, packets_out, words_in, failures);
      $fflush();
    end
  end

  // Drive configuration packets with random gaps
  logic [15:0] packet_data [3];
  logic        packet_first [3];
  integer      packet_length = 0;
  integer      packet_index = 0;
  integer      idle = 0;

  task automatic new_packet();
    integer kind;
    logic [3:0] target;
    logic [7:0] address;
    kind = $random(seed) & 15;
    target = ($random(seed) & 7) % 5;
    case ($random(seed) & 3)
      0: address = 8'h30;
      1: address = 8'h00 + (($random(seed) & 15));
      default: address = 8'h10 + (($random(seed) & 15));
    endcase
    packet_first[0] = 1'b1;
    packet_first[1] = 1'b0;
    packet_first[2] = 1'b0;
    packet_index = 0;
    if (kind < 8) begin
      packet_data[0] = {4'h1, target, address};
      packet_data[1] = $random(seed);
      packet_length = 2;
    end else if (kind < 11) begin
      packet_data[0] = {4'h2, target, 8'h00};
      packet_length = 1;
    end else if (kind < 13) begin
      packet_data[0] = {4'h1, 4'h8, 8'(($random(seed) & 15) % 9)};
      packet_data[1] = $random(seed);
      packet_length = 2;
    end else if (kind < 14) begin
      packet_data[0] = $random(seed);
      packet_first[0] = 1'b0;
      packet_length = 1;
    end else begin
      packet_data[0] = {4'h1, target, address};
      packet_length = 1;
    end
  endtask

  initial begin
    cfg_valid = 1'b0;
    cfg_first = 1'b0;
    cfg_data = '0;
  end

  always @(posedge lnk_clk) begin
    #1.0;
    if (link_transfer) begin
      packet_index = packet_index + 1;
      cfg_valid = 1'b0;
      if (packet_index >= packet_length) begin
        packet_length = 0;
        idle = $random(seed) & 7;
      end
    end
    if (!cfg_valid) begin
      if (idle > 0) begin
        idle = idle - 1;
      end else begin
        if (packet_length == 0) begin
          new_packet();
        end
        cfg_valid = 1'b1;
        cfg_data = packet_data[packet_index];
        cfg_first = packet_first[packet_index];
      end
    end
  end

  // Finish
  initial begin
    wait (released);
    repeat (cycles) @(posedge smp_clk);
    #1.0;
    $display("xprop: %0d cycles after reset, %0d sample-domain and %0d link-domain samples, %0d in reset",
             cycles, smp_samples, lnk_samples, reset_samples);
    $display("xprop: %0d words out in %0d packets, %0d with m_axis_tvalid sampled, %0d link words in",
             words_out, packets_out, data_samples, words_in);
    $display("xprop: unknown m_axis_tvalid %0d, m_axis_tlast %0d, m_axis_tdata %0d, scan_out %0d, cfg_ready %0d",
             unknown_tvalid, unknown_tlast, unknown_tdata, unknown_scan_out, unknown_cfg_ready);
    if (failures > 0) begin
      $display("XPROP FAIL: %0d unknown samples", failures);
    end else if (words_out == 0 || words_in == 0) begin
      $display("XPROP FAIL: no traffic, so m_axis_tdata or cfg_ready was never exercised");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
