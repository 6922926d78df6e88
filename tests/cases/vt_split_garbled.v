// ----------------------------------------------------------------------------
// vt_split_garbled.v
// Netlist with a cut instance, which the Vt split must reject
// ----------------------------------------------------------------------------

module vt_split_garbled (input a, input b, output y, output z);
  wire n1;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv .A(n1), .Y(y));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(z));
endmodule
