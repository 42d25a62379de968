// Harness for the front of the IF partition

`timescale 1ns/1ps

module front_harness;

  localparam int MAX_CYCLES = 65536;

  logic              clk;
  logic              rst_n;
  logic [7:0]        if_i;
  logic [7:0]        if_q;
  logic              if_epoch;
  logic              armed;
  logic [16*12-1:0]  coef_shadow;
  logic              take;
  logic              phase_error;
  logic [7:0]        al_i;
  logic [7:0]        al_q;
  logic [2:0]        al_branch;
  logic              al_odd;
  logic              al_epoch;
  logic              al_restart;
  logic              al_apply;
  logic [11:0]       pfb_i;
  logic [11:0]       pfb_q;
  logic [2:0]        pfb_branch;
  logic              pfb_odd;
  logic              pfb_epoch;
  logic              pfb_restart;
  logic              pfb_apply;
  logic              fft_valid;
  logic [2:0]        fft_bin;
  logic [11:0]       fft_re;
  logic [11:0]       fft_im;
  logic              fft_odd;
  logic              fft_epoch;
  logic              fft_restart;
  logic              fft_apply;

  logic [47:0]       stimulus [MAX_CYCLES];
  logic              direct;
  logic [11:0]       fft_in_i;
  logic [11:0]       fft_in_q;
  logic [16*12-1:0]  sets [16];
  string             stimulus_file;
  string             sets_file;
  int                cycles;
  int                cycle_count;

  if_align u_align (
    .clk         (clk),
    .rst_n       (rst_n),
    .if_i        (if_i),
    .if_q        (if_q),
    .if_epoch    (if_epoch),
    .armed       (armed),
    .take        (take),
    .phase_error (phase_error),
    .al_i        (al_i),
    .al_q        (al_q),
    .al_branch   (al_branch),
    .al_odd      (al_odd),
    .al_epoch    (al_epoch),
    .al_restart  (al_restart),
    .al_apply    (al_apply)
  );

  pfb u_pfb (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_i        (al_i),
    .in_q        (al_q),
    .in_branch   (al_branch),
    .in_odd      (al_odd),
    .in_epoch    (al_epoch),
    .in_restart  (al_restart),
    .in_apply    (al_apply),
    .coef_shadow (coef_shadow),
    .out_i       (pfb_i),
    .out_q       (pfb_q),
    .out_branch  (pfb_branch),
    .out_odd     (pfb_odd),
    .out_epoch   (pfb_epoch),
    .out_restart (pfb_restart),
    .out_apply   (pfb_apply)
  );

  fft8 u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_i        (fft_in_i),
    .in_q        (fft_in_q),
    .in_branch   (pfb_branch),
    .in_odd      (pfb_odd),
    .in_epoch    (pfb_epoch),
    .in_restart  (pfb_restart),
    .in_apply    (pfb_apply),
    .out_valid   (fft_valid),
    .out_bin     (fft_bin),
    .out_re      (fft_re),
    .out_im      (fft_im),
    .out_odd     (fft_odd),
    .out_epoch   (fft_epoch),
    .out_restart (fft_restart),
    .out_apply   (fft_apply)
  );

  // Feed the FFT from the stimulus instead of the filter to reach its corner cases
  assign fft_in_i = direct ? stimulus[cycle_count][47:36] : pfb_i;
  assign fft_in_q = direct ? stimulus[cycle_count][35:24] : pfb_q;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Drive stimulus word c into the pins so that the input register holds it in cycle c.
  // Word layout: fft_re[47:36] fft_im[35:24] i[23:16] q[15:8] epoch[7] armed[6] set[3:0]; armed and the set act in cycle c.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $fatal(1, "no +stimulus file");
    end
    if (!$value$plusargs("sets=%s", sets_file)) begin
      $fatal(1, "no +sets file");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    direct = $test$plusargs("direct");
    cycle_count = 0;
    $readmemh(stimulus_file, stimulus);
    $readmemh(sets_file, sets);
    // Pulse the reset so that every register sees its falling edge
    rst_n       = 1'b1;
    #1;
    rst_n       = 1'b0;
    if_i        = '0;
    if_q        = '0;
    if_epoch    = 1'b0;
    armed       = 1'b0;
    coef_shadow = sets[0];
    repeat (3) @(posedge clk);
    #2;
    rst_n    = 1'b1;
    if_i     = stimulus[0][23:16];
    if_q     = stimulus[0][15:8];
    if_epoch = stimulus[0][7];
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #1;
      cycle_count = c;
      armed       = stimulus[c][6];
      coef_shadow = sets[stimulus[c][3:0]];
      if_i        = stimulus[c+1][23:16];
      if_q        = stimulus[c+1][15:8];
      if_epoch    = stimulus[c+1][7];
      #2;
      $display("%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               c, take, phase_error,
               al_i, al_q, al_branch, al_odd, al_epoch, al_restart, al_apply,
               pfb_i, pfb_q, pfb_branch, pfb_odd, pfb_epoch, pfb_restart, pfb_apply,
               fft_valid, fft_bin, fft_re, fft_im, fft_odd, fft_epoch, fft_restart, fft_apply);
    end
    $display("DONE");
    $finish;
  end

endmodule
