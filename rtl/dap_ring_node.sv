// =============================================================================
// dap_ring_node.sv
// Register ring stage, frame decode and answer staging
// =============================================================================

module dap_ring_node
  import dap_pkg::*;
#(
  parameter logic [3:0] RING_NODE_ID = RING_NODE_ID_DEFAULT
) (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  output logic         command_issue,
  output logic [2:0]   command_code,
  output logic [3:0]   command_table,
  output logic [7:0]   command_address,
  output logic [127:0] command_data,
  input  logic         answer_valid,
  input  logic [3:0]   answer_status,
  input  logic [127:0] answer_data,
  input  logic         core_in_reset,
  output logic         overrun
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    NODE_IDLE  = 2'd0,
    NODE_ISSUE = 2'd1,
    NODE_WAIT  = 2'd2,
    NODE_SEND  = 2'd3
  } node_state_t;

  typedef enum logic [1:0] {
    FRAME_PASS = 2'd0,
    FRAME_MINE = 2'd1,
    FRAME_DROP = 2'd2
  } frame_kind_t;

  node_state_t state;
  node_state_t state_next;
  frame_kind_t frame_kind;
  frame_kind_t word_kind;
  logic [2:0]  position;
  logic [2:0]  send_index;

  logic [31:0]  staging_header;
  logic [127:0] staging_data;

  // ---------------------------------------------------------------------------
  // Word decode
  // ---------------------------------------------------------------------------

  logic header_word;
  logic header_for_node;
  logic send_go;
  logic frame_done;
  logic answer_capture;
  logic reset_answer;

  assign header_word     = ring_in_valid && position == 3'd0;
  assign header_for_node = ring_in_data[RF_NODE_MSB:RF_NODE_LSB] == RING_NODE_ID && !ring_in_data[RF_ANSWER];

  // An answer starts only between forwarded frames, so the ring downstream
  // never sees a frame cut short by it.
  assign send_go = state == NODE_SEND && (send_index != 3'd0 || position == 3'd0 || frame_kind != FRAME_PASS);

  always_comb begin
    word_kind = frame_kind;
    if (position == 3'd0) begin
      if (send_go) begin
        word_kind = FRAME_DROP;
      end else if (header_for_node && state == NODE_IDLE) begin
        word_kind = FRAME_MINE;
      end else if (header_for_node) begin
        word_kind = FRAME_DROP;
      end else begin
        word_kind = FRAME_PASS;
      end
    end else if (send_go) begin
      word_kind = FRAME_DROP;
    end
  end

  assign frame_done = ring_in_valid && word_kind == FRAME_MINE && position == 3'd4;
  assign overrun    = ring_in_valid && word_kind == FRAME_DROP;

  // ---------------------------------------------------------------------------
  // Command and answer sequence
  // ---------------------------------------------------------------------------

  assign reset_answer   = core_in_reset && (state == NODE_ISSUE || state == NODE_WAIT);
  assign answer_capture = reset_answer || (state == NODE_WAIT && answer_valid);

  // The request toggles one ring cycle after the last data word, so the
  // staging has settled for a whole cycle before the core can copy it.
  assign command_issue = state == NODE_ISSUE && !core_in_reset;

  always_comb begin
    state_next = state;
    case (state)
      NODE_IDLE: begin
        if (frame_done) begin
          state_next = NODE_ISSUE;
        end
      end
      NODE_ISSUE: begin
        state_next = core_in_reset ? NODE_SEND : NODE_WAIT;
      end
      NODE_WAIT: begin
        if (answer_capture) begin
          state_next = NODE_SEND;
        end
      end
      default: begin
        if (send_go && send_index == 3'd4) begin
          state_next = NODE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state      <= NODE_IDLE;
      frame_kind <= FRAME_PASS;
      position   <= 3'd0;
      send_index <= 3'd0;
    end else begin
      state <= state_next;
      if (ring_in_valid) begin
        frame_kind <= word_kind;
        position   <= position == 3'd4 ? 3'd0 : position + 3'd1;
      end
      if (send_go) begin
        send_index <= send_index == 3'd4 ? 3'd0 : send_index + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------

  // No reset: a command that the core has taken must survive a ring reset
  // while the core copies it.
  logic        header_load;
  logic        header_clk;
  logic [3:0]  answer_status_next;

  assign header_load        = (header_word && word_kind == FRAME_MINE) || answer_capture;
  assign answer_status_next = reset_answer ? RSTAT_CORE_RESET : answer_status;

  clock_gate u_cg_header (
    .clk         (ring_clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (answer_capture) begin
      staging_header[RF_ANSWER]                   <= 1'b1;
      staging_header[RF_STATUS_MSB:RF_STATUS_LSB] <= answer_status_next;
    end else begin
      staging_header <= ring_in_data;
    end
  end

  for (genvar w = 0; w < RING_DATA_WORDS; w++) begin : g_staging
    logic        word_load;
    logic        word_clk;
    logic [31:0] word_q;

    assign word_load = (ring_in_valid && word_kind == FRAME_MINE && position == 3'(w + 1)) || answer_capture;

    clock_gate u_cg_word (
      .clk         (ring_clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset_answer) begin
        word_q <= 32'h0;
      end else if (answer_capture) begin
        word_q <= answer_data[32*w +: 32];
      end else begin
        word_q <= ring_in_data;
      end
    end

    assign staging_data[32*w +: 32] = word_q;
  end

  assign command_code    = staging_header[RF_COMMAND_MSB:RF_COMMAND_LSB];
  assign command_table   = staging_header[RF_TABLE_MSB:RF_TABLE_LSB];
  assign command_address = staging_header[RF_ADDRESS_MSB:RF_ADDRESS_LSB];
  assign command_data    = staging_data;

  // ---------------------------------------------------------------------------
  // Ring output register
  // ---------------------------------------------------------------------------

  logic [31:0] answer_word;

  always_comb begin
    case (send_index)
      3'd0:    answer_word = staging_header;
      3'd1:    answer_word = staging_data[31:0];
      3'd2:    answer_word = staging_data[63:32];
      3'd3:    answer_word = staging_data[95:64];
      default: answer_word = staging_data[127:96];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 32'h0;
    end else if (send_go) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= answer_word;
    end else begin
      ring_out_valid <= ring_in_valid && word_kind == FRAME_PASS;
      ring_out_data  <= ring_in_data;
    end
  end

endmodule
