// Harness for the back of the IF partition

`timescale 1ns/1ps

module back_harness #(
  parameter int TUNERS = 4
);

  logic                   clk;
  logic                   rst_n;

  // Stimulus, one line per cycle
  logic                   in_valid;
  logic [2:0]             in_bin;
  logic [11:0]            in_re;
  logic [11:0]            in_im;
  logic                   in_odd;
  logic                   in_epoch;
  logic                   in_restart;
  logic                   in_apply;
  logic                   take;
  logic                   phase_error;
  logic                   reg_wr;
  logic [7:0]             reg_addr;
  logic [15:0]            reg_wdata;
  logic                   reg_apply;
  logic                   reader_go;

  logic [1:0]             reg_status;
  logic                   armed;
  logic                   apply_done;
  logic [16*12-1:0]       coef_shadow;
  logic [TUNERS*3-1:0]    sel_shadow;
  logic [TUNERS*32-1:0]   freq_shadow;
  logic [TUNERS*11-1:0]   thr_shadow;
  logic [TUNERS-1:0]      restart_shadow;

  logic [TUNERS-1:0]      hb_valid;
  logic [TUNERS*12-1:0]   hb_i;
  logic [TUNERS*12-1:0]   hb_q;
  logic                   hb_epoch;
  logic                   hb_restart;
  logic                   hb_apply;

  logic [5:0]             stat_addr;
  logic [31:0]            stat_rdata;
  logic                   stat_valid;
  logic                   stat_done;
  logic [TUNERS*4-1:0]    ch_data;
  logic                   ch_valid;
  logic                   ch_epoch;
  logic                   ch_restart;

  if_regs #(.TUNERS(TUNERS)) u_if_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_apply      (reg_apply),
    .reg_status     (reg_status),
    .take           (take),
    .apply_done     (apply_done),
    .armed          (armed),
    .coef_shadow    (coef_shadow),
    .sel_shadow     (sel_shadow),
    .freq_shadow    (freq_shadow),
    .thr_shadow     (thr_shadow),
    .restart_shadow (restart_shadow)
  );

  tuner_bank #(.TUNERS(TUNERS)) u_tuner_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .in_valid       (in_valid),
    .in_bin         (in_bin),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_odd         (in_odd),
    .in_epoch       (in_epoch),
    .in_restart     (in_restart),
    .in_apply       (in_apply),
    .sel_shadow     (sel_shadow),
    .freq_shadow    (freq_shadow),
    .restart_shadow (restart_shadow),
    .hb_valid       (hb_valid),
    .hb_i           (hb_i),
    .hb_q           (hb_q),
    .hb_epoch       (hb_epoch),
    .hb_restart     (hb_restart),
    .hb_apply       (hb_apply)
  );

  requant #(.TUNERS(TUNERS)) u_requant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .hb_valid    (hb_valid),
    .hb_i        (hb_i),
    .hb_q        (hb_q),
    .hb_epoch    (hb_epoch),
    .hb_restart  (hb_restart),
    .hb_apply    (hb_apply),
    .thr_shadow  (thr_shadow),
    .phase_error (phase_error),
    .stat_addr   (stat_addr),
    .stat_rdata  (stat_rdata),
    .stat_valid  (stat_valid),
    .stat_done   (stat_done),
    .ch_data     (ch_data),
    .ch_valid    (ch_valid),
    .ch_epoch    (ch_epoch),
    .ch_restart  (ch_restart),
    .apply_done  (apply_done)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // Snapshot reader: every address once, then release
  logic       reading;
  logic [6:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      read_count   <= '0;
      stat_addr    <= '0;
      stat_done    <= 1'b0;
    end else begin
      stat_done    <= 1'b0;
      if (!reading && stat_valid && reader_go && !stat_done) begin
        reading    <= 1'b1;
        read_count <= '0;
        stat_addr  <= '0;
      end else if (reading) begin
        if (read_count == 7'd63) begin
          reading   <= 1'b0;
          stat_done <= 1'b1;
        end
        read_count <= read_count + 7'd1;
        stat_addr  <= 6'(read_count + 7'd1);
      end
    end
  end

  integer stimulus;
  integer log;
  integer cycle;
  integer fields;
  integer v [15];

  initial begin
    stimulus = $fopen("stimulus.txt", "r");
    log      = $fopen("trace.txt", "w");
    rst_n    = 1'b0;
    {in_valid, in_bin, in_re, in_im, in_odd, in_epoch, in_restart, in_apply} = '0;
    {take, phase_error, reg_wr, reg_addr, reg_wdata, reg_apply, reader_go} = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    cycle = 0;
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                       v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9],
                       v[10], v[11], v[12], v[13], v[14]);
      if (fields != 15) begin
        break;
      end
      in_valid    = v[0][0];
      in_bin      = v[1][2:0];
      in_re       = v[2][11:0];
      in_im       = v[3][11:0];
      in_odd      = v[4][0];
      in_epoch    = v[5][0];
      in_restart  = v[6][0];
      in_apply    = v[7][0];
      take        = v[8][0];
      phase_error = v[9][0];
      reg_wr      = v[10][0];
      reg_addr    = v[11][7:0];
      reg_wdata   = v[12][15:0];
      reg_apply   = v[13][0];
      reader_go   = v[14][0];
      @(posedge clk);
      #1;
      cycle = cycle + 1;
      if (hb_valid[TUNERS-1]) begin
        for (int t = 0; t < TUNERS; t++) begin
          $fdisplay(log, "H %0d %0d %0d", t, $signed(hb_i[12*t +: 12]), $signed(hb_q[12*t +: 12]));
        end
      end
      if (ch_valid) begin
        $fdisplay(log, "C %0d %0d %0d %0d", cycle, ch_data, ch_epoch, ch_restart);
      end
      if (reading) begin
        $fdisplay(log, "S %0d %0d", stat_addr, stat_rdata);
      end
      if (apply_done) begin
        $fdisplay(log, "A %0d %0d", cycle, reg_status);
      end
      if (take) begin
        $fdisplay(log, "T %0d %0d", cycle, reg_status);
      end
    end
    $fdisplay(log, "R %0d %0d", restart_shadow, reg_status);
    $fclose(log);
    $finish;
  end

endmodule
