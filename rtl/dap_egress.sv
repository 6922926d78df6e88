// =============================================================================
// dap_egress.sv
// Fabric request register, credits and back-invalidate choice
// =============================================================================

module dap_egress
  import dap_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Fabric request
  output logic                    fab_req_valid,
  output logic [HDR_WIDTH-1:0]    fab_req_hdr,
  output logic [DOMAIN_WIDTH-1:0] fab_req_domain,
  output logic [TID_WIDTH-1:0]    fab_req_tid,
  input  logic                    fab_req_credit,

  // Forwarded request from R3
  input  logic                    r3_forward,
  input  logic [HDR_WIDTH-1:0]    r3_hdr,
  input  logic [DOMAIN_WIDTH-1:0] r3_domain,
  input  logic [TID_WIDTH-1:0]    alloc_index,
  output logic                    egress_ready,

  // Back-invalidate from the tracker
  input  logic                    bi_send_valid,
  input  logic [3:0]              bi_send_index,
  input  logic [LINE_WIDTH-1:0]   bi_send_line,
  input  logic [DOMAIN_WIDTH-1:0] bi_send_domain,
  output logic                    bi_take,

  // Counters
  output logic                    event_backinv
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic                    credit_in_q;
  logic [CREDIT_WIDTH-1:0] credit_count_q;
  logic                    credit_ok_q;
  logic                    send;
  logic [CREDIT_WIDTH-1:0] credit_after_bi;

  // Port register without reset; the fabric grants no credit until after
  // its own reset has ended.
  always_ff @(posedge clk) begin
    credit_in_q <= fab_req_credit;
  end

  // Whether a credit is left is kept in a register of its own, because R3
  // needs it early in the cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_count_q <= '0;
      credit_ok_q    <= 1'b0;
    end else begin
      if (r3_forward) begin
        credit_count_q <= credit_after_bi - CREDIT_WIDTH'(1);
      end else begin
        credit_count_q <= credit_after_bi;
      end
      if (send) begin
        credit_ok_q <= credit_count_q > CREDIT_WIDTH'(1) || (credit_count_q == CREDIT_WIDTH'(1) && credit_in_q);
      end else begin
        credit_ok_q <= credit_count_q != '0 || credit_in_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Choice
  // ---------------------------------------------------------------------------

  // Back-invalidates go first, so that victims and the flush walk progress.
  assign bi_take      = credit_ok_q && bi_send_valid;
  assign egress_ready = credit_ok_q && !bi_send_valid;
  assign send         = bi_take || r3_forward;

  // The forward decision arrives late, so it only picks between two counts.
  assign credit_after_bi = credit_count_q + CREDIT_WIDTH'(credit_in_q) - CREDIT_WIDTH'(bi_take);

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic                    valid_q;
  logic [HDR_WIDTH-1:0]    hdr_q;
  logic [DOMAIN_WIDTH-1:0] domain_q;
  logic [TID_WIDTH-1:0]    tid_q;
  logic                    backinv_q;
  logic                    output_clk;
  logic [HDR_WIDTH-1:0]    bi_hdr;

  assign bi_hdr = {16'h0000, OP_BINV, 12'h000, 50'h0, bi_send_line, 6'h00};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_q   <= 1'b0;
      backinv_q <= 1'b0;
    end else begin
      valid_q   <= send;
      backinv_q <= bi_take;
    end
  end

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (send || core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (core_reset) begin
      hdr_q    <= '0;
      domain_q <= '0;
      tid_q    <= '0;
    end else if (bi_take) begin
      hdr_q    <= bi_hdr;
      domain_q <= bi_send_domain;
      tid_q    <= TID_WIDTH'(BI_TID_BASE) + TID_WIDTH'(bi_send_index);
    end else begin
      hdr_q    <= r3_hdr;
      domain_q <= r3_domain;
      tid_q    <= alloc_index;
    end
  end

  assign fab_req_valid  = valid_q;
  assign fab_req_hdr    = hdr_q;
  assign fab_req_domain = domain_q;
  assign fab_req_tid    = tid_q;
  assign event_backinv  = backinv_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks run from the first reset on, because the registers hold
  // arbitrary values before it.
  logic checks_on;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) credit_ok_q == (credit_count_q != '0));
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(bi_take && r3_forward));
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(credit_count_q == '1 && credit_in_q && !send));
`endif

endmodule
