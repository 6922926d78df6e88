// ----------------------------------------------------------------------------
// scan_stuck.v
// Nine short chains, one flop of chain 2 never shifting
// ----------------------------------------------------------------------------
module dap (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input [8:0] scan_in;
 output [8:0] scan_out;

 wire low;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 wire first_0;
 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .QN(first_0), .D(low), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain0_last (.CLK(clk), .QN(scan_out[0]), .D(low), .SE(scan_en), .SI(first_0));
 wire first_1;
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .QN(first_1), .D(low), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_last (.CLK(clk), .QN(scan_out[1]), .D(low), .SE(scan_en), .SI(first_1));
 wire first_2;
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk), .QN(first_2), .D(low), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R chain2_last (.CLK(clk), .QN(scan_out[2]), .D(low), .SE(low), .SI(first_2));
 wire first_3;
 SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .QN(first_3), .D(low), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R chain3_last (.CLK(clk), .QN(scan_out[3]), .D(low), .SE(scan_en), .SI(first_3));
 wire first_4;
 SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk), .QN(first_4), .D(low), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R chain4_last (.CLK(clk), .QN(scan_out[4]), .D(low), .SE(scan_en), .SI(first_4));
 wire first_5;
 SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk), .QN(first_5), .D(low), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R chain5_last (.CLK(clk), .QN(scan_out[5]), .D(low), .SE(scan_en), .SI(first_5));
 wire first_6;
 SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk), .QN(first_6), .D(low), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R chain6_last (.CLK(clk), .QN(scan_out[6]), .D(low), .SE(scan_en), .SI(first_6));
 wire first_7;
 SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk), .QN(first_7), .D(low), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R chain7_last (.CLK(clk), .QN(scan_out[7]), .D(low), .SE(scan_en), .SI(first_7));
 wire first_8;
 SDFHx1_ASAP7_75t_R chain8_first (.CLK(ring_clk), .QN(first_8), .D(low), .SE(scan_en), .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R chain8_last (.CLK(ring_clk), .QN(scan_out[8]), .D(low), .SE(scan_en), .SI(first_8));
endmodule
