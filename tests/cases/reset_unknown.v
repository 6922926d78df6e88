// ----------------------------------------------------------------------------
// reset_unknown.v
// Control outputs with ring_out_valid never reset
// ----------------------------------------------------------------------------
module dap (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, rp_req_ready, rp_rej_valid, fab_req_valid,
            snp_req_ready, snp_rsp_valid, ring_out_valid);
 input clk;
 input ring_clk;
 input rst_n;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 output rp_req_ready;
 output rp_rej_valid;
 output fab_req_valid;
 output snp_req_ready;
 output snp_rsp_valid;
 output ring_out_valid;

 wire held;
 wire held_n;
 wire rp_req_ready_n;
 DFFHQNx1_ASAP7_75t_R rp_req_ready_q (.CLK(clk), .QN(rp_req_ready_n), .D(rst_n));
 INVx1_ASAP7_75t_R rp_req_ready_inv (.A(rp_req_ready_n), .Y(rp_req_ready));
 wire rp_rej_valid_n;
 DFFHQNx1_ASAP7_75t_R rp_rej_valid_q (.CLK(clk), .QN(rp_rej_valid_n), .D(rst_n));
 INVx1_ASAP7_75t_R rp_rej_valid_inv (.A(rp_rej_valid_n), .Y(rp_rej_valid));
 wire fab_req_valid_n;
 DFFHQNx1_ASAP7_75t_R fab_req_valid_q (.CLK(clk), .QN(fab_req_valid_n), .D(rst_n));
 INVx1_ASAP7_75t_R fab_req_valid_inv (.A(fab_req_valid_n), .Y(fab_req_valid));
 wire snp_req_ready_n;
 DFFHQNx1_ASAP7_75t_R snp_req_ready_q (.CLK(clk), .QN(snp_req_ready_n), .D(rst_n));
 INVx1_ASAP7_75t_R snp_req_ready_inv (.A(snp_req_ready_n), .Y(snp_req_ready));
 wire snp_rsp_valid_n;
 DFFHQNx1_ASAP7_75t_R snp_rsp_valid_q (.CLK(clk), .QN(snp_rsp_valid_n), .D(rst_n));
 INVx1_ASAP7_75t_R snp_rsp_valid_inv (.A(snp_rsp_valid_n), .Y(snp_rsp_valid));
 DFFHQNx1_ASAP7_75t_R ring_out_valid_q (.CLK(ring_clk), .QN(held_n), .D(held));
 INVx1_ASAP7_75t_R ring_out_valid_inv (.A(held_n), .Y(held));
 BUFx2_ASAP7_75t_R ring_out_valid_buf (.A(held), .Y(ring_out_valid));
endmodule
