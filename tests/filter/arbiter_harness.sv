// =============================================================================
// arbiter_harness.sv
// Formal harness of the filter's slot arbiter
// =============================================================================

module arbiter_harness
  import dap_pkg::*;
#(
  parameter int PROPERTY        = 0,
  parameter int BOUND           = 0,
  parameter bit EXACT           = 1'b1,
  parameter bit WALK_AFTER_INIT = 1'b0
) (
  input  logic                    clk,
  input  logic                    core_reset,

  input  logic                    snoop_valid,
  input  logic [11:0]             snoop_id,
  input  logic [1:0]              snoop_type,
  input  logic [LINE_WIDTH-1:0]   snoop_line,

  input  logic                    place_take_alloc,
  input  logic                    place_take_release,
  input  logic [LINE_WIDTH-1:0]   req_match_line,
  input  logic                    update_valid,
  input  logic                    update_release,
  input  logic                    update_drop,
  input  logic [3:0]              update_opcode,
  input  logic [LINE_WIDTH-1:0]   update_line,
  input  logic [3:0]              update_domain,

  input  logic                    snoop_match_tracker,
  input  logic                    snoop_match_bi,
  input  logic [3:0]              snoop_match_bi_domain,
  input  logic                    bi_complete,
  input  logic                    bi_complete_walk,
  input  logic [4:0]              tracker_free_count,
  input  logic [4:0]              tracker_walk_count,

  input  logic                    walk_start,
  input  logic [3:0]              walk_domain,

  input  logic                    sf_req_valid,
  input  logic                    sf_req_write,
  input  logic [1:0]              sf_req_way,
  input  logic [7:0]              sf_req_row,
  input  logic [63:0]             sf_req_data,

  input  logic                    inject_arm,
  input  logic [63:0]             inject_mask
);

  localparam int PROPERTY_WALK   = 0;
  localparam int PROPERTY_UPDATE = 1;
  localparam int PROPERTY_RING   = 2;
  localparam int PROPERTY_LONE   = 3;
  localparam int PROPERTY_WRITE  = 4;

  // Proofs run without EXACT, so with the tracker counts free in their range
  // and ring accesses back to back, which covers more than the block does.
  // The ring node sends the answer of a filter access and takes a whole
  // command frame, five ring words each, before it issues the next command,
  // which is 12 ring cycles (48 cycles) after the answer. 40 are assumed,
  // which leaves margin for the crossings.
  localparam int RING_GAP = EXACT ? 40 : 1;

  // ---------------------------------------------------------------------------
  // Filter in functional mode
  // ---------------------------------------------------------------------------

  logic       snoop_take;
  logic       init_done;
  logic [3:0] bi_alloc_valid;
  logic       bi_alloc_walk;
  logic [4:0] bi_free_count;
  logic [4:0] bi_walk_count;
  logic       alloc_place_free;
  logic       release_place_free;
  logic       walk_busy;
  logic       sf_req_taken;

  dap_snoop_filter u_filter (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (1'b0),
    .test_mode               (1'b0),
    .snoop_valid             (snoop_valid),
    .snoop_id                (snoop_id),
    .snoop_type              (snoop_type),
    .snoop_line              (snoop_line),
    .snoop_take              (snoop_take),
    .rsp_valid               (),
    .rsp_data                (),
    .init_done               (init_done),
    .alloc_place_free        (alloc_place_free),
    .release_place_free      (release_place_free),
    .place_take_alloc        (place_take_alloc),
    .place_take_release      (place_take_release),
    .req_match_line          (req_match_line),
    .req_match_alloc         (),
    .req_match_release       (),
    .update_valid            (update_valid),
    .update_release          (update_release),
    .update_drop             (update_drop),
    .update_opcode           (update_opcode),
    .update_line             (update_line),
    .update_domain           (update_domain),
    .snoop_match_line        (),
    .snoop_match_valid       (),
    .snoop_match_tracker     (snoop_match_tracker),
    .snoop_match_bi          (snoop_match_bi),
    .snoop_match_bi_domain   (snoop_match_bi_domain),
    .bi_alloc_valid          (bi_alloc_valid),
    .bi_alloc_line           (),
    .bi_alloc_domain         (),
    .bi_alloc_walk           (bi_alloc_walk),
    .bi_free_count           (bi_free_count),
    .bi_walk_count           (bi_walk_count),
    .walk_start              (walk_start),
    .walk_domain             (walk_domain),
    .walk_busy               (walk_busy),
    .walk_done               (),
    .walk_error              (),
    .walk_step               (),
    .sf_req_valid            (sf_req_valid),
    .sf_req_write            (sf_req_write),
    .sf_req_way              (sf_req_way),
    .sf_req_row              (sf_req_row),
    .sf_req_data             (sf_req_data),
    .sf_req_taken            (sf_req_taken),
    .sf_rsp_valid            (),
    .sf_rsp_data             (),
    .inject_arm              (inject_arm),
    .inject_mask             (inject_mask),
    .inject_done             (),
    .event_corrected         (),
    .event_uncorrectable     (),
    .event_alloc_dropped     (),
    .error_log_valid         (),
    .error_log_uncorrectable (),
    .error_log_set           (),
    .error_log_way           ()
  );

  // ---------------------------------------------------------------------------
  // Last cycle
  // ---------------------------------------------------------------------------

  logic                  started = 1'b0;
  logic                  snoop_pending_last;
  logic [11:0]           snoop_id_last;
  logic [1:0]            snoop_type_last;
  logic [LINE_WIDTH-1:0] snoop_line_last;
  logic                  ring_pending_last;
  logic                  ring_write_last;
  logic [1:0]            ring_way_last;
  logic [7:0]            ring_row_last;
  logic [63:0]           ring_data_last;
  logic [1:0]            snoop_taken_last;

  always_ff @(posedge clk) begin
    started            <= 1'b1;
    snoop_pending_last <= snoop_valid & ~snoop_take & ~core_reset;
    snoop_id_last      <= snoop_id;
    snoop_type_last    <= snoop_type;
    snoop_line_last    <= snoop_line;
    ring_pending_last  <= sf_req_valid & ~sf_req_taken & ~core_reset;
    ring_write_last    <= sf_req_write;
    ring_way_last      <= sf_req_way;
    ring_row_last      <= sf_req_row;
    ring_data_last     <= sf_req_data;
    snoop_taken_last   <= core_reset ? 2'b00 : {snoop_taken_last[0], snoop_take};
  end

  // ---------------------------------------------------------------------------
  // Interfaces
  // ---------------------------------------------------------------------------

  // Reset in the first cycle, and at any time after
  always_comb begin
    assume (started | core_reset);
  end

  // The snoop port's ready stays low in reset and initialization, and a
  // snoop is held until its slot.
  logic snoop_pending;

  assign snoop_pending = snoop_pending_last & ~core_reset;

  always_comb begin
    assume (~snoop_valid | (init_done & ~core_reset));
    assume (~snoop_pending | snoop_valid);
    assume (~snoop_pending | (snoop_id == snoop_id_last));
    assume (~snoop_pending | (snoop_type == snoop_type_last));
    assume (~snoop_pending | (snoop_line == snoop_line_last));
  end

  // The register block holds a ring access until the taken pulse, and the
  // next one comes RING_GAP cycles after it at the earliest.
  logic       ring_pending;
  logic [7:0] ring_quiet;

  assign ring_pending = ring_pending_last & ~core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_quiet <= 8'hff;
    end else if (sf_req_taken) begin
      ring_quiet <= 8'd0;
    end else if (ring_quiet != 8'hff) begin
      ring_quiet <= ring_quiet + 8'd1;
    end
  end

  always_comb begin
    assume (~ring_pending | sf_req_valid);
    assume (~ring_pending | (sf_req_write == ring_write_last));
    assume (~ring_pending | (sf_req_way == ring_way_last));
    assume (~ring_pending | (sf_req_row == ring_row_last));
    assume (~ring_pending | (sf_req_data == ring_data_last));
    assume (~sf_req_valid | ring_pending | (ring_quiet >= 8'(RING_GAP)) | core_reset);
  end

  // Places are taken only while free, by requests that enter after
  // initialization, one request at R3 in a cycle, and every update returns
  // a place that was taken.
  always_comb begin
    assume (~(place_take_alloc & place_take_release));
    assume (~place_take_alloc | (alloc_place_free & init_done & ~core_reset));
    assume (~place_take_release | (release_place_free & init_done & ~core_reset));
    assume (~update_valid | ~core_reset);
    assume (~(update_valid & ~update_release) | (u_filter.u_alloc_queue.reserved != '0));
    assume (~(update_valid & update_release) | (u_filter.u_release_queue.reserved != '0));
  end

  // Back-invalidate counts as the tracker keeps them. An entry is taken by
  // each back-invalidate that the filter decides, and one busy entry at most
  // completes in a cycle. Without EXACT the counts are free within their
  // range.
  // With EXACT a snoop query writes nothing either, so a trace needs no
  // single-bit errors planted over the ring.
  if (EXACT) begin : g_tracker
    always_ff @(posedge clk) begin
      if (core_reset) begin
        bi_free_count <= 5'(BI_ENTRIES);
        bi_walk_count <= 5'd0;
      end else begin
        bi_free_count <= bi_free_count - 5'($countones(bi_alloc_valid)) + 5'(bi_complete);
        bi_walk_count <= bi_walk_count + (bi_alloc_walk ? 5'($countones(bi_alloc_valid)) : 5'd0)
                       - 5'(bi_complete_walk);
      end
    end

    always_comb begin
      assume (~bi_complete | (bi_free_count != 5'(BI_ENTRIES)));
      assume (~bi_complete_walk | (bi_complete & (bi_walk_count != 5'd0)));
      assume (~bi_complete | bi_complete_walk
              | ({1'b0, bi_free_count} + {1'b0, bi_walk_count} < 6'(BI_ENTRIES)));
      assume ($countones(u_filter.back_invalidate) <= int'(bi_free_count));
      assume ((u_filter.wq_push_mask == 4'd0) | u_filter.s2_may_write);
    end
  end else begin : g_tracker_free
    assign bi_free_count = tracker_free_count;
    assign bi_walk_count = tracker_walk_count;

    always_comb begin
      assume (bi_free_count <= 5'(BI_ENTRIES));
      assume ({1'b0, bi_free_count} + {1'b0, bi_walk_count} <= 6'(BI_ENTRIES));
    end
  end

  // The move engine starts a walk only while none runs. Starting after
  // initialization is not guaranteed by the move engine.
  always_comb begin
    assume (~walk_start | (~walk_busy & ~core_reset));
    if (WALK_AFTER_INIT) begin
      assume (~walk_start | init_done);
    end
  end

  // Decisions of S3. The proof replaces these signals with free ones, so
  // that the words read and bypassed drop out of it, and keeps here only
  // what the RTL guarantees for each of them: a write only for an operation
  // in S3 that reserved a place or finds room for a correction,
  // back-invalidates only for a walk or at most one for an allocation, and
  // a walk error only for a walk.
  always_comb begin
    assume ((u_filter.wq_push_mask == 4'd0)
            | (u_filter.s2_valid & (u_filter.s2_may_write | u_filter.correct_room)));
    assume ((u_filter.back_invalidate == 4'd0) | u_filter.is_walk | u_filter.is_alloc);
    assume (~u_filter.is_alloc | ($countones(u_filter.back_invalidate) <= 1));
    assume (~u_filter.walk_op_error | u_filter.is_walk);
  end

  // ---------------------------------------------------------------------------
  // Ring wait
  // ---------------------------------------------------------------------------

  // Cycles that the ring access has waited for its slot since it was
  // presented, or since initialization ended
  logic       ring_presented;
  logic [7:0] ring_wait_cycles;

  assign ring_presented = sf_req_valid & ~u_filter.ring_busy & init_done & ~core_reset;

  always_ff @(posedge clk) begin
    if (~ring_presented) begin
      ring_wait_cycles <= 8'd0;
    end else if (ring_wait_cycles != 8'hff) begin
      ring_wait_cycles <= ring_wait_cycles + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write wait
  // ---------------------------------------------------------------------------

  // Cycles that the write at the head of the queue has waited for its slot
  logic       write_presented;
  logic [7:0] write_wait_cycles;

  assign write_presented = (u_filter.wq_count != 3'd0) & init_done & ~core_reset;

  always_ff @(posedge clk) begin
    if (~write_presented | u_filter.grant_write) begin
      write_wait_cycles <= 8'd0;
    end else if (write_wait_cycles != 8'hff) begin
      write_wait_cycles <= write_wait_cycles + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  if (PROPERTY == PROPERTY_WALK) begin : g_walk
    always_comb begin
      if (~core_reset) begin
        assert (u_filter.walk_owed <= 3'(BOUND));
      end
    end
  end

  if (PROPERTY == PROPERTY_UPDATE) begin : g_update
    always_comb begin
      if (~core_reset) begin
        assert (u_filter.update_owed <= 3'(BOUND));
      end
    end
  end

  if (PROPERTY == PROPERTY_RING) begin : g_ring
    always_comb begin
      if (~core_reset) begin
        assert (~ring_presented | (ring_wait_cycles <= 8'(BOUND)));
      end
    end
  end

  if (PROPERTY == PROPERTY_WRITE) begin : g_write
    always_comb begin
      if (~core_reset) begin
        assert (~write_presented | (write_wait_cycles <= 8'(BOUND)));
      end
    end
  end

  // A snoop that is new, meets no snoop in S1 or S2 and is not held by a due
  // ring access loses no more than this slot.
  if (PROPERTY == PROPERTY_LONE) begin : g_lone
    logic lone_skipped;

    always_ff @(posedge clk) begin
      lone_skipped <= snoop_valid & ~snoop_take & ~snoop_pending & (snoop_taken_last == 2'b00)
                    & ~u_filter.snoop_held & ~core_reset;
    end

    always_comb begin
      if (~core_reset) begin
        assert (~lone_skipped | snoop_take | u_filter.snoop_held);
      end
    end
  end

endmodule
