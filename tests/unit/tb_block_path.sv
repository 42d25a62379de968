// Unit harness for block_path

`timescale 1ns/1ps

module tb_block_path;

  localparam int TUNERS     = 4;
  localparam int CHANNELS   = 4 * TUNERS;
  localparam int EPOCH      = 320;
  localparam int SNAPSHOT   = 2 + 9 * TUNERS;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [4*4*TUNERS-1:0] ch_data = '0;
  logic [3:0]            ch_valid = '0;
  logic [3:0]            ch_epoch = '0;
  logic [3:0]            ch_restart = '0;
  logic [4*6-1:0]        stat_addr;
  logic [4*32-1:0]       stat_rdata;
  logic [3:0]            stat_valid;
  logic [3:0]            stat_done;
  logic [4*32-1:0]       epoch_preset = '0;
  logic [3:0]            epoch_load = '0;
  logic [31:0]           m_axis_tdata;
  logic                  m_axis_tvalid;
  logic                  m_axis_tlast;
  logic                  m_axis_tready = 1'b0;

  block_path #(.TUNERS(TUNERS)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .ch_data       (ch_data),
    .ch_valid      (ch_valid),
    .ch_epoch      (ch_epoch),
    .ch_restart    (ch_restart),
    .stat_addr     (stat_addr),
    .stat_rdata    (stat_rdata),
    .stat_valid    (stat_valid),
    .stat_done     (stat_done),
    .epoch_preset  (epoch_preset),
    .epoch_load    (epoch_load),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  always #4 clk = !clk;

  string  test_name;
  int     cycle = 0;
  int     errors = 0;
  int     traffic_cycles;
  int     stall_from;
  int     stall_to;

  // Partition stand-ins for the statistics port
  logic [3:0]       locked = '0;
  logic [3:0][11:0] serial = '0;
  logic [3:0][15:0] overruns = '0;
  logic [3:0][31:0] word_zero = '0;
  int               valid_delay [4];
  int               unlock_delay [4];
  logic [3:0][5:0]  address_seen = '0;
  logic [3:0]       valid_out = '0;

  assign stat_valid = valid_out;

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      address_seen[p] <= stat_addr[p*6 +: 6];
      if (address_seen[p] == 6'd0) begin
        stat_rdata[p*32 +: 32] <= word_zero[p];
      end else if (address_seen[p] < 6'(SNAPSHOT)) begin
        stat_rdata[p*32 +: 32] <= {4'(p), serial[p], 10'd0, address_seen[p]};
      end else begin
        stat_rdata[p*32 +: 32] <= 32'd0;
      end
      if (stat_done[p]) begin
        if (!locked[p]) begin
          $display("TBERROR %0d stat_done without a snapshot on %0d", cycle, p);
          errors++;
        end
        unlock_delay[p] = 2;
      end
    end
  end

  // Drive inputs between clock edges
  int sample_count [4];
  int since_marker [4];
  int restart_at [4][2];
  logic [15:0] data_word;

  initial begin
    for (int p = 0; p < 4; p++) begin
      sample_count[p] = 0;
      since_marker[p] = -1;
      valid_delay[p] = 0;
      unlock_delay[p] = 0;
      restart_at[p][0] = -1;
      restart_at[p][1] = -1;
    end
  end

  task automatic drive_sample(input int p, input bit final_round);
    bit marker;
    bit restart;
    marker = 1'b0;
    restart = 1'b0;
    if (final_round) begin
      marker = 1'b1;
    end else if (sample_count[p] == 3 + 2 * p) begin
      marker = 1'b1;
      restart = 1'b1;
    end else if (sample_count[p] == restart_at[p][0] || sample_count[p] == restart_at[p][1]) begin
      marker = 1'b1;
      restart = 1'b1;
    end else if (since_marker[p] >= 0 && since_marker[p] + 1 == EPOCH) begin
      marker = 1'b1;
    end
    data_word = 16'($urandom);
    ch_data[p*16 +: 16] = data_word;
    ch_valid[p] = 1'b1;
    ch_epoch[p] = marker;
    ch_restart[p] = restart;
    $display("V %0d %0d %0d %0d %04x", cycle, p, marker, restart, data_word);
    if (marker) begin
      since_marker[p] = 0;
    end else if (since_marker[p] >= 0) begin
      since_marker[p]++;
    end
    if (marker && !restart) begin
      if (locked[p]) begin
        overruns[p] = overruns[p] + 16'd1;
      end else begin
        locked[p] = 1'b1;
        serial[p] = serial[p] + 12'd1;
        word_zero[p] = {16'(p + 1), overruns[p]};
        valid_delay[p] = 3;
        $display("SNAP %0d %0d %0d %08x", cycle, p, serial[p], word_zero[p]);
      end
    end
    sample_count[p]++;
  endtask

  always @(negedge clk) begin
    ch_valid = '0;
    ch_epoch = '0;
    ch_restart = '0;
    epoch_load = '0;
    if (rst_n && cycle < traffic_cycles) begin
      for (int p = 0; p < 4; p++) begin
        if ((cycle + 16 - 3 * p) % 16 == 0) begin
          drive_sample(p, 1'b0);
        end
      end
    end
    if (rst_n && cycle == traffic_cycles + 30000) begin
      for (int p = 0; p < 4; p++) begin
        drive_sample(p, 1'b1);
      end
    end

    // Preset epoch counts on partitions 2 and 3
    if (cycle == 20007) begin
      epoch_preset[2*32 +: 32] = 32'h1000_0000;
      epoch_load[2] = 1'b1;
      $display("L %0d 2 %08x", cycle, 32'h1000_0000);
    end
    if (cycle == 45011) begin
      epoch_preset[3*32 +: 32] = 32'hFFFF_FFFE;
      epoch_load[3] = 1'b1;
      $display("L %0d 3 %08x", cycle, 32'hFFFF_FFFE);
    end

    // Snapshot valid and unlock
    for (int p = 0; p < 4; p++) begin
      if (valid_delay[p] > 0) begin
        valid_delay[p]--;
        if (valid_delay[p] == 0) begin
          valid_out[p] = 1'b1;
        end
      end
      if (unlock_delay[p] > 0) begin
        unlock_delay[p]--;
        if (unlock_delay[p] == 0) begin
          valid_out[p] = 1'b0;
          locked[p] = 1'b0;
        end
      end
    end

    // Output ready pattern
    if (test_name == "steady" || test_name == "restart") begin
      m_axis_tready = 1'b1;
    end else if (test_name == "toggle") begin
      m_axis_tready = 1'($urandom);
    end else if (cycle >= stall_from && cycle < stall_to) begin
      m_axis_tready = 1'b0;
    end else if (cycle < traffic_cycles) begin
      m_axis_tready = ($urandom % 4) != 0;
    end else begin
      m_axis_tready = 1'b1;
    end
    if (cycle > traffic_cycles + 10000) begin
      m_axis_tready = 1'b1;
    end
  end

  // Watch the stream
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (!rst_n && m_axis_tvalid) begin
      $display("TBERROR %0d tvalid high in reset", cycle);
      errors++;
    end
    if (held_valid && (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tlast != held_last)) begin
      $display("TBERROR %0d stream changed while stalled", cycle);
      errors++;
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_data  <= m_axis_tdata;
    held_last  <= m_axis_tlast;
    if (m_axis_tvalid && m_axis_tready) begin
      $display("W %0d %08x %0d", cycle, m_axis_tdata, m_axis_tlast);
    end
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "steady";
    end
    traffic_cycles = 3 * 32768 + 4000;
    stall_from = 20000;
    stall_to = 20000 + 75000;
    if (test_name == "stall") begin
      traffic_cycles = 5 * 32768;
    end
    if (test_name == "restart") begin
      restart_at[1][0] = 3 + 2 + 3000;
      restart_at[1][1] = 3 + 2 + 3000 + 2048;
      restart_at[2][0] = 3 + 4 + 4000;
    end
    $display("TEST %s", test_name);
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    wait (cycle == traffic_cycles + 34000);
    $display("END %0d errors %0d", cycle, errors);
    $finish;
  end

endmodule
