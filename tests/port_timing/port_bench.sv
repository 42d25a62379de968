// Port timing of the channel bank

`timescale 1ns/1ps

module port_bench;

  parameter int TUNERS = 4;
  localparam int NW = 11 + 9 * TUNERS;  // words of a statistics packet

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
  logic        m_axis_tready = 1'b1;
  logic [15:0] cfg_data = '0;
  logic        cfg_first = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [7:0]  scan_out;

  dbbc_bank #(.TUNERS(TUNERS)) dut (
    .smp_clk (smp_clk), .smp_rst_n (smp_rst_n), .lnk_clk (lnk_clk), .lnk_rst_n (lnk_rst_n),
    .if0_i (if_i[0]), .if0_q (if_q[0]), .if0_epoch (if_epoch[0]),
    .if1_i (if_i[1]), .if1_q (if_q[1]), .if1_epoch (if_epoch[1]),
    .if2_i (if_i[2]), .if2_q (if_q[2]), .if2_epoch (if_epoch[2]),
    .if3_i (if_i[3]), .if3_q (if_q[3]), .if3_epoch (if_epoch[3]),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cfg_data (cfg_data), .cfg_first (cfg_first), .cfg_valid (cfg_valid), .cfg_ready (cfg_ready),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'h00), .scan_out (scan_out)
  );

  // Run the clocks
  real smp_period = 8.334;
  real lnk_period = 16.0;
  real lnk_phase = 3.1;
  real smp_half;
  real lnk_half;

  initial begin
    smp_half = smp_period / 2.0;
    forever #(smp_half) smp_clk = ~smp_clk;
  end

  initial begin
    if (!$value$plusargs("lnk_phase=%f", lnk_phase)) lnk_phase = 3.1;
    lnk_half = lnk_period / 2.0;
    #(lnk_phase);
    forever #(lnk_half) lnk_clk = ~lnk_clk;
  end

  string test;
  int seed = 1;

  // Drive the IF inputs
  bit driving = 1'b0;
  int sample_n = 0;
  int marks [4][$];
  real mark_edge [4][$];
  logic [31:0] noise = 32'h1234_5678;
  int first_k = 0;
  int edges_after = 0;
  bit counting = 1'b0;

  always @(posedge smp_clk) if (counting) edges_after++;

  always @(negedge smp_clk) begin
    for (int k = 0; k < 4; k++) begin
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;
      if_i[k] = driving ? 8'(noise[7:0] >> 2) : 8'd0;
      if_q[k] = driving ? 8'(noise[15:8] >> 2) : 8'd0;
      if (!(k == 0 && first_k > 0)) if_epoch[k] = 1'b0;
      if (driving) begin
        foreach (marks[k][i]) begin
          if (marks[k][i] == sample_n) begin
            if_epoch[k] = 1'b1;
            mark_edge[k].push_back($realtime + smp_half);
          end
        end
      end
    end
    if (driving) sample_n++;
  end

  // Input sample n is driven after the falling edge that follows edge0
  function automatic real sample_edge(input int n, input real edge0);
    return edge0 + (n + 1) * smp_period;
  endfunction

  // Watch the stream
  real ready_edge [$];
  int  ready_low_from = -1;
  int  ready_low_cycles = 0;
  int  words_in_packet = 0;
  bit  in_packet = 1'b0;
  real packet_valid_edge [$];
  logic [31:0] packet_head [$];
  int  packet_type [$];
  int  packet_tag [$];
  real transfer_time [$];
  int  transfer_word [$];
  int  stall_after_word = -1;
  int  stall_cycles = 0;
  int  stall_left = 0;
  int  stall_done = 0;
  real stall_random = 0.0;

  always @(negedge smp_clk) begin
    // Stall the stream after a chosen word of the first statistics packet
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = (stall_left == 0);
    end else if (stall_random > 0.0) begin
      m_axis_tready = ($urandom % 1000) >= int'(stall_random * 1000.0);
    end
    if (m_axis_tvalid === 1'b1 && !in_packet) begin
      in_packet = 1'b1;
      words_in_packet = 0;
      // The first word is on the pins at the next rising edge
      packet_valid_edge.push_back($realtime + smp_half);
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (words_in_packet == 1) begin
        packet_type.push_back(int'(m_axis_tdata[31:24]));
        packet_tag.push_back(int'(m_axis_tdata[23:16]));
      end
      transfer_time.push_back($realtime + smp_half);
      transfer_word.push_back(words_in_packet);
      words_in_packet++;
      if (!stall_done && stall_after_word >= 0 && packet_type.size() > 0 && packet_type[0] == 2 &&
          words_in_packet == stall_after_word + 1) begin
        stall_done = 1;
        stall_left = stall_cycles;
        if (stall_cycles > 0) m_axis_tready = 1'b0;
      end
      if (m_axis_tlast) in_packet = 1'b0;
    end
  end

  // Send link words; the handshake is the next rising edge after a negedge that sees ready
  real handshake [$];

  task automatic link_word(input logic first, input logic [15:0] data);
    @(negedge lnk_clk);
    cfg_valid = 1'b1;
    cfg_first = first;
    cfg_data = data;
    while (cfg_ready !== 1'b1) @(negedge lnk_clk);
    handshake.push_back($realtime + lnk_half);
    @(negedge lnk_clk);
    cfg_valid = 1'b0;
    cfg_first = 1'b0;
  endtask

  task automatic link_write(input int target, input int addr, input int data);
    link_word(1'b1, 16'(16'h1000 | (target << 8) | addr));
    link_word(1'b0, 16'(data));
  endtask

  task automatic link_arm(input int target);
    link_word(1'b1, 16'(16'h2000 | (target << 8)));
  endtask

  task automatic start_at(input real when);
    #(when - $realtime);
  endtask

  // Reset both domains and start the samples on a sample-clock edge
  real edge0;

  task automatic boot();
    smp_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    #200.0;
    lnk_rst_n = 1'b1;
    #30.0;
    smp_rst_n = 1'b1;
    repeat (10) @(posedge smp_clk);
    @(negedge smp_clk);
    #0.001;
    driving = 1'b1;
    sample_n = 0;
    edge0 = $realtime - 0.001 + smp_half;
  endtask

  function automatic real cycles(input real a, input real b);
    return (b - a) / smp_period;
  endfunction

  // Internal probes, sampled at the falling edge
  logic [3:0] take;
  logic [3:0] flight;
  logic [3:0] stat_done_top;
  logic [3:0] valid_lock;
  logic       parser_pop;
  logic       arbiter_sending;

  assign take[0] = dut.u_if0.u_if_align.take;
  assign take[1] = dut.u_if1.u_if_align.take;
  assign take[2] = dut.u_if2.u_if_align.take;
  assign take[3] = dut.u_if3.u_if_align.take;
  assign flight = {dut.reg_status[7], dut.reg_status[5], dut.reg_status[3], dut.reg_status[1]};
  assign stat_done_top = dut.stat_done;
  assign valid_lock = dut.stat_valid;
  assign parser_pop = dut.u_cfg_link.u_parser.word_pop;
  assign arbiter_sending = dut.u_block_path.u_arbiter.sending;

  real take_time [$];
  real flight_fall [$];
  real flight_rise [$];
  real done_time [$];
  real pop_time [$];
  real sending_fall [$];
  int  sending_fall_words [$];
  int  done_words [$];
  logic [3:0] flight_last = '0;
  logic arbiter_last = 1'b0;

  always @(negedge smp_clk) begin
    if (take[0] === 1'b1) take_time.push_back($realtime - smp_half);
    if (flight[0] === 1'b1 && flight_last[0] === 1'b0) flight_rise.push_back($realtime - smp_half);
    if (flight[0] === 1'b0 && flight_last[0] === 1'b1) flight_fall.push_back($realtime - smp_half);
    flight_last = flight;
    if (stat_done_top[0] === 1'b1) begin
      done_time.push_back($realtime - smp_half);
      done_words.push_back(transfer_time.size());
    end
    if (parser_pop === 1'b1) pop_time.push_back($realtime + smp_half);
    if (arbiter_last === 1'b1 && arbiter_sending === 1'b0) begin
      sending_fall.push_back($realtime - smp_half);
      sending_fall_words.push_back(transfer_time.size());
    end
    arbiter_last = arbiter_sending;
  end

  // First sample after a sample-domain reset
  task automatic test_first();
    real offset;
    int k;
    int seen;
    int edges;
    if (!$value$plusargs("offset=%f", offset)) offset = 1.0;
    if (!$value$plusargs("k=%d", k)) k = 3;
    smp_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    #200.0;
    lnk_rst_n = 1'b1;
    @(posedge smp_clk);
    #(smp_period - offset);
    first_k = k;
    smp_rst_n = 1'b1;
    if (k > 1) begin
      repeat (k - 1) @(posedge smp_clk);
      #1.0;
    end
    if_epoch[0] = 1'b1;
    @(posedge smp_clk);
    #1.0;
    if_epoch[0] = 1'b0;
    seen = 0;
    repeat (400) begin
      @(negedge smp_clk);
      if (dut.ch_epoch[0] === 1'b1) seen++;
    end
    $display("FIRST offset_before_edge=%0.3f k=%0d marker_taken=%0d", offset, k, seen);
  endtask

  // Input to stream for statistics and data packets, each partition apart
  task automatic test_latency();
    int m0;
    if (!$value$plusargs("m0=%d", m0)) m0 = 40;
    boot();
    for (int p = 0; p < 4; p++) begin
      marks[p].push_back(m0 + 3000 * p);
      marks[p].push_back(m0 + 3000 * p + 1024);
    end
    while (packet_type.size() < 20) @(negedge smp_clk);
    for (int i = 0; i < 20; i++) begin
      int p;
      real edge_in;
      p = packet_tag[i] >> 3;
      if (packet_type[i] == 2) begin
        p = packet_tag[i];
        edge_in = mark_edge[p][1];
      end else begin
        edge_in = sample_edge(m0 + 3000 * p + 16 * 2047 + 7, edge0);
      end
      $display("LATENCY m0=%0d type=%0d tag=%0d cycles=%0.3f", m0, packet_type[i], packet_tag[i],
               cycles(edge_in, packet_valid_edge[i]));
    end
  endtask

  function automatic int words_after(input real t);
    int n;
    n = 0;
    for (int i = 0; i < NW; i++) if (transfer_time[i] > t + 0.01) n++;
    return n;
  endfunction

  // Release of the snapshot against the words of its packet on a stalled stream
  task automatic test_stall();
    int resume;
    int third;
    if (!$value$plusargs("stall_word=%d", stall_after_word)) stall_after_word = -1;
    if (!$value$plusargs("stall_cycles=%d", stall_cycles)) stall_cycles = 0;
    if (!$value$plusargs("random=%f", stall_random)) stall_random = 0.0;
    if (!$value$plusargs("third=%d", third)) third = 0;
    boot();
    marks[0].push_back(40);
    marks[0].push_back(40 + 1024);
    if (third > 0) marks[0].push_back(40 + third);
    while (done_time.size() < 1 || sending_fall.size() < 1) @(negedge smp_clk);
    while (transfer_time.size() < NW) @(negedge smp_clk);
    repeat (300) @(negedge smp_clk);
    stall_random = 0.0;
    m_axis_tready = 1'b1;
    repeat (100) @(negedge smp_clk);
    begin
      int n;
      real first_after;
      n = 0;
      for (int i = 0; i < NW; i++) if (transfer_time[i] <= done_time[0] + 0.01) n++;
      // Words transferred before the release, and the release against each later transfer
      $display("STALL word=%0d cycles=%0d random=%0.2f released_after_words=%0d release_to_last_transfer=%0.3f release_to_word42_transfer=%0.3f choice_words_left=%0d",
               stall_after_word, stall_cycles, stall_random, n,
               cycles(done_time[0], transfer_time[NW - 1]), cycles(done_time[0], transfer_time[NW - 5]),
               words_after(sending_fall[0]));
      $display("STALLT release_minus_word34_transfer=%0.3f word42_transfer_minus_release=%0.3f",
               cycles(transfer_time[NW - 13], done_time[0]), cycles(done_time[0], transfer_time[NW - 5]));
      if (third > 0) begin
        $display("OVERRUN third=%0d marker_edge_minus_release=%0.3f overruns=%0d",
                 third, cycles(done_time[0], mark_edge[0][2]), int'(dut.u_if0.u_requant.overruns));
      end
    end
  endtask

  // Link word against a marker or a block start
  task automatic test_window();
    string kind;
    real send;
    real edge_ref;
    int outcome;
    if (!$value$plusargs("kind=%s", kind)) kind = "arm";
    if (!$value$plusargs("send=%f", send)) send = 0.0;
    boot();
    marks[0].push_back(200);
    marks[0].push_back(200 + 1024);
    marks[0].push_back(200 + 2048);
    // Presets and an early arm where needed
    if (kind == "load") begin
      link_write(8, 0, 16'h5678);
      link_write(8, 1, 16'h1234);
    end
    if (kind == "cancel") begin
      start_at(sample_edge(200 + 200, edge0));
      link_arm(0);
    end
    if (kind == "enable") edge_ref = sample_edge(200 + 7, edge0);
    else edge_ref = sample_edge(200 + 1024, edge0);
    handshake.delete();
    start_at(edge_ref + send);
    if (kind == "arm") link_arm(0);
    else if (kind == "cancel") link_write(0, 8'h13, 20);
    else if (kind == "load") link_write(8, 8, 1);
    else link_write(8, 9, 16'hFFFE);
    while (sample_n < 200 + 2048 + 600) @(negedge smp_clk);
    outcome = -1;
    if (kind == "arm" || kind == "cancel") begin
      outcome = 0;
      foreach (take_time[i]) if (take_time[i] > edge_ref - 1.0 && take_time[i] < edge_ref + 20 * smp_period) outcome = 1;
    end else if (kind == "load") begin
      logic [31:0] count;
      count = dut.u_block_path.gen_part[0].u_timebase.epoch_count;
      outcome = (count == 32'h1234_5679) ? 1 : (count == 32'h1234_5678) ? 0 : 9;
    end else begin
      outcome = dut.u_block_path.gen_part[0].gen_tuner[0].active ? 0 : 1;
    end
    // Cycles from the handshake of the word that acts to the reference input edge
    $display("WINDOW kind=%s phase=%0.3f send=%0.3f edge_minus_handshake=%0.3f acted=%0d",
             kind, lnk_phase, send, cycles(handshake[handshake.size() - 1], edge_ref), outcome);
  endtask

  // Parser time per packet in a blocked burst
  task automatic test_rate();
    boot();
    repeat (20) @(negedge smp_clk);
    fork
      begin
        for (int i = 0; i < 6; i++) link_arm(0);
        for (int i = 0; i < 4; i++) begin
          link_arm(0);
          link_write(0, 8'h13, 20 + i);
        end
        for (int i = 0; i < 6; i++) link_write(0, 8'h13, 30 + i);
      end
    join
    repeat (400) @(negedge smp_clk);
    for (int i = 1; i < pop_time.size(); i++) begin
      $display("RATE pop=%0d gap=%0.3f", i, cycles(pop_time[i - 1], pop_time[i]));
    end
  endtask

  // Change in flight from the marker's input edge
  task automatic test_flight();
    boot();
    link_arm(0);
    marks[0].push_back(40);
    marks[0].push_back(40 + 1024);
    marks[0].push_back(40 + 2048 + 5);
    marks[0].push_back(40 + 2048 + 5 + 1027);
    marks[0].push_back(40 + 2048 + 5 + 1027 + 3);
    start_at(sample_edge(40 + 300, edge0));
    link_arm(0);
    start_at(sample_edge(40 + 1024 + 300, edge0));
    link_arm(0);
    start_at(sample_edge(40 + 2048 + 300, edge0));
    link_arm(0);
    while (sample_n < 40 + 2048 + 1100 + 400) @(negedge smp_clk);
    foreach (flight_fall[i]) begin
      real marker;
      marker = mark_edge[0][i];
      $display("FLIGHT change=%0d marker_to_rise=%0.3f marker_to_fall=%0.3f from_next_marker=%0.3f", i,
               cycles(marker, flight_rise[i]), cycles(marker, flight_fall[i]),
               cycles(mark_edge[0][i + 1], flight_fall[i]));
    end
  endtask

  // Link readiness around resets
  task automatic test_reset();
    int trials;
    real pulse;
    if (!$value$plusargs("trials=%d", trials)) trials = 100;
    if (!$value$plusargs("pulse=%f", pulse)) pulse = 128.0;
    smp_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    for (int trial = 0; trial < trials; trial++) begin
      real a;
      real b;
      real later;
      real t0;
      real fall;
      int  pops;
      logic [15:0] enables;
      int  taken_in_window;
      real window_handshake [$];
      // Release both in a random order and phase
      smp_rst_n = 1'b0;
      lnk_rst_n = 1'b0;
      #(pulse);
      a = real'($urandom % 40000) / 1000.0;
      b = real'($urandom % 40000) / 1000.0;
      fork
        begin #(a); lnk_rst_n = 1'b1; end
        begin #(b); smp_rst_n = 1'b1; end
      join
      later = $realtime;
      while (cfg_ready !== 1'b1) #0.01;
      $display("RESET both lnk_first_by=%0.3f ready_after_later_release_lnk_cycles=%0.3f",
               b - a, ($realtime - later) / lnk_period);
      #(real'($urandom % 50000) / 1000.0 + 50.0);

      // Sample-domain reset alone, with the link sending top writes until cfg_ready falls
      window_handshake.delete();
      fork
        begin
          #(real'($urandom % 40000) / 1000.0);
          t0 = $realtime;
          smp_rst_n = 1'b0;
          while (cfg_ready === 1'b1) #0.01;
          fall = $realtime;
          #(pulse - ($realtime - t0));
          smp_rst_n = 1'b1;
        end
        begin
          int w;
          w = 0;
          @(negedge lnk_clk);
          while (cfg_ready === 1'b1) begin
            cfg_valid = 1'b1;
            cfg_first = (w % 2 == 0);
            cfg_data = (w % 2 == 0) ? 16'h1809 : 16'h1234;
            window_handshake.push_back($realtime + lnk_half);
            @(negedge lnk_clk);
            w++;
          end
          cfg_valid = 1'b0;
          cfg_first = 1'b0;
        end
      join
      while (cfg_ready !== 1'b1) #0.01;
      later = $realtime;
      pops = 0;
      repeat (200) begin
        @(negedge smp_clk);
        if (parser_pop === 1'b1) pops++;
      end
      enables = dut.channel_enable;
      taken_in_window = 0;
      foreach (window_handshake[i]) if (window_handshake[i] > t0) taken_in_window++;
      $display("RESET smp_alone ready_fall_lnk_cycles=%0.3f ready_after_release_lnk_cycles=%0.3f words_taken_in_reset=%0d stale_pops=%0d enables=%h",
               (fall - t0) / lnk_period, (later - t0 - pulse) / lnk_period, taken_in_window, pops, enables);

      // Link-domain reset alone, with words waiting in the FIFO behind a run of arms
      fork
        begin
          for (int i = 0; i < 7; i++) link_arm(0);
        end
      join
      #(real'($urandom % 20000) / 1000.0);
      t0 = $realtime;
      lnk_rst_n = 1'b0;
      #(pulse);
      lnk_rst_n = 1'b1;
      later = $realtime;
      while (cfg_ready !== 1'b1) #0.01;
      fall = $realtime;
      pops = 0;
      repeat (200) begin
        @(negedge smp_clk);
        if (parser_pop === 1'b1) pops++;
      end
      $display("RESET lnk_alone ready_after_release_lnk_cycles=%0.3f stale_pops=%0d",
               (fall - later) / lnk_period, pops);

      // Sample-domain reset alone, with words waiting in the FIFO behind a run of arms
      for (int i = 0; i < 7; i++) link_arm(0);
      #(real'($urandom % 20000) / 1000.0);
      smp_rst_n = 1'b0;
      #(pulse);
      smp_rst_n = 1'b1;
      while (cfg_ready !== 1'b1) #0.01;
      pops = 0;
      repeat (200) begin
        @(negedge smp_clk);
        if (parser_pop === 1'b1) pops++;
      end
      $display("RESET smp_alone_full stale_pops=%0d", pops);
    end
  endtask


  // Link-domain reset against a packet that the parser has read
  task automatic test_linkreset();
    logic [10:0] thr;
    boot();
    repeat (20) @(negedge smp_clk);
    // WRITE waiting for its cancel
    link_arm(0);
    repeat (40) @(negedge smp_clk);
    link_write(0, 8'h13, 16'd77);
    wait (dut.u_cfg_link.u_parser.state == 2);
    lnk_rst_n = 1'b0;
    #128.0;
    lnk_rst_n = 1'b1;
    repeat (60) @(negedge smp_clk);
    thr = dut.u_if0.u_if_regs.g_tuner[0].thr;
    $display("LINKRESET write_in_cancel thr0=%0d (77 if completed)", thr);
    // WRITE of which the parser holds only the first word
    while (cfg_ready !== 1'b1) @(negedge lnk_clk);
    link_word(1'b1, 16'h1013);
    wait (dut.u_cfg_link.u_parser.have_header == 1'b1);
    lnk_rst_n = 1'b0;
    #128.0;
    lnk_rst_n = 1'b1;
    repeat (10) @(negedge lnk_clk);
    while (cfg_ready !== 1'b1) @(negedge lnk_clk);
    link_word(1'b0, 16'd99);
    repeat (60) @(negedge smp_clk);
    thr = dut.u_if0.u_if_regs.g_tuner[0].thr;
    $display("LINKRESET header_only thr0=%0d (77 if dropped, 99 if completed)", thr);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "first";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("bench: test %s", test);
    case (test)
      "first":   test_first();
      "latency": test_latency();
      "stall":   test_stall();
      "window":  test_window();
      "rate":    test_rate();
      "flight":  test_flight();
      "reset":   test_reset();
      "linkreset": test_linkreset();
      default:   $display("bench: unknown test");
    endcase
    $display("bench: done");
    $finish(0);
  end

  initial begin
    #5ms;
    $display("bench: time-out");
    $finish(0);
  end

endmodule
