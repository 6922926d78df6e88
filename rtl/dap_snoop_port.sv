// =============================================================================
// dap_snoop_port.sv
// Snoop input queue and response register
// =============================================================================

module dap_snoop_port
  import dap_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Home agent
  input  logic        snp_req_valid,
  output logic        snp_req_ready,
  input  logic [63:0] snp_req_data,
  output logic        snp_rsp_valid,
  output logic [31:0] snp_rsp_data,

  // Snoop filter
  input  logic        init_done,
  output logic        snoop_valid,
  output logic [11:0] snoop_id,
  output logic [1:0]  snoop_type,
  output logic [39:0] snoop_line,
  input  logic        snoop_take,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data,

  // Counter event
  output logic        event_snoop
);

  localparam int DEPTH = SNOOP_QUEUE_DEPTH;

  // The reserved bits [49:40] are never stored.
  logic unused_reserved;

  assign unused_reserved = ^snp_req_data[49:40];

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Every entry loads straight from the port. The valid bit is resolved one
  // cycle later against the ready that was driven, so no logic sits between
  // the pins and the first flops.
  logic        in_valid;
  logic        sample_ready;
  logic        port_ready;
  logic [53:0] entry [DEPTH];

  logic [1:0]  read_index;
  logic [2:0]  count;
  logic        accept;
  logic [1:0]  write_index;
  logic [1:0]  load_index;

  assign accept      = in_valid & sample_ready;
  assign write_index = read_index + count[1:0];
  assign load_index  = write_index + {1'b0, accept};

  always_ff @(posedge clk) begin
    in_valid <= snp_req_valid;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (port_ready & (load_index == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [53:0] data_q;

    always_ff @(posedge entry_clk) begin
      data_q <= {snp_req_data[SNP_ID_MSB:SNP_TYPE_LSB], snp_req_data[SNP_LINE_MSB:SNP_LINE_LSB]};
    end

    assign entry[i] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------

  logic [2:0] count_next;
  logic [2:0] room_check;

  assign snoop_valid = (count != 3'd0) | accept;
  assign snoop_id    = entry[read_index][53:42];
  assign snoop_type  = entry[read_index][41:40];
  assign snoop_line  = entry[read_index][39:0];

  assign count_next = count + {2'b00, accept} - {2'b00, snoop_take};
  assign room_check = count_next + {2'b00, port_ready};

  // Ready is set for the next edge only when a snoop arriving then still
  // fits, counting the one that may arrive at this edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_index   <= 2'd0;
      count        <= 3'd0;
      port_ready   <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      read_index   <= read_index + {1'b0, snoop_take};
      count        <= count_next;
      port_ready   <= init_done & (room_check <= 3'(DEPTH - 1));
      sample_ready <= port_ready;
    end
  end

  assign snp_req_ready = port_ready;

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      snp_rsp_valid <= 1'b0;
      event_snoop   <= 1'b0;
    end else begin
      snp_rsp_valid <= rsp_valid;
      event_snoop   <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    snp_rsp_data <= rsp_data;
  end

  // ---------------------------------------------------------------------------
  // Assertions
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

  a_take_valid : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    snoop_take |-> snoop_valid);
  a_no_overflow : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    (count + {2'b00, accept}) <= 3'(DEPTH));
`endif

endmodule
