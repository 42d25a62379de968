// Channel bank stream recorder

`timescale 1ns/1ps

module tb_tuners #(
  parameter int TUNERS = 4
);

  localparam int FIRST_MARKER = 400;
  localparam int EPOCH        = 1024;

  // Connect the bank
  logic        smp_clk = 1'b0;
  logic        lnk_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        lnk_rst_n = 1'b0;
  logic [7:0]  if_i [4];
  logic [7:0]  if_q [4];
  logic [3:0]  if_epoch = '0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [15:0] cfg_data = '0;
  logic        cfg_first = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [7:0]  scan_out;

  dbbc_bank #(
    .TUNERS (TUNERS)
  ) dut (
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
    .m_axis_tready (1'b1),
    .cfg_data      (cfg_data),
    .cfg_first     (cfg_first),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Run both clocks
  always #(8.333 / 2.0) smp_clk = ~smp_clk;

  initial begin
    #3.1;
    forever #8.0 lnk_clk = ~lnk_clk;
  end

  // Drive white noise on every IF, with on-phase markers every epoch
  logic [31:0] noise [4];
  int sample_n = -1;

  always @(negedge smp_clk) begin
    if (smp_rst_n) begin
      sample_n++;
      for (int k = 0; k < 4; k++) begin
        noise[k] ^= noise[k] << 13;
        noise[k] ^= noise[k] >> 17;
        noise[k] ^= noise[k] << 5;
        if_i[k] = 8'($signed(noise[k][7:0]) >>> 1);
        if_q[k] = 8'($signed(noise[k][15:8]) >>> 1);
        if_epoch[k] = sample_n >= FIRST_MARKER + k && (sample_n - FIRST_MARKER - k) % EPOCH == 0;
      end
    end
  end

  // Write one word of a configuration packet
  task automatic link_word(input logic [15:0] data, input logic first);
    @(negedge lnk_clk);
    cfg_data = data;
    cfg_first = first;
    cfg_valid = 1'b1;
    do @(posedge lnk_clk); while (cfg_ready !== 1'b1);
    @(negedge lnk_clk);
    cfg_valid = 1'b0;
  endtask

  // Record every word of the output stream with its cycle
  int dump = 0;
  int cycle = 0;
  int words = 0;

  always @(posedge smp_clk) begin
    cycle++;
    if (smp_rst_n && m_axis_tvalid === 1'b1) begin
      if (dump != 0) $fdisplay(dump, "%0d %08h %0d", cycle, m_axis_tdata, m_axis_tlast);
      words++;
    end
  end

  // Reset, write the channel enable if asked, and run
  initial begin
    string path;
    int enable;
    int samples;
    for (int k = 0; k < 4; k++) begin
      noise[k] = 32'h1F2E_3D4C + 32'(k) * 32'h0101_0101;
      if_i[k] = '0;
      if_q[k] = '0;
    end
    if (!$value$plusargs("samples=%d", samples)) samples = 40000;
    if ($value$plusargs("dump=%s", path)) dump = $fopen(path, "w");
    #200.0;
    smp_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    if ($value$plusargs("enable=%h", enable)) begin
      wait (sample_n >= 40);
      link_word(16'h1809, 1'b1);
      link_word(16'(enable), 1'b0);
      $display("tuners %0d: channel enable %04h written at sample %0d", TUNERS, enable, sample_n);
    end
    wait (sample_n >= samples);
    $display("tuners %0d: %0d samples, %0d output words", TUNERS, sample_n, words);
    if (dump != 0) $fclose(dump);
    $finish(0);
  end

endmodule
