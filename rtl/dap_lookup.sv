// =============================================================================
// dap_lookup.sv
// Table lookup, permission checks and reject register
// =============================================================================

module dap_lookup
  import dap_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic                    enable,

  // R0 to R1
  input  logic                    r0_valid,
  input  logic [HDR_WIDTH-1:0]    r0_hdr,
  input  logic                    r0_retry,
  output logic                    r1_accept,

  // Tracker
  output logic                    r1_advance,
  output logic [LINE_WIDTH-1:0]   r1_line,
  input  logic                    r2_hit_any,
  input  logic                    r2_hit_alloc,
  output logic                    r3_forward,
  output logic [LINE_WIDTH-1:0]   r3_line,
  output logic [3:0]              r3_opcode,
  output logic [DOMAIN_WIDTH-1:0] r3_domain,
  output logic                    r3_skip_update,
  input  logic                    r3_bi_hit,
  input  logic                    entry_free_any,
  input  logic                    entry_free_general,

  // Egress
  output logic [HDR_WIDTH-1:0]    r3_hdr,
  input  logic                    egress_ready,

  // Snoop side
  input  logic                    alloc_place_free,
  input  logic                    release_place_free,
  output logic                    place_take_alloc,
  output logic                    place_take_release,

  // Root-port reject
  output logic                    rp_rej_valid,
  output logic [31:0]             rp_rej_data,

  // Ring table access
  input  logic                    table_req_valid,
  input  logic                    table_req_write,
  input  logic [2:0]              table_req_select,
  input  logic [7:0]              table_req_row,
  input  logic [127:0]            table_req_data,
  output logic                    table_req_taken,
  output logic                    table_rsp_valid,
  output logic [3:0]              table_rsp_status,
  output logic [127:0]            table_rsp_data,

  // Move engine
  input  logic                    move_table_valid,
  input  logic                    move_table_write,
  input  logic [DOMAIN_WIDTH-1:0] move_table_domain,
  output logic                    move_table_done,
  output logic [DOMAIN_WIDTH-1:0] move_table_old_domain,
  input  logic                    move_row_lock,
  input  logic                    hold_on,
  input  logic [BUS_WIDTH-1:0]    hold_bus,
  input  logic [DEVICE_WIDTH-1:0] hold_device,
  output logic                    lookup_device_strict,
  output logic                    lookup_device_any,
  input  logic                    moved_valid,
  input  logic [BUS_WIDTH-1:0]    moved_bus,
  input  logic [DEVICE_WIDTH-1:0] moved_device,
  input  logic [DOMAIN_WIDTH-1:0] moved_old_domain,

  // Counters
  output logic                    event_forwarded,
  output logic                    event_rejected,
  output logic                    event_retry
);

  // ---------------------------------------------------------------------------
  // Table port owner
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PORT_LOOKUP,
    PORT_RING_READ,
    PORT_RING_WRITE,
    PORT_MOVE_READ,
    PORT_MOVE_MODIFY,
    PORT_MOVE_WRITE
  } port_state_t;

  port_state_t  port_state_q;
  port_state_t  port_state_next;
  logic [2:0]   port_select_q;
  logic [7:0]   port_row_q;
  logic         ring_capture_q;
  logic         move_capture_q;
  logic         move_taken_q;
  logic         move_write_q;
  logic [DEVICE_WIDTH-1:0] move_device_q;
  logic [DOMAIN_WIDTH-1:0] move_domain_q;
  logic [127:0] table_data_q;
  logic         rsp_valid_q;
  logic [3:0]   rsp_status_q;
  logic         move_done_q;
  logic [DOMAIN_WIDTH-1:0] old_domain_q;

  logic         port_free;
  logic         move_take;
  logic         ring_take;
  logic         ring_locked;
  logic         ring_bad_select;
  logic         ring_write_take;
  logic         ring_read_take;

  logic [127:0] devtab_read;
  logic [127:0] rmask_read;
  logic [127:0] wmask_read;
  logic [127:0] ring_read_row;
  logic [127:0] move_row_next;

  assign port_free   = port_state_q == PORT_LOOKUP;
  assign move_take   = port_free && move_table_valid && !move_taken_q;
  assign ring_take   = port_free && !move_take && table_req_valid;
  assign ring_locked = table_req_write && table_req_select == 3'd0 && move_row_lock && table_req_row == hold_bus;

  // Selects other than the three tables are not this port's, so they are
  // answered with an error and touch nothing.
  assign ring_bad_select = table_req_select > 3'd2;
  assign ring_write_take = ring_take && table_req_write && !ring_locked && !ring_bad_select;
  assign ring_read_take  = ring_take && !table_req_write && !ring_bad_select;

  assign table_req_taken = ring_take;

  always_comb begin
    port_state_next = port_state_q;
    case (port_state_q)
      PORT_LOOKUP: begin
        if (move_take) begin
          port_state_next = PORT_MOVE_READ;
        end else if (ring_write_take) begin
          port_state_next = PORT_RING_WRITE;
        end else if (ring_read_take) begin
          port_state_next = PORT_RING_READ;
        end
      end
      PORT_MOVE_READ: begin
        if (move_write_q) begin
          port_state_next = PORT_MOVE_MODIFY;
        end else begin
          port_state_next = PORT_LOOKUP;
        end
      end
      PORT_MOVE_MODIFY: begin
        port_state_next = PORT_MOVE_WRITE;
      end
      default: begin
        port_state_next = PORT_LOOKUP;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_state_q   <= PORT_LOOKUP;
      ring_capture_q <= 1'b0;
      move_capture_q <= 1'b0;
      move_taken_q   <= 1'b0;
      rsp_valid_q    <= 1'b0;
      move_done_q    <= 1'b0;
    end else begin
      port_state_q   <= port_state_next;
      ring_capture_q <= port_state_q == PORT_RING_READ;
      move_capture_q <= port_state_q == PORT_MOVE_READ && !move_write_q;
      move_taken_q   <= move_table_valid && (move_taken_q || move_take);
      rsp_valid_q    <= ring_capture_q || port_state_q == PORT_RING_WRITE || (ring_take && (ring_locked || ring_bad_select));
      move_done_q    <= move_capture_q || port_state_q == PORT_MOVE_WRITE;
    end
  end

  // Port request
  logic port_clk;

  clock_gate u_cg_port (
    .clk         (clk),
    .enable      (move_take || ring_take || core_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (core_reset) begin
      port_select_q <= 3'd0;
      port_row_q    <= 8'd0;
      move_write_q  <= 1'b0;
      move_device_q <= '0;
      move_domain_q <= '0;
      rsp_status_q  <= TABLE_RSP_OK;
    end else if (move_take) begin
      port_select_q <= 3'd0;
      port_row_q    <= hold_bus;
      move_write_q  <= move_table_write;
      move_device_q <= hold_device;
      move_domain_q <= move_table_domain;
    end else begin
      port_select_q <= table_req_select;
      port_row_q    <= table_req_row;
      if (ring_bad_select) begin
        rsp_status_q <= RSTAT_ERROR;
      end else if (ring_locked) begin
        rsp_status_q <= TABLE_RSP_BUSY;
      end else begin
        rsp_status_q <= TABLE_RSP_OK;
      end
    end
  end

  // Table data: ring write data, ring read data, or the moved row
  always_comb begin
    case (port_select_q)
      3'd1:    ring_read_row = rmask_read;
      3'd2:    ring_read_row = wmask_read;
      default: ring_read_row = devtab_read;
    endcase
  end

  // The moved entry is chosen by a compare per device, not by a variable
  // part-select, which some tools read as a shift by a negative amount.
  always_comb begin
    move_row_next = devtab_read;
    for (int device = 0; device < 128 / DOMAIN_WIDTH; device++) begin
      if (move_device_q == DEVICE_WIDTH'(device)) begin
        move_row_next[device*DOMAIN_WIDTH +: DOMAIN_WIDTH] = move_domain_q;
      end
    end
  end

  logic data_load;
  logic data_clk;

  assign data_load = ring_write_take || ring_capture_q || port_state_q == PORT_MOVE_MODIFY;

  clock_gate u_cg_data (
    .clk         (clk),
    .enable      (data_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (core_reset) begin
      table_data_q <= '0;
    end else if (ring_write_take) begin
      table_data_q <= table_req_data;
    end else if (ring_capture_q) begin
      table_data_q <= ring_read_row;
    end else begin
      table_data_q <= move_row_next;
    end
  end

  logic old_domain_clk;

  clock_gate u_cg_old_domain (
    .clk         (clk),
    .enable      (move_capture_q || core_reset),
    .test_enable (scan_en),
    .gated_clk   (old_domain_clk)
  );

  always_ff @(posedge old_domain_clk) begin
    if (core_reset) begin
      old_domain_q <= '0;
    end else begin
      old_domain_q <= devtab_read[move_device_q*DOMAIN_WIDTH +: DOMAIN_WIDTH];
    end
  end

  assign table_rsp_valid       = rsp_valid_q;
  assign table_rsp_status      = rsp_status_q;
  assign table_rsp_data        = table_data_q;
  assign move_table_done       = move_done_q;
  assign move_table_old_domain = old_domain_q;

  // ---------------------------------------------------------------------------
  // R1
  // ---------------------------------------------------------------------------

  logic                 r1_valid_q;
  logic [HDR_WIDTH-1:0] r1_hdr_q;
  logic                 r1_retry_q;
  logic                 r1_load;
  logic                 r1_clk;
  logic                 r2_accept;

  assign r1_advance = r1_valid_q && port_free && r2_accept;
  assign r1_accept  = !r1_valid_q || r1_advance;
  assign r1_load    = r0_valid && r1_accept;
  assign r1_line    = r1_hdr_q[HDR_LINE_MSB:HDR_LINE_LSB];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r1_valid_q <= 1'b0;
    end else if (r1_accept) begin
      r1_valid_q <= r0_valid;
    end
  end

  clock_gate u_cg_r1 (
    .clk         (clk),
    .enable      (r1_load),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_hdr_q   <= r0_hdr;
    r1_retry_q <= r0_retry;
  end

  // ---------------------------------------------------------------------------
  // Table macros
  // ---------------------------------------------------------------------------

  logic       devtab_enable;
  logic       mask_enable;
  logic       rmask_enable;
  logic       wmask_enable;
  logic       devtab_write;
  logic       rmask_write;
  logic       wmask_write;
  logic [7:0] devtab_address;
  logic [7:0] mask_address;

  // R1 reads while it holds a request, also when it stalls, because the
  // read of a stalled request is never used.
  assign mask_enable  = port_free && r1_valid_q;
  assign devtab_write = (port_state_q == PORT_RING_WRITE && port_select_q == 3'd0) || port_state_q == PORT_MOVE_WRITE;
  assign rmask_write  = port_state_q == PORT_RING_WRITE && port_select_q == 3'd1;
  assign wmask_write  = port_state_q == PORT_RING_WRITE && port_select_q == 3'd2;

  assign devtab_enable = mask_enable || devtab_write || port_state_q == PORT_MOVE_READ || (port_state_q == PORT_RING_READ && port_select_q == 3'd0);
  assign rmask_enable  = mask_enable || rmask_write || (port_state_q == PORT_RING_READ && port_select_q == 3'd1);
  assign wmask_enable  = mask_enable || wmask_write || (port_state_q == PORT_RING_READ && port_select_q == 3'd2);

  assign devtab_address = port_free ? r1_hdr_q[HDR_BUS_MSB:HDR_BUS_LSB] : port_row_q;
  assign mask_address   = port_free ? r1_hdr_q[HDR_MASK_ROW_MSB:HDR_MASK_ROW_LSB] : port_row_q;

  sram_256x128 u_devtab (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (devtab_enable),
    .write_enable (devtab_write),
    .address      (devtab_address),
    .write_data   (table_data_q),
    .read_data    (devtab_read)
  );

  sram_256x128 u_rmask (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (rmask_enable),
    .write_enable (rmask_write),
    .address      (mask_address),
    .write_data   (table_data_q),
    .read_data    (rmask_read)
  );

  sram_256x128 u_wmask (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (wmask_enable),
    .write_enable (wmask_write),
    .address      (mask_address),
    .write_data   (table_data_q),
    .read_data    (wmask_read)
  );

  // ---------------------------------------------------------------------------
  // R2
  // ---------------------------------------------------------------------------

  logic                    r2_valid_q;
  logic [HDR_WIDTH-1:0]    r2_hdr_q;
  logic                    r2_retry_q;
  logic                    r2_clk;
  logic                    r3_accept;
  logic                    r2_advance;

  assign r2_advance = r2_valid_q && r3_accept;
  assign r2_accept  = !r2_valid_q || r2_advance;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r2_valid_q <= 1'b0;
    end else if (r2_accept) begin
      r2_valid_q <= r1_advance;
    end
  end

  clock_gate u_cg_r2 (
    .clk         (clk),
    .enable      (r1_advance),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_hdr_q   <= r1_hdr_q;
    r2_retry_q <= r1_retry_q;
  end

  // Domain and permission select
  logic [DEVICE_WIDTH-1:0] r2_device;
  logic [2:0]              r2_lane;
  logic [DOMAIN_WIDTH-1:0] fresh_domain;
  logic [MASK_WIDTH-1:0]   fresh_read_mask;
  logic [MASK_WIDTH-1:0]   fresh_write_mask;
  logic                    fresh_read_ok;
  logic                    fresh_write_ok;

  assign r2_device        = r2_hdr_q[HDR_DEVICE_MSB:HDR_DEVICE_LSB];
  assign r2_lane          = r2_hdr_q[HDR_LANE_MSB:HDR_LANE_LSB];
  assign fresh_domain     = devtab_read[r2_device*DOMAIN_WIDTH +: DOMAIN_WIDTH];
  assign fresh_read_mask  = rmask_read[r2_lane*MASK_WIDTH +: MASK_WIDTH];
  assign fresh_write_mask = wmask_read[r2_lane*MASK_WIDTH +: MASK_WIDTH];
  assign fresh_read_ok    = fresh_read_mask[fresh_domain];
  assign fresh_write_ok   = fresh_write_mask[fresh_domain];

  // Permission of the last moved device in its old domain, selected beside
  // the one above from a registered domain.
  logic                    r2_moved;
  logic                    fresh_old_read_ok;
  logic                    fresh_old_write_ok;

  assign r2_moved           = moved_valid && r2_hdr_q[HDR_RID_MSB:HDR_DEVICE_LSB] == {moved_bus, moved_device};
  assign fresh_old_read_ok  = r2_moved && fresh_read_mask[moved_old_domain];
  assign fresh_old_write_ok = r2_moved && fresh_write_mask[moved_old_domain];

  // Stall copy. The macros read the next row at a stalled edge, so a
  // request that stays in R2 keeps its domain and permissions here.
  logic                    copy_valid_q;
  logic [DOMAIN_WIDTH-1:0] copy_domain_q;
  logic                    copy_read_ok_q;
  logic                    copy_write_ok_q;
  logic [DOMAIN_WIDTH-1:0] copy_old_domain_q;
  logic                    copy_old_read_ok_q;
  logic                    copy_old_write_ok_q;
  logic                    r2_stall;
  logic                    copy_clk;

  logic [DOMAIN_WIDTH-1:0] r2_domain;
  logic                    r2_read_ok;
  logic                    r2_write_ok;
  logic [DOMAIN_WIDTH-1:0] r2_old_domain;
  logic                    r2_old_read_ok;
  logic                    r2_old_write_ok;

  assign r2_stall        = r2_valid_q && !r3_accept;
  assign r2_domain       = copy_valid_q ? copy_domain_q : fresh_domain;
  assign r2_read_ok      = copy_valid_q ? copy_read_ok_q : fresh_read_ok;
  assign r2_write_ok     = copy_valid_q ? copy_write_ok_q : fresh_write_ok;
  assign r2_old_domain   = copy_valid_q ? copy_old_domain_q : moved_old_domain;
  assign r2_old_read_ok  = copy_valid_q ? copy_old_read_ok_q : fresh_old_read_ok;
  assign r2_old_write_ok = copy_valid_q ? copy_old_write_ok_q : fresh_old_write_ok;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      copy_valid_q <= 1'b0;
    end else begin
      copy_valid_q <= r2_stall;
    end
  end

  clock_gate u_cg_copy (
    .clk         (clk),
    .enable      (r2_stall && !copy_valid_q),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_domain_q       <= fresh_domain;
    copy_read_ok_q      <= fresh_read_ok;
    copy_write_ok_q     <= fresh_write_ok;
    copy_old_domain_q   <= moved_old_domain;
    copy_old_read_ok_q  <= fresh_old_read_ok;
    copy_old_write_ok_q <= fresh_old_write_ok;
  end

  // ---------------------------------------------------------------------------
  // R3
  // ---------------------------------------------------------------------------

  // Opcode classes and the permission are decoded in R2, so that R3 holds
  // only the checks that change from cycle to cycle.
  logic [3:0]              r2_opcode;
  logic                    r2_bad_opcode;
  logic                    r2_write_class;
  logic                    r2_alloc_class;
  logic                    r2_release_class;
  logic                    r2_permitted;
  logic                    r2_old_permitted;

  assign r2_opcode        = r2_hdr_q[HDR_OPCODE_MSB:HDR_OPCODE_LSB];
  assign r2_bad_opcode    = r2_opcode > OP_LAST;
  assign r2_write_class   = r2_opcode == OP_WR || r2_opcode == OP_RDO || r2_opcode == OP_WB;
  assign r2_alloc_class   = r2_opcode == OP_RDS || r2_opcode == OP_RDO;
  assign r2_release_class = r2_opcode == OP_EVC || r2_opcode == OP_WB;
  assign r2_permitted     = r2_write_class ? r2_write_ok : r2_read_ok;
  assign r2_old_permitted = r2_release_class && (r2_write_class ? r2_old_write_ok : r2_old_read_ok);

  logic                    r3_valid_q;
  logic [HDR_WIDTH-1:0]    r3_hdr_q;
  logic                    r3_retry_q;
  logic [DOMAIN_WIDTH-1:0] r3_domain_q;
  logic                    r3_permitted_q;
  logic                    r3_old_permitted_q;
  logic [DOMAIN_WIDTH-1:0] r3_old_domain_q;
  logic                    r3_bad_opcode_q;
  logic                    r3_write_class_q;
  logic                    r3_alloc_class_q;
  logic                    r3_release_class_q;
  logic                    r3_hit_any_q;
  logic                    r3_hit_alloc_q;
  logic                    r3_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r3_valid_q <= 1'b0;
    end else if (r3_accept) begin
      r3_valid_q <= r2_advance;
    end
  end

  clock_gate u_cg_r3 (
    .clk         (clk),
    .enable      (r2_advance),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_hdr_q           <= r2_hdr_q;
    r3_retry_q         <= r2_retry_q;
    r3_domain_q        <= r2_domain;
    r3_permitted_q     <= r2_permitted;
    r3_old_permitted_q <= r2_old_permitted;
    r3_old_domain_q    <= r2_old_domain;
    r3_bad_opcode_q    <= r2_bad_opcode;
    r3_write_class_q   <= r2_write_class;
    r3_alloc_class_q   <= r2_alloc_class;
    r3_release_class_q <= r2_release_class;
  end

  // Match result. A back-invalidate of the request's line that is allocated
  // while it waits in R3 adds to it.
  logic hit_load;
  logic hit_clk;

  assign hit_load = r2_advance || (r3_valid_q && r3_bi_hit);

  clock_gate u_cg_hit (
    .clk         (clk),
    .enable      (hit_load),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    if (r2_advance) begin
      r3_hit_any_q   <= r2_hit_any;
      r3_hit_alloc_q <= r2_hit_alloc;
    end else begin
      r3_hit_any_q   <= 1'b1;
      r3_hit_alloc_q <= 1'b1;
    end
  end

  logic       no_place;
  logic       no_entry;
  logic       release_wait;

  assign no_place = r3_alloc_class_q && !alloc_place_free;
  assign no_entry = !r3_release_class_q && !entry_free_general;

  // A WB or EVC is never retried, because a back-invalidate may already
  // count it as accepted. It waits for an entry or a release place.
  assign release_wait = r3_release_class_q && (!release_place_free || !entry_free_any);

  // Checks in order; the first that applies decides
  logic       reject;
  logic [3:0] reason;
  logic       pass;

  always_comb begin
    reject = 1'b1;
    reason = REJ_RETRY;
    if (!enable) begin
      reason = REJ_DISABLED;
    end else if (r3_bad_opcode_q) begin
      reason = REJ_BAD_OPCODE;
    end else if (!r3_permitted_q && !r3_old_permitted_q) begin
      reason = r3_write_class_q ? REJ_NO_WRITE : REJ_NO_READ;
    end else if (r3_retry_q) begin
      reason = REJ_RETRY;
    end else if (r3_alloc_class_q && r3_hit_any_q) begin
      reason = REJ_RETRY;
    end else if (no_place) begin
      reason = REJ_RETRY;
    end else if (no_entry) begin
      reason = REJ_RETRY;
    end else begin
      reject = 1'b0;
    end
  end

  // A request that passes every check stalls for the egress, and a WB or
  // EVC also for its entry and release place.
  assign pass       = r3_valid_q && !reject;
  assign r3_forward = pass && egress_ready && !release_wait;
  assign r3_accept  = !r3_valid_q || reject || (egress_ready && !release_wait);

  assign r3_hdr         = r3_hdr_q;
  assign r3_line        = r3_hdr_q[HDR_LINE_MSB:HDR_LINE_LSB];
  assign r3_opcode      = r3_hdr_q[HDR_OPCODE_MSB:HDR_OPCODE_LSB];
  assign r3_domain      = r3_permitted_q ? r3_domain_q : r3_old_domain_q;
  assign r3_skip_update = r3_release_class_q && r3_hit_alloc_q;

  assign place_take_alloc   = r3_forward && r3_alloc_class_q;
  assign place_take_release = r3_forward && r3_release_class_q;

  // ---------------------------------------------------------------------------
  // R4 reject register
  // ---------------------------------------------------------------------------

  logic        rej_valid_q;
  logic [31:0] rej_data_q;
  logic        rej_clk;
  logic        r3_reject;

  assign r3_reject = r3_valid_q && reject;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rej_valid_q <= 1'b0;
    end else begin
      rej_valid_q <= r3_reject;
    end
  end

  clock_gate u_cg_reject (
    .clk         (clk),
    .enable      (r3_reject || core_reset),
    .test_enable (scan_en),
    .gated_clk   (rej_clk)
  );

  always_ff @(posedge rej_clk) begin
    if (core_reset) begin
      rej_data_q <= '0;
    end else begin
      rej_data_q <= {reason, r3_hdr_q[HDR_RID_MSB:HDR_RID_LSB], r3_hdr_q[HDR_TAG_MSB:HDR_TAG_LSB]};
    end
  end

  assign rp_rej_valid = rej_valid_q;
  assign rp_rej_data  = rej_data_q;

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  logic forwarded_q;
  logic rejected_q;
  logic retry_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      forwarded_q <= 1'b0;
      rejected_q  <= 1'b0;
      retry_q     <= 1'b0;
    end else begin
      forwarded_q <= r3_forward;
      rejected_q  <= r3_reject && reason != REJ_RETRY;
      retry_q     <= r3_reject && reason == REJ_RETRY;
    end
  end

  assign event_forwarded = forwarded_q;
  assign event_rejected  = rejected_q;
  assign event_retry     = retry_q;

  // ---------------------------------------------------------------------------
  // Requests of the moving device
  // ---------------------------------------------------------------------------

  logic [BUS_WIDTH+DEVICE_WIDTH-1:0] hold_target;

  assign hold_target = {hold_bus, hold_device};

  function automatic logic is_target(input logic [HDR_RID_MSB:HDR_DEVICE_LSB] requester, input logic [BUS_WIDTH+DEVICE_WIDTH-1:0] target);
    return requester == target;
  endfunction

  function automatic logic passes_hold(input logic [3:0] stage_opcode);
    return stage_opcode == OP_WB || stage_opcode == OP_EVC;
  endfunction

  logic [2:0] stage_target;
  logic [2:0] stage_passes;

  assign stage_target[0] = r1_valid_q && is_target(r1_hdr_q[HDR_RID_MSB:HDR_DEVICE_LSB], hold_target);
  assign stage_target[1] = r2_valid_q && is_target(r2_hdr_q[HDR_RID_MSB:HDR_DEVICE_LSB], hold_target);
  assign stage_target[2] = r3_valid_q && is_target(r3_hdr_q[HDR_RID_MSB:HDR_DEVICE_LSB], hold_target);
  assign stage_passes[0] = passes_hold(r1_hdr_q[HDR_OPCODE_MSB:HDR_OPCODE_LSB]);
  assign stage_passes[1] = passes_hold(r2_hdr_q[HDR_OPCODE_MSB:HDR_OPCODE_LSB]);
  assign stage_passes[2] = passes_hold(r3_hdr_q[HDR_OPCODE_MSB:HDR_OPCODE_LSB]);

  assign lookup_device_any    = hold_on && |stage_target;
  assign lookup_device_strict = hold_on && |(stage_target & ~stage_passes);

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

  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(r3_forward && r3_reject));
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(r1_advance) || (port_free));
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(copy_valid_q) || (r2_valid_q));
`endif

endmodule
