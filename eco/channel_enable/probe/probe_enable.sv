// Channel enable probe

`timescale 1ns/1ps

module probe_enable;

  localparam int LAST_SAMPLE = 138500;
  localparam int MAX_BLOCKS = 8;
  localparam int MIN_STROBES = 250;

  tb_bank bench ();

  bit failed = 1'b0;
  bit passed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("PROBE FAIL %s", reason);
      $finish(0);
    end
  endtask

  // Expected state of block k of a channel from the case tables. A block that no channel
  // completes within the case is not judged.
  localparam int BLOCK_ON = 0, BLOCK_OFF = 1, BLOCK_EITHER = 2, BLOCK_OPEN = 3;

  function automatic int expected(input int p, input int t, input int k);
    bit complete;
    complete = 1'b0;
    for (int b = 0; b < bench.block_total; b++) begin
      if (bench.block_tag[b] == 8 * p + t && bench.block_seq[b] == k)
        return bench.block_either[b] ? BLOCK_EITHER : BLOCK_ON;
      if (bench.block_seq[b] == k) complete = 1'b1;
    end
    return complete ? BLOCK_OFF : BLOCK_OPEN;
  endfunction

  int off_windows = 0;

  // Block starts of each partition
  logic [3:0] block_start;
  int         block_index [4];

  initial for (int p = 0; p < 4; p++) block_index[p] = -1;

  for (genvar p = 0; p < 4; p++) begin : gen_part
    assign block_start[p] = bench.dut.u_block_path.gen_part[p].u_timebase.block_start
                            && bench.dut.u_block_path.gen_part[p].packer_valid;

    always @(posedge bench.smp_clk) begin
      if (bench.driving && block_start[p] === 1'b1) block_index[p] <= block_index[p] + 1;
    end

    // One window per block, from its start to the next. The write of the block's last word
    // comes before the next start, and its first word 128 cycles after its own.
    for (genvar t = 0; t < 4; t++) begin : gen_tuner
      logic        enable_pin;
      logic        write_pin;
      logic [31:0] kept [512];
      int          state [MAX_BLOCKS];
      int          writes [MAX_BLOCKS];
      int          strobes [MAX_BLOCKS];
      bit          changed [MAX_BLOCKS];
      bit          closed [MAX_BLOCKS];

      assign enable_pin = bench.dut.u_block_path.gen_part[p].gen_tuner[t].u_sram.u_macro.A_MEN;
      assign write_pin = bench.dut.u_block_path.gen_part[p].gen_tuner[t].u_sram.u_macro.A_WEN;

      initial begin
        for (int k = 0; k < MAX_BLOCKS; k++) begin
          writes[k] = 0;
          strobes[k] = 0;
          changed[k] = 1'b0;
          closed[k] = 1'b0;
        end
      end

      always @(posedge bench.smp_clk) begin
        int k;
        k = block_index[p];
        if (bench.driving && k >= 0 && k < MAX_BLOCKS) begin
          if (write_pin === 1'b1) strobes[k]++;
          if (enable_pin === 1'b1 && write_pin === 1'b1) writes[k]++;
          if (state[k] == BLOCK_OFF && enable_pin !== 1'b0 && write_pin === 1'b1)
            fail($sformatf("A_MEN of channel (%0d, %0d) is %b with A_WEN at sample %0d, while its block %0d is off",
                           p, t, enable_pin, bench.now_n, k));
        end

        // close the window of the block before and open the next
        if (bench.driving && block_start[p] === 1'b1) begin
          if (k >= 0 && k < MAX_BLOCKS) begin
            for (int w = 0; w < 512; w++) begin
              if (bench.dut.u_block_path.gen_part[p].gen_tuner[t].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] !== kept[w])
                changed[k] = 1'b1;
            end
            closed[k] = 1'b1;
            if (state[k] == BLOCK_OFF) begin
              if (changed[k])
                fail($sformatf("SRAM of channel (%0d, %0d) changed during its block %0d, which is off", p, t, k));
              if (strobes[k] < MIN_STROBES)
                fail($sformatf("channel (%0d, %0d) saw A_WEN in only %0d cycles of its block %0d", p, t, strobes[k], k));
              off_windows++;
              $display("probe: channel (%0d, %0d) block %0d off: A_WEN in %0d cycles, A_MEN low in each, contents kept",
                       p, t, k, strobes[k]);
            end
          end
          if (k + 1 < MAX_BLOCKS) begin
            state[k + 1] = expected(p, t, k + 1);
            for (int w = 0; w < 512; w++)
              kept[w] = bench.dut.u_block_path.gen_part[p].gen_tuner[t].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w];
          end
        end
      end
    end
  end

  // Judge every closed window once the blocks are sent
  task automatic judge();
    int aimed_off;
    aimed_off = 0;
    for (int b = 0; b < bench.block_total; b++) begin
      if (bench.block_either[b] && !bench.block_received[b] && bench.block_seq[b] < MAX_BLOCKS) begin
        int p;
        int t;
        int k;
        p = bench.block_tag[b] / 8;
        t = bench.block_tag[b] % 8;
        k = bench.block_seq[b];
        check_either(p, t, k);
        aimed_off++;
      end
    end
    $display("probe: %0d blocks off by the case and %0d aimed blocks not sent kept A_MEN low in every write",
             off_windows, aimed_off);
    if (off_windows == 0 || aimed_off == 0) fail("no block was off");
  endtask

  // Reach a channel's counters by constant indices
  task automatic check_either(input int p, input int t, input int k);
    int writes;
    int strobes;
    bit changed;
    bit closed;
    case ({p[1:0], t[1:0]})
      4'h0: begin writes = gen_part[0].gen_tuner[0].writes[k]; strobes = gen_part[0].gen_tuner[0].strobes[k]; changed = gen_part[0].gen_tuner[0].changed[k]; closed = gen_part[0].gen_tuner[0].closed[k]; end
      4'h1: begin writes = gen_part[0].gen_tuner[1].writes[k]; strobes = gen_part[0].gen_tuner[1].strobes[k]; changed = gen_part[0].gen_tuner[1].changed[k]; closed = gen_part[0].gen_tuner[1].closed[k]; end
      4'h2: begin writes = gen_part[0].gen_tuner[2].writes[k]; strobes = gen_part[0].gen_tuner[2].strobes[k]; changed = gen_part[0].gen_tuner[2].changed[k]; closed = gen_part[0].gen_tuner[2].closed[k]; end
      4'h3: begin writes = gen_part[0].gen_tuner[3].writes[k]; strobes = gen_part[0].gen_tuner[3].strobes[k]; changed = gen_part[0].gen_tuner[3].changed[k]; closed = gen_part[0].gen_tuner[3].closed[k]; end
      4'h4: begin writes = gen_part[1].gen_tuner[0].writes[k]; strobes = gen_part[1].gen_tuner[0].strobes[k]; changed = gen_part[1].gen_tuner[0].changed[k]; closed = gen_part[1].gen_tuner[0].closed[k]; end
      4'h5: begin writes = gen_part[1].gen_tuner[1].writes[k]; strobes = gen_part[1].gen_tuner[1].strobes[k]; changed = gen_part[1].gen_tuner[1].changed[k]; closed = gen_part[1].gen_tuner[1].closed[k]; end
      4'h6: begin writes = gen_part[1].gen_tuner[2].writes[k]; strobes = gen_part[1].gen_tuner[2].strobes[k]; changed = gen_part[1].gen_tuner[2].changed[k]; closed = gen_part[1].gen_tuner[2].closed[k]; end
      4'h7: begin writes = gen_part[1].gen_tuner[3].writes[k]; strobes = gen_part[1].gen_tuner[3].strobes[k]; changed = gen_part[1].gen_tuner[3].changed[k]; closed = gen_part[1].gen_tuner[3].closed[k]; end
      4'h8: begin writes = gen_part[2].gen_tuner[0].writes[k]; strobes = gen_part[2].gen_tuner[0].strobes[k]; changed = gen_part[2].gen_tuner[0].changed[k]; closed = gen_part[2].gen_tuner[0].closed[k]; end
      4'h9: begin writes = gen_part[2].gen_tuner[1].writes[k]; strobes = gen_part[2].gen_tuner[1].strobes[k]; changed = gen_part[2].gen_tuner[1].changed[k]; closed = gen_part[2].gen_tuner[1].closed[k]; end
      4'hA: begin writes = gen_part[2].gen_tuner[2].writes[k]; strobes = gen_part[2].gen_tuner[2].strobes[k]; changed = gen_part[2].gen_tuner[2].changed[k]; closed = gen_part[2].gen_tuner[2].closed[k]; end
      4'hB: begin writes = gen_part[2].gen_tuner[3].writes[k]; strobes = gen_part[2].gen_tuner[3].strobes[k]; changed = gen_part[2].gen_tuner[3].changed[k]; closed = gen_part[2].gen_tuner[3].closed[k]; end
      4'hC: begin writes = gen_part[3].gen_tuner[0].writes[k]; strobes = gen_part[3].gen_tuner[0].strobes[k]; changed = gen_part[3].gen_tuner[0].changed[k]; closed = gen_part[3].gen_tuner[0].closed[k]; end
      4'hD: begin writes = gen_part[3].gen_tuner[1].writes[k]; strobes = gen_part[3].gen_tuner[1].strobes[k]; changed = gen_part[3].gen_tuner[1].changed[k]; closed = gen_part[3].gen_tuner[1].closed[k]; end
      4'hE: begin writes = gen_part[3].gen_tuner[2].writes[k]; strobes = gen_part[3].gen_tuner[2].strobes[k]; changed = gen_part[3].gen_tuner[2].changed[k]; closed = gen_part[3].gen_tuner[2].closed[k]; end
      default: begin writes = gen_part[3].gen_tuner[3].writes[k]; strobes = gen_part[3].gen_tuner[3].strobes[k]; changed = gen_part[3].gen_tuner[3].changed[k]; closed = gen_part[3].gen_tuner[3].closed[k]; end
    endcase
    if (!closed) fail($sformatf("window of block %0d of channel (%0d, %0d) never closed", k, p, t));
    if (writes != 0)
      fail($sformatf("A_MEN of channel (%0d, %0d) was high with A_WEN in %0d cycles of its aimed block %0d, which was not sent",
                     p, t, writes, k));
    if (changed) fail($sformatf("SRAM of channel (%0d, %0d) changed during its aimed block %0d, which was not sent", p, t, k));
    if (strobes < MIN_STROBES)
      fail($sformatf("channel (%0d, %0d) saw A_WEN in only %0d cycles of its aimed block %0d", p, t, strobes, k));
    $display("probe: channel (%0d, %0d) block %0d aimed and not sent: A_WEN in %0d cycles, A_MEN low in each, contents kept",
             p, t, k, strobes);
  endtask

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

  // Report once every block of the case is sent
  always @(posedge bench.smp_clk) begin
    if (!failed && bench.driving && bench.now_n >= LAST_SAMPLE) begin
      judge();
`ifdef CHANNEL_ENABLE
      if (aimed != 2 || exact != 2)
        fail($sformatf("%0d aimed writes seen, %0d of them at the edge of a block start", aimed, exact));
`endif
      if (!failed) begin
        passed = 1'b1;
        $display("PROBE PASS");
        $finish(0);
      end
    end
  end

  final begin
    if (!failed && !passed) $display("PROBE FAIL the run ended before the probe's report");
  end

endmodule
