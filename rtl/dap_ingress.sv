// =============================================================================
// dap_ingress.sv
// Root-port skid buffer, R0 and move hold buffer
// =============================================================================

module dap_ingress
  import dap_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // Root port
  input  logic                  rp_req_valid,
  output logic                  rp_req_ready,
  input  logic [HDR_WIDTH-1:0]  rp_req_hdr,
  input  logic                  init_done,

  // R0 to R1
  output logic                  r0_valid,
  output logic [HDR_WIDTH-1:0]  r0_hdr,
  output logic                  r0_retry,
  input  logic                  r1_accept,

  // Move hold
  input  logic                  hold_on,
  input  logic [BUS_WIDTH-1:0]  hold_bus,
  input  logic [DEVICE_WIDTH-1:0] hold_device,
  output logic                  ingress_device_strict,
  output logic                  ingress_device_any
);

  localparam int HOLD_POINTER_WIDTH = $clog2(HOLD_DEPTH);

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // The port writes a slot at every edge at which rp_req_ready is high, and
  // the valid bit sampled beside it says one cycle later whether the slot
  // holds a request. Neither port input passes through logic.
  logic [HDR_WIDTH-1:0] slot_hdr [SKID_DEPTH];
  logic [1:0]           slot_full_q;
  logic                 read_slot_q;
  logic                 beat_slot_q;
  logic                 beat_offered_q;
  logic                 beat_valid_q;
  logic                 ready_q;

  logic                 beat_new;
  logic [1:0]           slot_full;
  logic                 write_slot;
  logic                 skid_valid;
  logic                 skid_pop;
  logic [1:0]           occupancy;
  logic [1:0]           occupancy_next;

  assign beat_new   = beat_offered_q && beat_valid_q;
  assign slot_full  = slot_full_q | ({1'b0, beat_new} << beat_slot_q);
  assign write_slot = beat_slot_q ^ beat_new;
  assign skid_valid = slot_full[read_slot_q];
  assign occupancy  = {1'b0, slot_full[0]} + {1'b0, slot_full[1]};

  // Count a beat at this edge whenever ready is high, so one beat more
  // still fits after ready falls.
  assign occupancy_next = occupancy - {1'b0, skid_pop} + {1'b0, ready_q};

  always_ff @(posedge clk) begin
    beat_valid_q <= rp_req_valid;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_full_q    <= 2'b00;
      read_slot_q    <= 1'b0;
      beat_slot_q    <= 1'b0;
      beat_offered_q <= 1'b0;
      ready_q        <= 1'b0;
    end else begin
      slot_full_q    <= slot_full & ~({1'b0, skid_pop} << read_slot_q);
      read_slot_q    <= read_slot_q ^ skid_pop;
      beat_slot_q    <= write_slot;
      beat_offered_q <= ready_q;
      ready_q        <= init_done && occupancy_next <= 2'd1;
    end
  end

  assign rp_req_ready = ready_q;

  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (ready_q && write_slot == slot[0]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [HDR_WIDTH-1:0] hdr_q;

    always_ff @(posedge slot_clk) begin
      hdr_q <= rp_req_hdr;
    end

    assign slot_hdr[slot] = hdr_q;
  end

  // ---------------------------------------------------------------------------
  // Hold buffer
  // ---------------------------------------------------------------------------

  logic                          r0_valid_q;
  logic [HDR_WIDTH-1:0]          r0_hdr_q;
  logic [HDR_WIDTH-1:0]          hold_hdr [HOLD_DEPTH];
  logic [HOLD_POINTER_WIDTH-1:0] hold_head_q;
  logic [HOLD_POINTER_WIDTH-1:0] hold_tail_q;
  logic [HOLD_POINTER_WIDTH:0]   hold_count_q;

  logic                 hold_full;
  logic                 hold_push;
  logic                 hold_pop;
  logic [HDR_WIDTH-1:0] hold_head_hdr;
  logic                 hold_head_target;
  logic                 replay;

  // The pop comes late from the pipeline stall, so it only picks between
  // values formed ahead.
  logic [HOLD_POINTER_WIDTH-1:0] hold_head_next;
  logic [HOLD_POINTER_WIDTH:0]   hold_count_pushed;

  assign hold_head_next    = hold_head_q + HOLD_POINTER_WIDTH'(1);
  assign hold_count_pushed = hold_count_q + (HOLD_POINTER_WIDTH+1)'(hold_push);
  assign hold_full         = hold_count_q == HOLD_DEPTH[HOLD_POINTER_WIDTH:0];
  assign hold_head_hdr = hold_hdr[hold_head_q];

  assign hold_head_target = hold_head_hdr[HDR_BUS_MSB:HDR_BUS_LSB] == hold_bus && hold_head_hdr[HDR_DEVICE_MSB:HDR_DEVICE_LSB] == hold_device;

  // Held requests go ahead of new ones, except those of a device that a
  // later move holds again.
  assign replay = hold_count_q != '0 && !(hold_on && hold_head_target);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_head_q  <= '0;
      hold_tail_q  <= '0;
      hold_count_q <= '0;
    end else begin
      hold_tail_q <= hold_tail_q + HOLD_POINTER_WIDTH'(hold_push);
      if (hold_pop) begin
        hold_head_q  <= hold_head_next;
        hold_count_q <= hold_count_pushed - (HOLD_POINTER_WIDTH+1)'(1);
      end else begin
        hold_count_q <= hold_count_pushed;
      end
    end
  end

  for (genvar slot = 0; slot < HOLD_DEPTH; slot++) begin : g_hold
    logic hold_clk;

    clock_gate u_cg_hold (
      .clk         (clk),
      .enable      (hold_push && hold_tail_q == slot[HOLD_POINTER_WIDTH-1:0]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    logic [HDR_WIDTH-1:0] hdr_q;

    always_ff @(posedge hold_clk) begin
      hdr_q <= r0_hdr_q;
    end

    assign hold_hdr[slot] = hdr_q;
  end

  // ---------------------------------------------------------------------------
  // R0
  // ---------------------------------------------------------------------------

  logic                 r0_target;
  logic                 r0_passes_hold;
  logic                 r0_divert;
  logic                 r0_space;
  logic                 r0_load;
  logic                 r0_clk;

  assign r0_target      = r0_hdr_q[HDR_BUS_MSB:HDR_BUS_LSB] == hold_bus && r0_hdr_q[HDR_DEVICE_MSB:HDR_DEVICE_LSB] == hold_device;
  assign r0_passes_hold = r0_hdr_q[HDR_OPCODE_MSB:HDR_OPCODE_LSB] == OP_WB || r0_hdr_q[HDR_OPCODE_MSB:HDR_OPCODE_LSB] == OP_EVC;
  assign r0_divert      = r0_valid_q && hold_on && r0_target && !r0_passes_hold;

  assign hold_push = r0_divert && !hold_full;
  assign r0_valid  = r0_valid_q && !hold_push;
  assign r0_hdr    = r0_hdr_q;
  assign r0_retry  = r0_divert && hold_full;

  assign r0_space = !r0_valid_q || hold_push || r1_accept;
  assign r0_load  = r0_space && (replay || skid_valid);
  assign hold_pop = r0_load && replay;
  assign skid_pop = r0_load && !replay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r0_valid_q <= 1'b0;
    end else if (r0_space) begin
      r0_valid_q <= r0_load;
    end
  end

  clock_gate u_cg_r0 (
    .clk         (clk),
    .enable      (r0_load),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    if (replay) begin
      r0_hdr_q <= hold_head_hdr;
    end else begin
      r0_hdr_q <= slot_hdr[read_slot_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Requests of the moving device
  // ---------------------------------------------------------------------------

  logic [SKID_DEPTH-1:0] slot_target;
  logic [SKID_DEPTH-1:0] slot_passes_hold;

  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_slot_target
    assign slot_target[slot]      = slot_full[slot] && slot_hdr[slot][HDR_BUS_MSB:HDR_BUS_LSB] == hold_bus && slot_hdr[slot][HDR_DEVICE_MSB:HDR_DEVICE_LSB] == hold_device;
    assign slot_passes_hold[slot] = slot_hdr[slot][HDR_OPCODE_MSB:HDR_OPCODE_LSB] == OP_WB || slot_hdr[slot][HDR_OPCODE_MSB:HDR_OPCODE_LSB] == OP_EVC;
  end

  assign ingress_device_any    = |slot_target || (r0_valid_q && r0_target);
  assign ingress_device_strict = |(slot_target & ~slot_passes_hold) || (r0_valid_q && r0_target && !r0_passes_hold);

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

  // A slot is written only while it is free or being read at that edge.
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(ready_q) || (!slot_full[write_slot] || (skid_pop && read_slot_q == write_slot)));

  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) hold_count_q <= HOLD_DEPTH[HOLD_POINTER_WIDTH:0]);
`endif

endmodule
