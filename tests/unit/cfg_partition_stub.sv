// Partition register stub

module cfg_partition_stub #(
  parameter int FLIGHT_CYCLES = 140
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        reg_apply,
  input  logic        marker,
  output logic [1:0]  reg_status,

  // observation
  output logic        armed,
  output logic        in_flight,
  output logic        shadow_write,
  output logic [7:0]  shadow_addr,
  output logic [15:0] shadow_data,
  output int          writes,
  output int          cancels,
  output int          arms,
  output int          takes,
  output int          violations,
  output logic [7:0]  last_addr,
  output logic [15:0] last_data
);

  logic        pin_wr;
  logic [7:0]  pin_addr;
  logic [15:0] pin_wdata;
  logic        pin_apply;
  logic [1:0]  status_inner;
  logic        take;
  int          flight_count;

  assign take         = marker & armed;
  assign shadow_write = pin_wr;
  assign shadow_addr  = pin_addr;
  assign shadow_data  = pin_wdata;

  // Register the pins as the partition does
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_wr    <= 1'b0;
      pin_addr  <= '0;
      pin_wdata <= '0;
      pin_apply <= 1'b0;
    end else begin
      pin_wr    <= reg_wr;
      pin_addr  <= reg_addr;
      pin_wdata <= reg_wdata;
      pin_apply <= reg_apply;
    end
  end

  // Arm, cancel, take and apply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      in_flight    <= 1'b0;
      flight_count <= 0;
    end else begin
      if (take) begin
        armed        <= 1'b0;
        in_flight    <= 1'b1;
        flight_count <= FLIGHT_CYCLES;
      end else if (pin_apply) begin
        armed <= pin_wdata[0];
      end

      if (!take && in_flight) begin
        if (flight_count == 1) begin
          in_flight <= 1'b0;
        end
        flight_count <= flight_count - 1;
      end
    end
  end

  // Return the status through two registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_inner <= '0;
      reg_status   <= '0;
    end else begin
      status_inner <= {in_flight, armed};
      reg_status   <= status_inner;
    end
  end

  // Count what arrives and flag protocol errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes     <= 0;
      cancels    <= 0;
      arms       <= 0;
      takes      <= 0;
      violations <= 0;
      last_addr  <= '0;
      last_data  <= '0;
    end else begin
      if (take) begin
        takes <= takes + 1;
      end
      if (pin_wr) begin
        writes    <= writes + 1;
        last_addr <= pin_addr;
        last_data <= pin_wdata;
        if (armed || in_flight || pin_apply) begin
          violations <= violations + 1;
          $display("ERROR: %m shadow write while armed=%0b in_flight=%0b apply=%0b", armed, in_flight, pin_apply);
        end
      end
      if (pin_apply && pin_wdata[0]) begin
        arms <= arms + 1;
      end
      if (pin_apply && !pin_wdata[0]) begin
        cancels <= cancels + 1;
      end
    end
  end

endmodule
