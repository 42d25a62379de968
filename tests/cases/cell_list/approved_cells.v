// Netlist with approved cells only
module audit_sample (
  input  wire a,
  input  wire b,
  output wire y,
  output wire z
);
  wire n1;
  sg13g2_nand2_2 u_kept (.A(a), .B(b), .Y(n1));
  sg13g2_nand2_2 u_resized (.A(n1), .B(b), .Y(y));
  sg13g2_inv_1 u_inverter (.A(n1), .Y(z));
endmodule
