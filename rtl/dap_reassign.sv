// =============================================================================
// dap_reassign.sv
// Move engine for one device
// =============================================================================

module dap_reassign
  import dap_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Ring
  input  logic                    move_start,
  input  logic [BUS_WIDTH-1:0]    move_bus,
  input  logic [DEVICE_WIDTH-1:0] move_device,
  input  logic [DOMAIN_WIDTH-1:0] move_domain,
  output logic                    move_busy,
  output logic [31:0]             move_status,

  // Hold at R0
  output logic                    hold_on,
  output logic [BUS_WIDTH-1:0]    hold_bus,
  output logic [DEVICE_WIDTH-1:0] hold_device,
  input  logic                    ingress_device_strict,
  input  logic                    ingress_device_any,
  input  logic                    lookup_device_strict,
  input  logic                    lookup_device_any,

  // Last moved device, for its late write-backs
  output logic                    moved_valid,
  output logic [BUS_WIDTH-1:0]    moved_bus,
  output logic [DEVICE_WIDTH-1:0] moved_device,
  output logic [DOMAIN_WIDTH-1:0] moved_old_domain,

  // Table port
  output logic                    move_table_valid,
  output logic                    move_table_write,
  output logic [DOMAIN_WIDTH-1:0] move_table_domain,
  input  logic                    move_table_done,
  input  logic [DOMAIN_WIDTH-1:0] move_table_old_domain,
  output logic                    move_row_lock,

  // Tracker
  output logic                    drain_start,
  input  logic                    drain_busy,
  output logic [DOMAIN_WIDTH-1:0] drain_domain,
  output logic                    bi_wait_start,
  input  logic                    bi_wait_busy,

  // Snoop side
  output logic                    walk_start,
  output logic [DOMAIN_WIDTH-1:0] walk_domain,
  input  logic                    walk_done,
  input  logic                    walk_error,
  input  logic                    walk_set_done,
  input  logic [3:0]              bi_alloc_valid,
  input  logic                    bi_alloc_walk
);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    MOVE_STEP_IDLE,
    MOVE_STEP_READ,
    MOVE_STEP_PIPE,
    MOVE_STEP_DRAIN,
    MOVE_STEP_WALK,
    MOVE_STEP_BI_WAIT,
    MOVE_STEP_PIPE_ALL,
    MOVE_STEP_WRITE
  } step_t;

  step_t                   step_q;
  step_t                   step_next;
  logic [BUS_WIDTH-1:0]    bus_q;
  logic [DEVICE_WIDTH-1:0] device_q;
  logic [DOMAIN_WIDTH-1:0] new_domain_q;
  logic [DOMAIN_WIDTH-1:0] old_domain_q;
  logic                    hold_q;
  logic                    drain_start_q;
  logic                    walk_start_q;
  logic                    bi_wait_start_q;
  logic [1:0]              result_q;
  logic [1:0]              result_next;
  logic [8:0]              sets_q;
  logic [11:0]             walk_bi_q;

  logic                    read_done;
  logic                    same_domain;
  logic                    pipe_clear;
  logic                    pipe_empty;
  logic                    finish;

  assign read_done   = step_q == MOVE_STEP_READ && move_table_done;
  assign same_domain = move_table_old_domain == new_domain_q;
  assign pipe_clear  = !ingress_device_strict && !lookup_device_strict;
  assign pipe_empty  = !ingress_device_any && !lookup_device_any;

  always_comb begin
    step_next   = step_q;
    result_next = result_q;
    case (step_q)
      MOVE_STEP_IDLE: begin
        if (move_start) begin
          step_next   = MOVE_STEP_READ;
          result_next = MOVE_RUNNING;
        end
      end
      MOVE_STEP_READ: begin
        if (move_table_done && same_domain) begin
          step_next   = MOVE_STEP_IDLE;
          result_next = MOVE_DONE;
        end else if (move_table_done) begin
          step_next = MOVE_STEP_PIPE;
        end
      end
      MOVE_STEP_PIPE: begin
        if (pipe_clear) begin
          step_next = MOVE_STEP_DRAIN;
        end
      end
      MOVE_STEP_DRAIN: begin
        if (!drain_start_q && !drain_busy) begin
          step_next = MOVE_STEP_WALK;
        end
      end
      MOVE_STEP_WALK: begin
        if (walk_done && walk_error) begin
          step_next   = MOVE_STEP_IDLE;
          result_next = MOVE_ERROR;
        end else if (walk_done) begin
          step_next = MOVE_STEP_BI_WAIT;
        end
      end
      MOVE_STEP_BI_WAIT: begin
        if (!bi_wait_start_q && !bi_wait_busy) begin
          step_next = MOVE_STEP_PIPE_ALL;
        end
      end
      MOVE_STEP_PIPE_ALL: begin
        if (pipe_empty) begin
          step_next = MOVE_STEP_WRITE;
        end
      end
      MOVE_STEP_WRITE: begin
        if (move_table_done) begin
          step_next   = MOVE_STEP_IDLE;
          result_next = MOVE_DONE;
        end
      end
      default: begin
        step_next = MOVE_STEP_IDLE;
      end
    endcase
  end

  assign finish = step_q != MOVE_STEP_IDLE && step_next == MOVE_STEP_IDLE;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      step_q          <= MOVE_STEP_IDLE;
      result_q        <= MOVE_IDLE;
      hold_q          <= 1'b0;
      drain_start_q   <= 1'b0;
      walk_start_q    <= 1'b0;
      bi_wait_start_q <= 1'b0;
    end else begin
      step_q          <= step_next;
      result_q        <= result_next;
      hold_q          <= (hold_q || (read_done && !same_domain)) && !finish;
      drain_start_q   <= step_q == MOVE_STEP_PIPE && pipe_clear;
      walk_start_q    <= step_q == MOVE_STEP_DRAIN && step_next == MOVE_STEP_WALK;
      bi_wait_start_q <= step_q == MOVE_STEP_WALK && step_next == MOVE_STEP_BI_WAIT;
    end
  end

  // ---------------------------------------------------------------------------
  // Target and progress
  // ---------------------------------------------------------------------------

  logic target_clk;
  logic old_domain_clk;
  logic progress_clk;
  logic target_load;
  logic progress_load;
  logic [2:0] walk_bi_count;

  assign target_load = step_q == MOVE_STEP_IDLE && move_start;

  clock_gate u_cg_target (
    .clk         (clk),
    .enable      (target_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (core_reset) begin
      bus_q        <= '0;
      device_q     <= '0;
      new_domain_q <= '0;
    end else begin
      bus_q        <= move_bus;
      device_q     <= move_device;
      new_domain_q <= move_domain;
    end
  end

  clock_gate u_cg_old_domain (
    .clk         (clk),
    .enable      (read_done || core_reset),
    .test_enable (scan_en),
    .gated_clk   (old_domain_clk)
  );

  always_ff @(posedge old_domain_clk) begin
    if (core_reset) begin
      old_domain_q <= '0;
    end else begin
      old_domain_q <= move_table_old_domain;
    end
  end

  // Sets walked and back-invalidates issued by the walk
  assign walk_bi_count = bi_alloc_walk ? 3'($countones(bi_alloc_valid)) : 3'd0;
  assign progress_load = target_load || walk_set_done || walk_bi_count != 3'd0;

  clock_gate u_cg_progress (
    .clk         (clk),
    .enable      (progress_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (progress_clk)
  );

  always_ff @(posedge progress_clk) begin
    if (core_reset || target_load) begin
      sets_q    <= '0;
      walk_bi_q <= '0;
    end else begin
      if (walk_set_done) begin
        sets_q <= sets_q + 9'd1;
      end
      if (walk_bi_q > 12'hFFF - 12'(walk_bi_count)) begin
        walk_bi_q <= 12'hFFF;
      end else begin
        walk_bi_q <= walk_bi_q + 12'(walk_bi_count);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Last moved device
  // ---------------------------------------------------------------------------

  // Kept from the table rewrite until the next move starts. A write-back
  // of the device can still be on the link after the walk has flushed its
  // lines, and it is forwarded in the old domain.
  logic                    moved_valid_q;
  logic [BUS_WIDTH-1:0]    moved_bus_q;
  logic [DEVICE_WIDTH-1:0] moved_device_q;
  logic [DOMAIN_WIDTH-1:0] moved_old_domain_q;
  logic                    rewritten;
  logic                    moved_clk;

  assign rewritten = step_q == MOVE_STEP_WRITE && move_table_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      moved_valid_q <= 1'b0;
    end else if (rewritten) begin
      moved_valid_q <= 1'b1;
    end else if (target_load) begin
      moved_valid_q <= 1'b0;
    end
  end

  clock_gate u_cg_moved (
    .clk         (clk),
    .enable      (rewritten || core_reset),
    .test_enable (scan_en),
    .gated_clk   (moved_clk)
  );

  always_ff @(posedge moved_clk) begin
    if (core_reset) begin
      moved_bus_q        <= '0;
      moved_device_q     <= '0;
      moved_old_domain_q <= '0;
    end else begin
      moved_bus_q        <= bus_q;
      moved_device_q     <= device_q;
      moved_old_domain_q <= old_domain_q;
    end
  end

  assign moved_valid      = moved_valid_q;
  assign moved_bus        = moved_bus_q;
  assign moved_device     = moved_device_q;
  assign moved_old_domain = moved_old_domain_q;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // The phase counts the steps that wait: 1 table read, 2 pipeline of
  // held requests, 3 tracker drain, 4 flush walk, 5 back-invalidates of
  // the old domain, 6 pipeline of every request of the device, 7 table write.
  logic [2:0] phase;

  assign phase = step_q;

  assign move_busy   = step_q != MOVE_STEP_IDLE;
  assign move_status = {walk_bi_q, 3'b000, sets_q, 1'b0, phase, 2'b00, result_q};

  assign hold_on     = hold_q;
  assign hold_bus    = bus_q;
  assign hold_device = device_q;

  assign move_table_valid  = step_q == MOVE_STEP_READ || step_q == MOVE_STEP_WRITE;
  assign move_table_write  = step_q == MOVE_STEP_WRITE;
  assign move_table_domain = new_domain_q;
  assign move_row_lock     = move_busy;

  assign drain_start  = drain_start_q;
  assign drain_domain = old_domain_q;
  assign walk_start   = walk_start_q;
  assign bi_wait_start = bi_wait_start_q;
  assign walk_domain  = old_domain_q;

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

  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(hold_q) || (move_busy));
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(walk_done) || (step_q == MOVE_STEP_WALK));
`endif

endmodule
