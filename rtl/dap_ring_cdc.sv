// =============================================================================
// dap_ring_cdc.sv
// Command and answer crossing between ring and core
// =============================================================================

module dap_ring_cdc
  import dap_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         scan_en,

  // Ring end
  input  logic         command_issue,
  input  logic [2:0]   command_code,
  input  logic [3:0]   command_table,
  input  logic [7:0]   command_address,
  input  logic [127:0] command_data,
  output logic         answer_valid,
  output logic [3:0]   answer_status,
  output logic [127:0] answer_data,
  output logic         core_in_reset,
  input  logic         overrun,

  // Core end
  output logic         cmd_valid,
  output logic [2:0]   cmd_code,
  output logic [3:0]   cmd_table,
  output logic [7:0]   cmd_address,
  output logic [127:0] cmd_data,
  input  logic         rsp_valid,
  input  logic [3:0]   rsp_status,
  input  logic [127:0] rsp_data,
  output logic         overrun_event
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic request_toggle;
  logic request_sync;
  logic ack_toggle;
  logic ack_sync;
  logic overrun_toggle;
  logic overrun_sync;
  logic ring_in_reset;

  sync_2ff u_sync_request (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  sync_2ff u_sync_overrun (
    .clk      (clk),
    .data_in  (overrun_toggle),
    .data_out (overrun_sync)
  );

  sync_2ff u_sync_ring_reset (
    .clk      (clk),
    .data_in  (ring_reset),
    .data_out (ring_in_reset)
  );

  sync_2ff u_sync_ack (
    .clk      (ring_clk),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  sync_2ff u_sync_core_reset (
    .clk      (ring_clk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Ring end
  // ---------------------------------------------------------------------------

  logic waiting;

  assign answer_valid = waiting && ack_sync == request_toggle;

  always_ff @(posedge ring_clk) begin
    if (ring_reset || core_in_reset) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
    end else if (command_issue) begin
      request_toggle <= !request_toggle;
      waiting        <= 1'b1;
    end else if (answer_valid) begin
      waiting <= 1'b0;
    end
  end

  // Overruns cross as a toggle. The ring clock is four times slower than the
  // core clock, so the core sees every change.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      overrun_toggle <= 1'b0;
    end else if (overrun) begin
      overrun_toggle <= !overrun_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Core end
  // ---------------------------------------------------------------------------

  logic request_seen;
  logic busy;
  logic accept;

  assign accept    = request_sync != request_seen && !busy && !ring_in_reset;
  assign cmd_valid = busy;

  // A ring reset clears both toggles here, so a command taken before it
  // still completes but its answer leaves the acknowledge unchanged.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
      busy         <= 1'b0;
    end else begin
      if (ring_in_reset) begin
        request_seen <= 1'b0;
        ack_toggle   <= 1'b0;
      end else if (accept) begin
        request_seen <= request_sync;
      end else if (rsp_valid) begin
        ack_toggle <= request_seen;
      end
      if (accept) begin
        busy <= 1'b1;
      end else if (rsp_valid) begin
        busy <= 1'b0;
      end
    end
  end

  // Overrun edge, held off while the ring reset clears the toggle
  logic overrun_seen;

  always_ff @(posedge clk) begin
    overrun_seen <= overrun_sync;
  end

  assign overrun_event = overrun_sync != overrun_seen && !ring_in_reset;

  // ---------------------------------------------------------------------------
  // Command copy and answer hold
  // ---------------------------------------------------------------------------

  // The ring staging is stable from its request toggle until the answer, so
  // these loads are qualified by the synchronized toggles alone.
  logic       command_clk;
  logic [3:0] hold_clk;

  clock_gate u_cg_command_fields (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_code    <= command_code;
    cmd_table   <= command_table;
    cmd_address <= command_address;
  end

  for (genvar w = 0; w < RING_DATA_WORDS; w++) begin : g_copy
    logic        copy_clk;
    logic [31:0] copy_q;
    logic [31:0] hold_q;

    clock_gate u_cg_command_word (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_q <= command_data[32*w +: 32];
    end

    assign cmd_data[32*w +: 32] = copy_q;

    clock_gate u_cg_answer_word (
      .clk         (clk),
      .enable      (rsp_valid),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[w])
    );

    always_ff @(posedge hold_clk[w]) begin
      hold_q <= rsp_data[32*w +: 32];
    end

    assign answer_data[32*w +: 32] = hold_q;
  end

  always_ff @(posedge hold_clk[0]) begin
    answer_status <= rsp_status;
  end

endmodule
