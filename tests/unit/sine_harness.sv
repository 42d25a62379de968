// Harness for the NCO sine table

`timescale 1ns/1ps

module sine_harness;

  logic              clk;
  logic              rst_n;
  logic [7:0]        phase;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;

  sine_table u_sine_table (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // Sweep every phase, the table answers two cycles later
  initial begin
    rst_n = 1'b0;
    phase = '0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int p = 0; p < 257; p++) begin
      phase = 8'(p);
      @(posedge clk);
      #1;
      if (p >= 1) begin
        $display("P %0d %0d %0d", p - 1, sine, cosine);
      end
    end
    $finish;
  end

endmodule
