// Configuration link unit testbench

`timescale 1ns / 1ps

module cfg_link_tb;

  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_ARM   = 4'h2;

  logic         lnk_clk = 1'b0;
  logic         smp_clk = 1'b0;
  logic         lnk_rst_n = 1'b0;
  logic         smp_rst_n = 1'b0;
  logic [15:0]  cfg_data = '0;
  logic         cfg_first = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_ready;
  logic [3:0]   reg_wr;
  logic [31:0]  reg_addr;
  logic [63:0]  reg_wdata;
  logic [3:0]   reg_apply;
  logic [7:0]   reg_status;
  logic [127:0] epoch_preset;
  logic [3:0]   epoch_load;
  logic [3:0]   marker = '0;

  logic [3:0]   armed;
  logic [3:0]   in_flight;
  logic [3:0]   shadow_write;
  int           writes [4];
  int           cancels [4];
  int           arms [4];
  int           takes [4];
  int           violations [4];
  logic [7:0]   last_addr [4];
  logic [15:0]  last_data [4];
  logic [7:0]   shadow_addr [4];
  logic [15:0]  shadow_data [4];
  logic [23:0]  expected_writes [4][$];

  int           errors = 0;
  int           accepted = 0;
  int           first_cycle_accepts = 0;
  int           load_pulses [4] = '{0, 0, 0, 0};
  int           flight_age [4] = '{0, 0, 0, 0};
  int           ready_low_while_valid = 0;
  logic         ready_last = 1'b0;
  string        test_name;

  realtime      sample_half = 4.1665ns;

  always #8.0 lnk_clk = ~lnk_clk;

  always begin
    #(sample_half);
    smp_clk = ~smp_clk;
  end

  cfg_link dut (
    .lnk_clk      (lnk_clk),
    .lnk_rst_n    (lnk_rst_n),
    .smp_clk      (smp_clk),
    .smp_rst_n    (smp_rst_n),
    .test_mode    (1'b0),
    .cfg_data     (cfg_data),
    .cfg_first    (cfg_first),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_apply    (reg_apply),
    .reg_status   (reg_status),
    .epoch_preset (epoch_preset),
    .epoch_load   (epoch_load)
  );

  for (genvar p = 0; p < 4; p++) begin : gen_stub
    cfg_partition_stub u_stub (
      .clk          (smp_clk),
      .rst_n        (smp_rst_n),
      .reg_wr       (reg_wr[p]),
      .reg_addr     (reg_addr[8 * p +: 8]),
      .reg_wdata    (reg_wdata[16 * p +: 16]),
      .reg_apply    (reg_apply[p]),
      .marker       (marker[p]),
      .reg_status   (reg_status[2 * p +: 2]),
      .armed        (armed[p]),
      .in_flight    (in_flight[p]),
      .shadow_write (shadow_write[p]),
      .shadow_addr  (shadow_addr[p]),
      .shadow_data  (shadow_data[p]),
      .writes       (writes[p]),
      .cancels      (cancels[p]),
      .arms         (arms[p]),
      .takes        (takes[p]),
      .violations   (violations[p]),
      .last_addr    (last_addr[p]),
      .last_data    (last_data[p])
    );
  end

  // Count link transfers and those in the first cycle of ready
  always @(posedge lnk_clk) begin
    if (cfg_valid && cfg_ready) begin
      accepted = accepted + 1;
      if (!ready_last) begin
        first_cycle_accepts = first_cycle_accepts + 1;
      end
    end
    if (cfg_valid && !cfg_ready && lnk_rst_n && smp_rst_n) begin
      ready_low_while_valid = ready_low_while_valid + 1;
    end
    ready_last = cfg_ready;
  end

  // Check that no transfer is offered while either side is in reset
  always @(posedge lnk_clk) begin
    if ((!lnk_rst_n || !smp_rst_n) && cfg_ready) begin
      errors = errors + 1;
      $display("ERROR: cfg_ready high during reset at %0t", $time);
    end
    if (cfg_ready && !(dut.fifo_sample_rst_n && dut.sample_rst_n)) begin
      errors = errors + 1;
      $display("ERROR: cfg_ready high before the sample side left reset at %0t", $time);
    end
  end

  // Compare every shadow write with the expected sequence
  always @(posedge smp_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (shadow_write[p]) begin
        if (expected_writes[p].size() == 0) begin
          errors = errors + 1;
          $display("ERROR: unexpected write %02h=%04h to partition %0d at %0t", shadow_addr[p], shadow_data[p], p, $time);
        end else begin
          if (expected_writes[p][0] != {shadow_addr[p], shadow_data[p]}) begin
            errors = errors + 1;
            $display("ERROR: write %02h=%04h to partition %0d, expected %06h at %0t",
                     shadow_addr[p], shadow_data[p], p, expected_writes[p][0], $time);
          end
          void'(expected_writes[p].pop_front());
        end
      end
    end
  end

  // Check that no shadow write lands while a change is in flight
  always @(posedge smp_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (epoch_load[p]) begin
        load_pulses[p] = load_pulses[p] + 1;
      end
      if (in_flight[p]) begin
        flight_age[p] = flight_age[p] + 1;
      end else begin
        flight_age[p] = 0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (shadow_write[p] && (armed[p] || in_flight[p])) begin
        errors = errors + 1;
        $display("ERROR: shadow write to armed partition %0d at %0t", p, $time);
      end
      if (flight_age[p] > 8 && shadow_write != 4'b0000) begin
        errors = errors + 1;
        $display("ERROR: shadow write %b while partition %0d in flight at %0t", shadow_write, p, $time);
      end
    end
  end

  // Link driver, called on a falling edge of lnk_clk
  task automatic put(input logic [15:0] data, input logic first);
    int accepted_before;
    accepted_before = accepted;
    cfg_data  = data;
    cfg_first = first;
    cfg_valid = 1'b1;
    do begin
      @(negedge lnk_clk);
    end while (accepted == accepted_before);
    cfg_valid = 1'b0;
  endtask

  task automatic write_packet(input logic [3:0] target, input logic [7:0] addr, input logic [15:0] data);
    put({OPCODE_WRITE, target, addr}, 1'b1);
    put(data, 1'b0);
  endtask

  // Send a WRITE and expect it at each partition that it targets
  task automatic expect_write_packet(input logic [3:0] target, input logic [7:0] addr, input logic [15:0] data);
    for (int p = 0; p < 4; p++) begin
      if (target == 4'(p) || target == 4'd4) begin
        expected_writes[p].push_back({addr, data});
      end
    end
    write_packet(target, addr, data);
  endtask

  task automatic check_all_written();
    for (int p = 0; p < 4; p++) begin
      if (expected_writes[p].size() != 0) begin
        errors = errors + 1;
        $display("ERROR: %0d expected writes never reached partition %0d", expected_writes[p].size(), p);
        expected_writes[p].delete();
      end
    end
  endtask

  task automatic arm_packet(input logic [3:0] target);
    put({OPCODE_ARM, target, 8'h00}, 1'b1);
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // Wait until the FIFO is empty and the parser idle for a while
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge smp_clk);
      if (dut.u_fifo.word_valid || dut.u_parser.state != 0 || dut.u_fifo.read_gray != dut.u_fifo.write_gray_sample
          || dut.u_fifo.pin_valid || reg_wr != 4'b0000 || reg_apply != 4'b0000) begin
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
    @(negedge lnk_clk);
  endtask

  task automatic pulse_marker(input int p);
    @(negedge smp_clk);
    marker[p] = 1'b1;
    @(negedge smp_clk);
    marker[p] = 1'b0;
  endtask

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) begin
      errors = errors + 1;
      $display("ERROR: %s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected);
    end
  endtask

  task automatic reset_both();
    lnk_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #200;
    lnk_rst_n = 1'b1;
    smp_rst_n = 1'b1;
    @(negedge lnk_clk);
  endtask

  // Packet decoding and malformed packets
  task automatic test_packets();
    $display("packets: well-formed WRITE and ARM to every target");
    expect_write_packet(4'd0, 8'h11, 16'h1234);
    expect_write_packet(4'd3, 8'h05, 16'hBEEF);
    expect_write_packet(4'd4, 8'h30, 16'h000F);
    write_packet(4'd8, 8'h00, 16'h0123);
    write_packet(4'd8, 8'h03, 16'h5555);
    write_packet(4'd8, 8'h02, 16'hAAAA);
    write_packet(4'd8, 8'h07, 16'h8765);
    write_packet(4'd8, 8'h08, 16'h0005);

    $display("packets: malformed packets and stray words");
    put({4'h3, 4'h0, 8'h11}, 1'b1);
    put(16'h7777, 1'b0);
    put({OPCODE_WRITE, 4'h5, 8'h11}, 1'b1);
    put(16'h7777, 1'b0);
    put({OPCODE_ARM, 4'h8, 8'h00}, 1'b1);
    put({OPCODE_WRITE, 4'h9, 8'h00}, 1'b1);
    put(16'h7777, 1'b0);
    put({OPCODE_WRITE, 4'h1, 8'h11}, 1'b1);
    expect_write_packet(4'd2, 8'h07, 16'h0007);
    put(16'h1111, 1'b0);
    put(16'h2222, 1'b0);
    write_packet(4'd8, 8'h09, 16'hFFFF);
    arm_packet(4'd1);
    settle();

    expect_equal("writes[0]", writes[0], 2);
    expect_equal("writes[1]", writes[1], 1);
    expect_equal("writes[2]", writes[2], 2);
    expect_equal("writes[3]", writes[3], 2);
    expect_equal("last_addr[0]", last_addr[0], 8'h30);
    expect_equal("last_data[1]", last_data[1], 16'h000F);
    expect_equal("last_addr[2]", last_addr[2], 8'h07);
    expect_equal("last_data[2]", last_data[2], 16'h0007);
    expect_equal("last_data[3]", last_data[3], 16'h000F);
    expect_equal("arms[1]", arms[1], 1);
    expect_equal("arms[0]", arms[0], 0);
    expect_equal("armed", armed, 4'b0010);
    expect_equal("cancels total", cancels[0] + cancels[1] + cancels[2] + cancels[3], 0);
    expect_equal("epoch_preset[31:0]", epoch_preset[31:0], 32'h0000_0123);
    expect_equal("epoch_preset[63:32]", epoch_preset[63:32], 32'h5555_AAAA);
    expect_equal("epoch_preset[95:64]", epoch_preset[95:64], 32'h0000_0000);
    expect_equal("epoch_preset[127:96]", epoch_preset[127:96], 32'h8765_0000);
    expect_equal("load_pulses[0]", load_pulses[0], 1);
    expect_equal("load_pulses[1]", load_pulses[1], 0);
    expect_equal("load_pulses[2]", load_pulses[2], 1);
    expect_equal("load_pulses[3]", load_pulses[3], 0);
    check_all_written();
  endtask

  // Cancel before a write to an armed partition
  task automatic test_cancel();
    int writes_before;
    int takes_seen;

    $display("cancel: write to an armed partition, no marker");
    arm_packet(4'd1);
    settle();
    expect_equal("armed[1] after ARM", armed[1], 1);
    expect_write_packet(4'd1, 8'h13, 16'h0020);
    settle();
    expect_equal("cancels[1]", cancels[1], 1);
    expect_equal("writes[1]", writes[1], 1);
    expect_equal("armed[1] after write", armed[1], 0);

    $display("cancel: second write needs no cancel");
    expect_write_packet(4'd1, 8'h13, 16'h0021);
    settle();
    expect_equal("cancels[1]", cancels[1], 1);
    expect_equal("writes[1]", writes[1], 2);
    expect_equal("last_data[1]", last_data[1], 16'h0021);

    $display("cancel: marker takes the arm before the write arrives");
    arm_packet(4'd2);
    settle();
    pulse_marker(2);
    expect_write_packet(4'd2, 8'h00, 16'h0042);
    settle();
    expect_equal("takes[2]", takes[2], 1);
    expect_equal("cancels[2]", cancels[2], 1);
    expect_equal("writes[2]", writes[2], 1);
    expect_equal("in_flight[2]", in_flight[2], 0);

    $display("cancel: marker against the cancel at every offset");
    takes_seen = 0;
    for (int offset = 0; offset < 24; offset++) begin
      writes_before = writes[3];
      arm_packet(4'd4);
      settle();
      expect_equal("armed after broadcast ARM", armed, 4'b1111);
      fork
        expect_write_packet(4'd3, 8'h10 + 8'(offset), 16'h0300 + 16'(offset));
        begin
          sample_cycles(offset);
          pulse_marker(3);
        end
      join
      settle();
      expect_equal("writes[3] per offset", writes[3], writes_before + 1);
      expect_equal("last_data[3] per offset", last_data[3], 16'h0300 + 16'(offset));
      expect_equal("armed[3] after write", armed[3], 0);
      expect_equal("armed[2:0] untouched", armed[2:0], 3'b111);
      expect_write_packet(4'd4, 8'h01, 16'h0001);
      settle();
      expect_equal("armed after broadcast write", armed, 4'b0000);
    end
    takes_seen = takes[3];
    $display("cancel: %0d of 24 offsets took the arm", takes_seen);
    if (takes_seen == 0 || takes_seen == 24) begin
      errors = errors + 1;
      $display("ERROR: the marker sweep did not cover both outcomes");
    end

    $display("cancel: ARM followed at once by a write, marker at every offset");
    takes_seen = takes[0];
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          arm_packet(4'd0);
          expect_write_packet(4'd0, 8'h20 + 8'(offset), 16'h0400 + 16'(offset));
        end
        begin
          sample_cycles(offset);
          pulse_marker(0);
        end
      join
      settle();
      expect_equal("armed[0] after write", armed[0], 0);
    end
    takes_seen = takes[0] - takes_seen;
    $display("cancel: %0d of 24 offsets took the arm", takes_seen);
    if (takes_seen == 0 || takes_seen == 24) begin
      errors = errors + 1;
      $display("ERROR: the marker sweep did not cover both outcomes");
    end
    check_all_written();
  endtask

  // Parser stall while a change is in flight
  task automatic test_stall();
    int writes_before;

    $display("stall: six writes queued behind a change in flight");
    arm_packet(4'd0);
    settle();
    pulse_marker(0);
    sample_cycles(10);
    expect_equal("in_flight[0]", in_flight[0], 1);
    writes_before = writes[3];
    ready_low_while_valid = 0;
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          expect_write_packet(4'd3, 8'h20 + 8'(k), 16'h0A00 + 16'(k));
        end
      end
      begin
        @(negedge in_flight[0]);
        expect_equal("writes[3] while in flight", writes[3], writes_before);
      end
    join
    if (ready_low_while_valid == 0) begin
      errors = errors + 1;
      $display("ERROR: cfg_ready never held the link back during the stall");
    end
    settle();
    expect_equal("writes[3] after flight", writes[3], writes_before + 6);
    expect_equal("last_data[3]", last_data[3], 16'h0A05);
    check_all_written();
  endtask

  // Link reset in mid-packet
  task automatic test_link_reset();
    int writes_before;

    $display("link reset: preset held, packet in progress dropped");
    write_packet(4'd8, 8'h04, 16'h1357);
    settle();
    for (int offset = 0; offset < 16; offset++) begin
      writes_before = writes[0];
      put({OPCODE_WRITE, 4'd0, 8'h40 + 8'(offset)}, 1'b1);
      #(10.0 * offset + 0.37);
      lnk_rst_n = 1'b0;
      #(128.0 + 1.3 * offset);
      lnk_rst_n = 1'b1;
      @(negedge lnk_clk);
      put(16'hDEAD, 1'b0);
      expect_write_packet(4'd0, 8'h50 + 8'(offset), 16'h0100 + 16'(offset));
      settle();
      expect_equal("writes[0] after link reset", writes[0], writes_before + 1);
      expect_equal("last_addr[0] after link reset", last_addr[0], 8'h50 + 8'(offset));
      expect_equal("last_data[0] after link reset", last_data[0], 16'h0100 + 16'(offset));
    end
    expect_equal("epoch_preset[95:64]", epoch_preset[95:64], 32'h0000_1357);

    $display("link reset: header offered through the reset is taken in the first ready cycle");
    first_cycle_accepts = 0;
    writes_before = writes[1];
    expected_writes[1].push_back({8'h61, 16'h0061});
    lnk_rst_n = 1'b0;
    #5;
    cfg_data  = {OPCODE_WRITE, 4'd1, 8'h61};
    cfg_first = 1'b1;
    cfg_valid = 1'b1;
    #150;
    lnk_rst_n = 1'b1;
    put({OPCODE_WRITE, 4'd1, 8'h61}, 1'b1);
    put(16'h0061, 1'b0);
    settle();
    expect_equal("first_cycle_accepts", first_cycle_accepts, 1);
    expect_equal("writes[1]", writes[1], writes_before + 1);
    expect_equal("last_data[1]", last_data[1], 16'h0061);
    check_all_written();
  endtask

  // Sample reset in mid-packet
  task automatic test_sample_reset();
    $display("sample reset: packet in progress dropped, registers cleared");
    for (int offset = 0; offset < 16; offset++) begin
      write_packet(4'd8, 8'h06, 16'h2468);
      arm_packet(4'd2);
      settle();
      put({OPCODE_WRITE, 4'd2, 8'h40 + 8'(offset)}, 1'b1);
      #(10.0 * offset + 0.37);
      smp_rst_n = 1'b0;
      #(128.0 + 1.3 * offset);
      smp_rst_n = 1'b1;
      @(negedge lnk_clk);
      expect_equal("epoch_preset after sample reset", epoch_preset, 128'd0);
      expect_equal("armed after sample reset", armed, 4'b0000);
      put(16'hDEAD, 1'b0);
      expect_write_packet(4'd2, 8'h50 + 8'(offset), 16'h0200 + 16'(offset));
      settle();
      expect_equal("writes[2] after sample reset", writes[2], 1);
      expect_equal("cancels[2] after sample reset", cancels[2], 0);
      expect_equal("last_addr[2] after sample reset", last_addr[2], 8'h50 + 8'(offset));
      expect_equal("last_data[2] after sample reset", last_data[2], 16'h0200 + 16'(offset));
    end

    $display("sample reset: change in flight cleared, parser not stalled");
    arm_packet(4'd1);
    settle();
    pulse_marker(1);
    sample_cycles(10);
    expect_equal("in_flight[1]", in_flight[1], 1);
    smp_rst_n = 1'b0;
    #130;
    smp_rst_n = 1'b1;
    @(negedge lnk_clk);
    expect_write_packet(4'd1, 8'h12, 16'h0012);
    sample_cycles(60);
    expect_equal("writes[1] soon after reset", writes[1], 1);

    $display("sample reset: header offered through the reset is taken in the first ready cycle");
    first_cycle_accepts = 0;
    smp_rst_n = 1'b0;
    #5;
    cfg_data  = {OPCODE_WRITE, 4'd8, 8'h01};
    cfg_first = 1'b1;
    cfg_valid = 1'b1;
    #150;
    smp_rst_n = 1'b1;
    put({OPCODE_WRITE, 4'd8, 8'h01}, 1'b1);
    put(16'hCAFE, 1'b0);
    settle();
    expect_equal("first_cycle_accepts", first_cycle_accepts, 1);
    expect_equal("epoch_preset[31:0]", epoch_preset[31:0], 32'hCAFE_0000);

    $display("both resets together in mid-packet");
    put({OPCODE_WRITE, 4'd3, 8'h77}, 1'b1);
    lnk_rst_n = 1'b0;
    #37;
    smp_rst_n = 1'b0;
    #140;
    lnk_rst_n = 1'b1;
    #21;
    smp_rst_n = 1'b1;
    @(negedge lnk_clk);
    put(16'hDEAD, 1'b0);
    expect_write_packet(4'd3, 8'h78, 16'h0078);
    settle();
    expect_equal("writes[3] after both resets", writes[3], 1);
    expect_equal("last_addr[3] after both resets", last_addr[3], 8'h78);
    check_all_written();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (test_name == "link_reset_slow" || test_name == "sample_reset_slow") begin
      sample_half = 20ns;
    end
    reset_both();

    if (test_name == "packets" || test_name == "all") begin
      test_packets();
      reset_both();
    end
    if (test_name == "cancel" || test_name == "all") begin
      test_cancel();
      reset_both();
    end
    if (test_name == "stall" || test_name == "all") begin
      test_stall();
      reset_both();
    end
    if (test_name == "link_reset" || test_name == "link_reset_slow" || test_name == "all") begin
      test_link_reset();
      reset_both();
    end
    if (test_name == "sample_reset" || test_name == "sample_reset_slow" || test_name == "all") begin
      test_sample_reset();
    end

    if (errors == 0) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
