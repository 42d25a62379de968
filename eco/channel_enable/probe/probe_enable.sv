// Channel enable probe

`timescale 1ns/1ps

module probe_enable;

  localparam int FIRST_MARKER = 800;
  localparam int BLOCK_SAMPLES = 32768;
  localparam int WINDOW_START = FIRST_MARKER;
  localparam int WINDOW_END = FIRST_MARKER + BLOCK_SAMPLES - 200;
  localparam int LAST_SAMPLE = 99400;
  localparam int MIN_WRITES = 250;

  tb_bank bench ();

  bit failed = 1'b0;
  bit window_open = 1'b0;
  bit window_done = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("PROBE FAIL %s", reason);
      $finish(0);
    end
  endtask

  // SRAM pins and contents of every channel, read through the hierarchy
  logic        sram_enable [4][4];
  logic        sram_write [4][4];
  logic [31:0] memory [4][4][512];
  logic [31:0] kept [4][512];
  int          writes [4][4];
  logic [3:0]  block_start;

  for (genvar p = 0; p < 4; p++) begin : gen_part
    assign block_start[p] = bench.dut.u_block_path.gen_part[p].u_timebase.block_start
                            && bench.dut.u_block_path.gen_part[p].packer_valid;
    for (genvar t = 0; t < 4; t++) begin : gen_tuner
      assign sram_enable[p][t] = bench.dut.u_block_path.gen_part[p].gen_tuner[t].u_sram.u_macro.A_MEN;
      assign sram_write[p][t] = bench.dut.u_block_path.gen_part[p].gen_tuner[t].u_sram.u_macro.A_WEN;
      always @(posedge bench.smp_clk) begin
        if (window_open && !window_done) begin
          for (int w = 0; w < 512; w++)
            memory[p][t][w] = bench.dut.u_block_path.gen_part[p].gen_tuner[t].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
        end
      end
    end
  end

  // Channel (p, p) is off for block 0 of every IF, its three neighbours write theirs
  always @(posedge bench.smp_clk) begin
    int n;
    n = bench.now_n;
    if (!window_open && bench.driving && n >= WINDOW_START) begin
      window_open = 1'b1;
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 4; t++) writes[p][t] = 0;
        for (int w = 0; w < 512; w++) kept[p][w] = memory[p][p][w];
      end
      $display("probe: block 0 window opens at sample %0d", n);
    end else if (window_open && !window_done) begin
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 4; t++) begin
          if (sram_enable[p][t] === 1'b1 && sram_write[p][t] === 1'b1) writes[p][t]++;
        end
        if (sram_enable[p][p] !== 1'b0)
          fail($sformatf("A_MEN of channel (%0d, %0d) is %b at sample %0d, while its block is off",
                         p, p, sram_enable[p][p], n));
      end
      if (n >= WINDOW_END) begin
        window_done = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int w = 0; w < 512; w++) begin
            if (memory[p][p][w] !== kept[p][w])
              fail($sformatf("SRAM of channel (%0d, %0d) word %0d changed from %08h to %08h",
                             p, p, w, kept[p][w], memory[p][p][w]));
          end
          for (int t = 0; t < 4; t++) begin
            if (t != p && writes[p][t] < MIN_WRITES)
              fail($sformatf("channel (%0d, %0d) wrote only %0d words beside the channel that is off",
                             p, t, writes[p][t]));
          end
          $display("probe: IF %0d: channel %0d kept A_MEN low and its contents, neighbours wrote %0d, %0d and %0d words",
                   p, p, writes[p][(p + 1) % 4], writes[p][(p + 2) % 4], writes[p][(p + 3) % 4]);
        end
      end
    end
  end

`ifdef CHANNEL_ENABLE
  // The aimed writes must update the register at the edge at which some IF takes its block
  // start. A change seen before an edge was written at the edge one period earlier.
  logic [15:0] enable_before;
  int          aimed = 0;
  int          exact = 0;
  realtime     start_edge [4];

  initial enable_before = 16'hFFFF;

  always @(posedge bench.smp_clk) begin
    logic [15:0] enable_now;
    enable_now = bench.dut.channel_enable;
    for (int p = 0; p < 4; p++) if (block_start[p] === 1'b1) start_edge[p] = $realtime;
    if (bench.driving && bench.now_n > 60000 && enable_now !== enable_before) begin
      realtime written;
      bit hit;
      written = $realtime - bench.smp_period;
      hit = 1'b0;
      aimed++;
      for (int p = 0; p < 4; p++) begin
        if (start_edge[p] > written - 0.1 && start_edge[p] < written + 0.1) begin
          hit = 1'b1;
          $display("probe: channel enable %04h -> %04h written at the edge of the block start of IF %0d",
                   enable_before, enable_now, p);
        end
      end
      if (hit) exact++;
    end
    if (bench.driving) enable_before = enable_now;
  end
`endif

  // Report once the windows have passed
  always @(posedge bench.smp_clk) begin
    if (!failed && bench.driving && bench.now_n >= LAST_SAMPLE) begin
      if (!window_done) fail("the block 0 window never closed");
`ifdef CHANNEL_ENABLE
      if (aimed != 2 || exact != 2)
        fail($sformatf("%0d aimed writes seen, %0d of them at the edge of a block start", aimed, exact));
`endif
      if (!failed) begin
        $display("PROBE PASS");
        $finish(0);
      end
    end
  end

  final begin
    if (!failed && !window_done) $display("PROBE FAIL the run ended before the probe's windows");
  end

endmodule
