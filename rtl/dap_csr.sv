// =============================================================================
// dap_csr.sv
// Control and status registers, ring command execution
// =============================================================================

module dap_csr
  import dap_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // Ring command from the crossing
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_code,
  input  logic [3:0]   cmd_table,
  input  logic [7:0]   cmd_address,
  input  logic [127:0] cmd_data,
  output logic         rsp_valid,
  output logic [3:0]   rsp_status,
  output logic [127:0] rsp_data,
  input  logic         ring_overrun,

  // Request side
  output logic         enable,
  output logic         table_req_valid,
  output logic         table_req_write,
  output logic [2:0]   table_req_select,
  output logic [7:0]   table_req_row,
  output logic [127:0] table_req_data,
  input  logic         table_req_taken,
  input  logic         table_rsp_valid,
  input  logic [3:0]   table_rsp_status,
  input  logic [127:0] table_rsp_data,
  output logic         move_start,
  output logic [7:0]   move_bus,
  output logic [4:0]   move_device,
  output logic [3:0]   move_domain,
  input  logic         move_busy,
  input  logic [31:0]  move_status,
  input  logic         event_forwarded,
  input  logic         event_rejected,
  input  logic         event_retry,
  input  logic         event_backinv,
  input  logic         event_cpl_unexpected,

  // Snoop side
  output logic         sf_req_valid,
  output logic         sf_req_write,
  output logic [1:0]   sf_req_way,
  output logic [7:0]   sf_req_row,
  output logic [63:0]  sf_req_data,
  input  logic         sf_req_taken,
  input  logic         sf_rsp_valid,
  input  logic [63:0]  sf_rsp_data,
  output logic         inject_arm,
  output logic [63:0]  inject_mask,
  input  logic         inject_done,
  input  logic         event_snoop,
  input  logic         event_corrected,
  input  logic         event_uncorrectable,
  input  logic         event_alloc_dropped,
  input  logic         error_log_valid,
  input  logic         error_log_uncorrectable,
  input  logic [7:0]   error_log_set,
  input  logic [1:0]   error_log_way
);

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  logic [31:0] write_word;

  assign write_word = cmd_data[31:0];

  typedef enum logic [2:0] {
    CSR_IDLE      = 3'd0,
    CSR_TABLE_REQ = 3'd1,
    CSR_TABLE_RSP = 3'd2,
    CSR_SF_REQ    = 3'd3,
    CSR_SF_RSP    = 3'd4
  } csr_state_t;

  csr_state_t state;
  csr_state_t state_next;

  logic start;
  logic is_table;
  logic is_filter;
  logic is_write;
  logic reg_read;
  logic reg_write;

  assign start     = state == CSR_IDLE && cmd_valid;
  assign is_table  = cmd_table == TABLE_DEVTAB || cmd_table == TABLE_RMASK || cmd_table == TABLE_WMASK;
  assign is_filter = cmd_table[3:2] == 2'b01;
  assign is_write  = cmd_code == RCMD_TABLE_WRITE;
  assign reg_read  = start && cmd_code == RCMD_REG_READ;
  assign reg_write = start && cmd_code == RCMD_REG_WRITE;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic write_control;
  logic write_move;
  logic write_error_log;
  logic write_inject_ctrl;
  logic write_mask_lo;
  logic write_mask_hi;
  logic write_known;

  assign write_control     = reg_write && cmd_address == CSR_CONTROL;
  assign write_move        = reg_write && cmd_address == CSR_MOVE;
  assign write_error_log   = reg_write && cmd_address == CSR_ERROR_LOG;
  assign write_inject_ctrl = reg_write && cmd_address == CSR_INJECT_CTRL;
  assign write_mask_lo     = reg_write && cmd_address == CSR_INJECT_MASK_LO;
  assign write_mask_hi     = reg_write && cmd_address == CSR_INJECT_MASK_HI;
  assign write_known       = write_control || write_move || write_error_log || write_inject_ctrl || write_mask_lo || write_mask_hi;

  // Control and injection arm
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable     <= 1'b0;
      inject_arm <= 1'b0;
    end else begin
      if (write_control) begin
        enable <= write_word[0];
      end
      if (write_inject_ctrl) begin
        inject_arm <= write_word[0];
      end else if (inject_done) begin
        inject_arm <= 1'b0;
      end
    end
  end

  // Move request
  assign move_start  = write_move && !move_busy;
  assign move_bus    = write_word[MOVE_BUS_MSB:MOVE_BUS_LSB];
  assign move_device = write_word[MOVE_DEVICE_MSB:MOVE_DEVICE_LSB];
  assign move_domain = write_word[MOVE_DOMAIN_MSB:MOVE_DOMAIN_LSB];

  // Injection mask
  logic        mask_lo_clk;
  logic        mask_hi_clk;
  logic [31:0] mask_lo;
  logic [31:0] mask_hi;

  clock_gate u_cg_mask_lo (
    .clk         (clk),
    .enable      (write_mask_lo || core_reset),
    .test_enable (scan_en),
    .gated_clk   (mask_lo_clk)
  );

  clock_gate u_cg_mask_hi (
    .clk         (clk),
    .enable      (write_mask_hi || core_reset),
    .test_enable (scan_en),
    .gated_clk   (mask_hi_clk)
  );

  always_ff @(posedge mask_lo_clk) begin
    if (core_reset) begin
      mask_lo <= 32'h0;
    end else begin
      mask_lo <= write_word;
    end
  end

  always_ff @(posedge mask_hi_clk) begin
    if (core_reset) begin
      mask_hi <= 32'h0;
    end else begin
      mask_hi <= write_word;
    end
  end

  assign inject_mask = {mask_hi, mask_lo};

  // Error log, where a new error wins over a clear in the same cycle
  logic        error_uncorrectable_seen;
  logic        error_corrected_seen;
  logic [7:0]  error_set;
  logic [1:0]  error_way;
  logic        error_log_clk;

  clock_gate u_cg_error_log (
    .clk         (clk),
    .enable      (error_log_valid || write_error_log || core_reset),
    .test_enable (scan_en),
    .gated_clk   (error_log_clk)
  );

  always_ff @(posedge error_log_clk) begin
    if (core_reset) begin
      error_uncorrectable_seen <= 1'b0;
      error_corrected_seen     <= 1'b0;
      error_set                <= 8'h0;
      error_way                <= 2'h0;
    end else begin
      if (error_log_valid && error_log_uncorrectable) begin
        error_uncorrectable_seen <= 1'b1;
      end else if (write_error_log && write_word[0]) begin
        error_uncorrectable_seen <= 1'b0;
      end
      if (error_log_valid && !error_log_uncorrectable) begin
        error_corrected_seen <= 1'b1;
      end else if (write_error_log && write_word[1]) begin
        error_corrected_seen <= 1'b0;
      end
      if (error_log_valid) begin
        error_set <= error_log_set;
        error_way <= error_log_way;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  localparam int COUNTERS = 8;

  logic [1:0]  count_step [COUNTERS];
  logic [31:0] count_value [COUNTERS];

  assign count_step[0] = {1'b0, event_forwarded};
  assign count_step[1] = {1'b0, event_rejected};
  assign count_step[2] = {1'b0, event_retry};
  assign count_step[3] = {1'b0, event_snoop};
  assign count_step[4] = {1'b0, event_backinv};
  assign count_step[5] = {1'b0, event_corrected};
  assign count_step[6] = {1'b0, event_uncorrectable};
  assign count_step[7] = 2'(event_alloc_dropped) + 2'(event_cpl_unexpected) + 2'(ring_overrun);

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        count_clk;
    logic [31:0] count_q;

    clock_gate u_cg_count (
      .clk         (clk),
      .enable      (count_step[k] != 2'd0 || core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (core_reset) begin
        count_q <= 32'h0;
      end else begin
        count_q <= count_q + 32'(count_step[k]);
      end
    end

    assign count_value[k] = count_q;
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  logic [31:0] read_word;
  logic        read_known;

  always_comb begin
    read_word  = 32'h0;
    read_known = 1'b1;
    case (cmd_address)
      CSR_ID:                read_word = {DAP_ID_CODE, 8'h00, 8'(TRACKER_ENTRIES)};
      CSR_CONTROL:           read_word = {31'h0, enable};
      CSR_MOVE:              read_word = 32'h0;
      CSR_MOVE_STATUS:       read_word = move_status;
      CSR_ERROR_LOG:         read_word = {20'h0, error_way, error_set, error_corrected_seen, error_uncorrectable_seen};
      CSR_INJECT_CTRL:       read_word = {31'h0, inject_arm};
      CSR_INJECT_MASK_LO:    read_word = inject_mask[31:0];
      CSR_INJECT_MASK_HI:    read_word = inject_mask[63:32];
      CSR_CNT_FORWARDED:     read_word = count_value[0];
      CSR_CNT_REJECTED:      read_word = count_value[1];
      CSR_CNT_RETRY:         read_word = count_value[2];
      CSR_CNT_SNOOPS:        read_word = count_value[3];
      CSR_CNT_BACKINV:       read_word = count_value[4];
      CSR_CNT_CORRECTED:     read_word = count_value[5];
      CSR_CNT_UNCORRECTABLE: read_word = count_value[6];
      CSR_CNT_DROPPED:       read_word = count_value[7];
      default:               read_known = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Table access sequence
  // ---------------------------------------------------------------------------

  assign table_req_valid  = state == CSR_TABLE_REQ;
  assign table_req_write  = is_write;
  assign table_req_select = cmd_table[2:0];
  assign table_req_row    = cmd_address;
  assign table_req_data   = cmd_data;

  assign sf_req_valid = state == CSR_SF_REQ;
  assign sf_req_write = is_write;
  assign sf_req_way   = cmd_table[1:0];
  assign sf_req_row   = cmd_address;
  assign sf_req_data  = cmd_data[63:0];

  logic table_command;
  logic table_done;
  logic filter_done;

  // Both sides answer at least one cycle after they take the request
  assign table_command = cmd_code == RCMD_TABLE_READ || cmd_code == RCMD_TABLE_WRITE;
  assign table_done    = state == CSR_TABLE_RSP && table_rsp_valid;
  assign filter_done   = state == CSR_SF_RSP && sf_rsp_valid;

  always_comb begin
    state_next = state;
    case (state)
      CSR_IDLE: begin
        if (start && table_command && is_table) begin
          state_next = CSR_TABLE_REQ;
        end else if (start && table_command && is_filter) begin
          state_next = CSR_SF_REQ;
        end
      end
      CSR_TABLE_REQ: begin
        if (table_req_taken) begin
          state_next = CSR_TABLE_RSP;
        end
      end
      CSR_TABLE_RSP: begin
        if (table_done) begin
          state_next = CSR_IDLE;
        end
      end
      CSR_SF_REQ: begin
        if (sf_req_taken) begin
          state_next = CSR_SF_RSP;
        end
      end
      CSR_SF_RSP: begin
        if (filter_done) begin
          state_next = CSR_IDLE;
        end
      end
      default: begin
        state_next = CSR_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= CSR_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------

  logic immediate;

  assign immediate = start && !(table_command && (is_table || is_filter));

  always_comb begin
    rsp_valid  = 1'b0;
    rsp_status = RSTAT_OK;
    rsp_data   = 128'h0;
    if (immediate) begin
      rsp_valid = 1'b1;
      if (cmd_code == RCMD_NOP) begin
        rsp_status = RSTAT_OK;
      end else if (reg_read && read_known) begin
        rsp_data[31:0] = read_word;
      end else if (write_move && move_busy) begin
        rsp_status = RSTAT_BUSY;
      end else if (!(reg_write && write_known)) begin
        rsp_status = RSTAT_ERROR;
      end
    end else if (table_done) begin
      rsp_valid  = 1'b1;
      rsp_status = table_rsp_status;
      if (!is_write) begin
        rsp_data = table_rsp_data;
      end
    end else if (filter_done) begin
      rsp_valid      = 1'b1;
      rsp_data[63:0] = sf_rsp_data;
    end
  end

endmodule
