// Flop timing window check

`timescale 1ns/1ps

module flop_check #(
  parameter string NAME      = "",
  parameter real   SETUP     = 0.0,
  parameter real   HOLD      = 0.0,
  parameter real   RECOVERY  = 0.0,
  parameter real   REMOVAL   = 0.0,
  parameter bit    SYNC_DATA = 1'b0,
  parameter bit    SYNC_RESET = 1'b0,
  parameter real   CLOCK_TO_Q = 0.25
) (
  input  logic enable,
  input  logic clk,
  input  logic d,
  input  logic q,
  input  logic reset_n,
  output logic unknown
);

  initial unknown = 1'b0;

  realtime last_clock = -1.0e6;
  realtime last_data  = -1.0e6;
  realtime last_release = -1.0e6;

  // Mark the flop unknown until its next clean edge, as the cell model's
  // notifier would, because Icarus does not run the model's timing checks.
  // The violation is reported at that edge, unless a reset has cleared the
  // flop first.
  string pending = "";

  task automatic report(input string check, input realtime gap);
    if (pending == "") begin
      pending = $sformatf("VIOLATION %s %s at %0.3f ns, %0.3f ns from the edge", check, NAME, $realtime, gap);
    end
    unknown <= #(CLOCK_TO_Q) 1'b1;
  endtask

  always @(negedge reset_n) begin
    pending = "";
    unknown <= 1'b0;
  end

  // Check setup and recovery at the clock edge
  always @(posedge clk) begin
    if (pending != "") begin
      $display("%s", pending);
      pending = "";
      unknown <= #(CLOCK_TO_Q) 1'b0;
    end
    if (enable && reset_n === 1'b1) begin
      if (!SYNC_DATA && $realtime - last_data < SETUP && $realtime - last_data > -HOLD) begin
        report("setup", $realtime - last_data);
      end
      if (!SYNC_RESET && $realtime - last_release < RECOVERY && $realtime - last_release > -REMOVAL) begin
        report("recovery", $realtime - last_release);
      end
    end
    // Report an unknown entering a known register; a register without reset
    // may hold X until it is first written
    if (enable && (clk === 1'bx || d === 1'bx) && q !== 1'bx && reset_n === 1'b1 && !SYNC_DATA) begin
      $display("VIOLATION unknown %s at %0.3f ns, clock or data is X", NAME, $realtime);
    end
    last_clock = $realtime;
  end

  // Check hold after the clock edge
  always @(d) begin
    if (enable && reset_n === 1'b1 && !SYNC_DATA &&
        $realtime - last_clock < HOLD && $realtime - last_clock > -SETUP) begin
      report("hold", $realtime - last_clock);
    end
    last_data = $realtime;
  end

  // Check removal after the clock edge
  always @(posedge reset_n) begin
    if (enable && !SYNC_RESET && $realtime - last_clock < REMOVAL && $realtime - last_clock > -RECOVERY) begin
      report("removal", $realtime - last_clock);
    end
    last_release = $realtime;
  end

endmodule
