// Scan flop replacement

module sg13g2_dfrbp_1 (
  input  D,
  input  CLK,
  input  RESET_B,
  output Q,
  output Q_N
);

  // Hold own state in shift until the chains are stitched
  sg13g2_sdfrbp_1 _TECHMAP_REPLACE_ (
    .D       (D),
    .SCD     (Q),
    .SCE     (),
    .CLK     (CLK),
    .RESET_B (RESET_B),
    .Q       (Q),
    .Q_N     (Q_N)
  );

endmodule
