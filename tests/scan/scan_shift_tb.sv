// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths and the state of every flop, generated from the chain file
  `include "scan_chains.svh"

  localparam int SNAPSHOTS = 24;
  localparam int CYCLES = 2 * MAX_LENGTH + SNAPSHOTS;

  logic       clock;
  logic       reset_n;
  logic       scan_en;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  bit         pattern [CHAINS][CYCLES];
  int         compared;
  int         mismatches;
  int         seed;

  `SCAN_DUT dut (
`ifdef SCAN_LINK_CLOCK
    .lnk_clk   (clock),
    .lnk_rst_n (reset_n),
`endif
    .smp_clk   (clock),
    .smp_rst_n (reset_n),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clock at 25 MHz, driving every clock port in phase
  initial begin
    clock = 1'b0;
    forever #20 clock = ~clock;
  end

  // Report a mismatch, the first few in full
  task automatic mismatch(input string what, input int chain, input int where, input bit expected, input bit seen);
    mismatches++;
    if (mismatches <= 10) begin
      $display("scan: MISMATCH on chain %0d, %s %0d: expected %0d, got %0d", chain, what, where, expected, seen);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d is %0d flops long", k, CHAIN_LENGTH[k]);
      for (int c = 0; c < CYCLES; c++) begin
        pattern[k][c] = 1'($urandom);
      end
    end

    // Hold the resets off and shift from the first edge on
    reset_n = 1'b1;
    scan_en = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end

    // After edge c the last flop of a chain of length L holds the bit driven before edge c - L + 1
    for (int c = 0; c < CYCLES - 1; c++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (c - CHAIN_LENGTH[k] + 1 >= 0) begin
          compared++;
          if (scan_out[k] !== pattern[k][c - CHAIN_LENGTH[k] + 1]) begin
            mismatch("scan_out in cycle", k, c, pattern[k][c - CHAIN_LENGTH[k] + 1], scan_out[k]);
          end
        end
        scan_in[k] = pattern[k][c + 1];
      end

      // Over the last cycles every flop holds the bit that the chain file puts at its position
      if (c >= CYCLES - 1 - SNAPSHOTS) begin
        for (int k = 0; k < CHAINS; k++) begin
          for (int p = 1; p <= CHAIN_LENGTH[k]; p++) begin
            compared++;
            if (chain_state[k][p - 1] !== pattern[k][c - p + 1]) begin
              mismatch("flop at position", k, p, pattern[k][c - p + 1], chain_state[k][p - 1]);
            end
          end
        end
      end
      if (c % 1000 == 999) begin
        $display("scan: %0d of %0d shift cycles, %0d bits compared, %0d mismatches", c + 1, CYCLES - 1, compared, mismatches);
      end
    end

    $display("scan: %0d bits compared over %0d chains, %0d mismatches", compared, CHAINS, mismatches);

    if (mismatches == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "scan: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
