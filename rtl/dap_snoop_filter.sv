// =============================================================================
// dap_snoop_filter.sv
// Four-way snoop filter with slot arbiter and walks
// =============================================================================

module dap_snoop_filter
  import dap_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,
  input  logic                    test_mode,

  // Snoop port
  input  logic                    snoop_valid,
  input  logic [11:0]             snoop_id,
  input  logic [1:0]              snoop_type,
  input  logic [LINE_WIDTH-1:0]   snoop_line,
  output logic                    snoop_take,
  output logic                    rsp_valid,
  output logic [31:0]             rsp_data,
  output logic                    init_done,

  // Request side: places and line match
  output logic                    alloc_place_free,
  output logic                    release_place_free,
  input  logic                    place_take_alloc,
  input  logic                    place_take_release,
  input  logic [LINE_WIDTH-1:0]   req_match_line,
  output logic                    req_match_alloc,
  output logic                    req_match_release,

  // Request side: completed updates
  input  logic                    update_valid,
  input  logic                    update_release,
  input  logic                    update_drop,
  input  logic [3:0]              update_opcode,
  input  logic [LINE_WIDTH-1:0]   update_line,
  input  logic [3:0]              update_domain,

  // Request side: tracker
  output logic [LINE_WIDTH-1:0]   snoop_match_line,
  output logic                    snoop_match_valid,
  input  logic                    snoop_match_tracker,
  input  logic                    snoop_match_bi,
  input  logic [3:0]              snoop_match_bi_domain,
  output logic [3:0]              bi_alloc_valid,
  output logic [4*LINE_WIDTH-1:0] bi_alloc_line,
  output logic [15:0]             bi_alloc_domain,
  output logic                    bi_alloc_walk,
  input  logic [4:0]              bi_free_count,
  input  logic [4:0]              bi_walk_count,

  // Request side: flush walk
  input  logic                    walk_start,
  input  logic [3:0]              walk_domain,
  output logic                    walk_busy,
  output logic                    walk_done,
  output logic                    walk_error,
  output logic                    walk_step,

  // Ring access to a way
  input  logic                    sf_req_valid,
  input  logic                    sf_req_write,
  input  logic [1:0]              sf_req_way,
  input  logic [7:0]              sf_req_row,
  input  logic [63:0]             sf_req_data,
  output logic                    sf_req_taken,
  output logic                    sf_rsp_valid,
  output logic [63:0]             sf_rsp_data,

  // Error injection, events and log
  input  logic                    inject_arm,
  input  logic [63:0]             inject_mask,
  output logic                    inject_done,
  output logic                    event_corrected,
  output logic                    event_uncorrectable,
  output logic                    event_alloc_dropped,
  output logic                    error_log_valid,
  output logic                    error_log_uncorrectable,
  output logic [7:0]              error_log_set,
  output logic [1:0]              error_log_way
);

  // ---------------------------------------------------------------------------
  // Local constants
  // ---------------------------------------------------------------------------

  // The spare bits of a word are always written as zero, so only the used
  // fields are carried past the decoders.
  localparam int WORD_WIDTH = SFW_COUNT_MSB + 1;

  localparam logic [1:0] KIND_SNOOP  = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_WALK   = 2'd2;
  localparam logic [1:0] KIND_RING   = 2'd3;

  localparam logic [1:0] WALK_IDLE  = 2'd0;
  localparam logic [1:0] WALK_WAIT  = 2'd1;
  localparam logic [1:0] WALK_RUN   = 2'd2;
  localparam logic [1:0] WALK_DRAIN = 2'd3;

  localparam logic [2:0] TOKEN_DUE  = 3'd4;

  localparam int ALLOC_INDEX_WIDTH   = $clog2(ALLOC_QUEUE_DEPTH);
  localparam int RELEASE_INDEX_WIDTH = $clog2(RELEASE_QUEUE_DEPTH);

  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    logic [1:0] found;
    found = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (ways[way]) begin
        found = 2'(way);
      end
    end
    return found;
  endfunction

  function automatic logic [2:0] bit_count(input logic [3:0] ways);
    return 3'(ways[0]) + 3'(ways[1]) + 3'(ways[2]) + 3'(ways[3]);
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Slot grants
  logic grant_init;
  logic grant_write;
  logic grant_snoop;
  logic grant_release;
  logic grant_alloc;
  logic grant_walk;
  logic grant_ring;
  logic grant_read;
  logic grant_op;

  // S1 operation, read at the last edge
  logic                  s1_valid;
  logic [1:0]            s1_kind;
  logic                  s1_may_write;
  logic [LINE_WIDTH-1:0] s1_line;
  logic [11:0]           s1_id;
  logic [1:0]            s1_type;
  logic                  s1_release;
  logic [3:0]            s1_index;
  logic                  s1_opcode;
  logic [3:0]            s1_domain;
  logic [1:0]            s1_way;
  logic                  s1_write;

  // S2 operation, decoded words
  logic                       s2_valid;
  logic [1:0]                 s2_kind;
  logic                       s2_may_write;
  logic [LINE_WIDTH-1:0]      s2_line;
  logic [11:0]                s2_id;
  logic [1:0]                 s2_type;
  logic                       s2_release;
  logic [3:0]                 s2_index;
  logic                       s2_opcode;
  logic [3:0]                 s2_domain;
  logic [3:0][WORD_WIDTH-1:0] s2_word;
  logic [3:0]                 s2_single;
  logic [3:0]                 s2_double;
  logic                       s2_conflict;
  logic                       s2_bi_match;
  logic [3:0]                 s2_bi_domain;

  // Write queue
  logic                       wq_push;
  logic [3:0]                 wq_push_mask;
  logic [3:0][WORD_WIDTH-1:0] wq_push_word;
  logic                       wq_push_free;
  logic [2:0]                 wq_count;
  logic [7:0]                 wq_head_set;
  logic [3:0]                 wq_head_mask;
  logic [3:0][WORD_WIDTH-1:0] wq_head_word;
  logic                       wq_head_free;
  logic                       wq_head_release;
  logic [3:0]                 wq_head_index;
  logic [3:0]                 wq_lookup_hit;
  logic [3:0][WORD_WIDTH-1:0] wq_lookup_word;
  logic                       wq_probe_match;

  // Update queues
  logic                                 aq_issue_valid;
  logic [ALLOC_INDEX_WIDTH-1:0]         aq_issue_index;
  logic                                 aq_issue_opcode;
  logic [LINE_WIDTH-1:0]                aq_issue_line;
  logic [3:0]                           aq_issue_domain;
  logic                                 aq_snoop_match;
  logic                                 aq_marked_busy;
  logic                                 rq_issue_valid;
  logic [RELEASE_INDEX_WIDTH-1:0]       rq_issue_index;
  logic                                 rq_issue_opcode;
  logic [LINE_WIDTH-1:0]                rq_issue_line;
  logic [3:0]                           rq_issue_domain;
  logic                                 rq_snoop_match;
  logic                                 decide_free;

  // Back-invalidates allocated at the last edge
  logic [3:0]            bi_last_valid;
  logic                  bi_last_walk;
  logic [3:0][31:0]      bi_last_tag;
  logic [3:0][3:0]       bi_last_domain;
  logic [7:0]            bi_last_set;

  // Walks and ring
  logic [1:0]            walk_state;
  logic [7:0]            walk_set;
  logic [3:0]            walk_old_domain;
  logic                  walk_error_seen;
  logic                  walk_mark;
  logic                  walk_op_error;
  logic [7:0]            init_set;
  logic                  ring_busy;

  // ---------------------------------------------------------------------------
  // Update queues
  // ---------------------------------------------------------------------------

  logic decide_free_alloc;
  logic decide_free_release;
  logic write_free_alloc;
  logic write_free_release;

  assign decide_free_alloc   = decide_free & ~s2_release;
  assign decide_free_release = decide_free & s2_release;
  assign write_free_alloc    = grant_write & wq_head_free & ~wq_head_release;
  assign write_free_release  = grant_write & wq_head_free & wq_head_release;

  dap_snoop_filter_queue #(
    .DEPTH       (ALLOC_QUEUE_DEPTH),
    .INDEX_WIDTH (ALLOC_INDEX_WIDTH)
  ) u_alloc_queue (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .place_take        (place_take_alloc),
    .place_free        (alloc_place_free),
    .push_valid        (update_valid & ~update_release),
    .push_drop         (update_drop),
    .push_opcode       (update_opcode == OP_RDO),
    .push_line         (update_line),
    .push_domain       (update_domain),
    .issue_valid       (aq_issue_valid),
    .issue_index       (aq_issue_index),
    .issue_opcode      (aq_issue_opcode),
    .issue_line        (aq_issue_line),
    .issue_domain      (aq_issue_domain),
    .issue_take        (grant_alloc),
    .decide_free       (decide_free_alloc),
    .decide_free_index (s2_index[ALLOC_INDEX_WIDTH-1:0]),
    .write_free        (write_free_alloc),
    .write_free_index  (wq_head_index[ALLOC_INDEX_WIDTH-1:0]),
    .request_line      (req_match_line),
    .request_match     (req_match_alloc),
    .snoop_line        (s1_line),
    .snoop_match       (aq_snoop_match),
    .mark              (walk_mark),
    .marked_busy       (aq_marked_busy)
  );

  // The walk waits for allocation updates alone, so the release queue's own
  // wait output is not used.
  logic unused_release_marked;

  dap_snoop_filter_queue #(
    .DEPTH       (RELEASE_QUEUE_DEPTH),
    .INDEX_WIDTH (RELEASE_INDEX_WIDTH)
  ) u_release_queue (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .place_take        (place_take_release),
    .place_free        (release_place_free),
    .push_valid        (update_valid & update_release),
    .push_drop         (update_drop),
    .push_opcode       (update_opcode == OP_WB),
    .push_line         (update_line),
    .push_domain       (update_domain),
    .issue_valid       (rq_issue_valid),
    .issue_index       (rq_issue_index),
    .issue_opcode      (rq_issue_opcode),
    .issue_line        (rq_issue_line),
    .issue_domain      (rq_issue_domain),
    .issue_take        (grant_release),
    .decide_free       (decide_free_release),
    .decide_free_index (s2_index[RELEASE_INDEX_WIDTH-1:0]),
    .write_free        (write_free_release),
    .write_free_index  (wq_head_index[RELEASE_INDEX_WIDTH-1:0]),
    .request_line      (req_match_line),
    .request_match     (req_match_release),
    .snoop_line        (s1_line),
    .snoop_match       (rq_snoop_match),
    .mark              (1'b0),
    .marked_busy       (unused_release_marked)
  );

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  dap_snoop_filter_write_queue #(
    .WORD_WIDTH (WORD_WIDTH)
  ) u_write_queue (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .push              (wq_push),
    .push_set          (s2_line[7:0]),
    .push_mask         (wq_push_mask),
    .push_word         (wq_push_word),
    .push_free         (wq_push_free),
    .push_free_release (s2_release),
    .push_free_index   (s2_index),
    .pop               (grant_write),
    .count             (wq_count),
    .head_set          (wq_head_set),
    .head_mask         (wq_head_mask),
    .head_word         (wq_head_word),
    .head_free         (wq_head_free),
    .head_free_release (wq_head_release),
    .head_free_index   (wq_head_index),
    .lookup_set        (s1_line[7:0]),
    .lookup_hit        (wq_lookup_hit),
    .lookup_word       (wq_lookup_word),
    .probe_set         (sf_req_row),
    .probe_match       (wq_probe_match)
  );

  // ---------------------------------------------------------------------------
  // Slot arbiter: reservations
  // ---------------------------------------------------------------------------

  // Write places are counted with every operation in flight that may write,
  // so a decision always finds room in the queue.
  logic [3:0] write_load;
  logic       write_full;

  assign write_load = {1'b0, wq_count} + 4'(s1_may_write) + 4'(s2_may_write);
  assign write_full = write_load >= 4'(WRITE_QUEUE_DEPTH);

  // Back-invalidate entries are reserved at issue: one for an allocation,
  // four for a walk set. The tracker's counts trail an allocation by up to
  // one edge, so the last edge's allocations stay reserved for a cycle.
  logic [5:0] reserve_s1;
  logic [5:0] reserve_s2;
  logic [5:0] bi_reserved;
  logic [5:0] walk_reserved;
  logic       bi_room_alloc;
  logic       bi_room_walk;

  always_comb begin
    reserve_s1 = 6'd0;
    if (s1_valid & (s1_kind == KIND_UPDATE) & ~s1_release) begin
      reserve_s1 = 6'd1;
    end
    if (s1_valid & (s1_kind == KIND_WALK)) begin
      reserve_s1 = 6'd4;
    end
    reserve_s2 = 6'd0;
    if (s2_valid & (s2_kind == KIND_UPDATE) & ~s2_release) begin
      reserve_s2 = 6'd1;
    end
    if (s2_valid & (s2_kind == KIND_WALK)) begin
      reserve_s2 = 6'd4;
    end
  end

  assign bi_reserved   = reserve_s1 + reserve_s2 + 6'(bit_count(bi_last_valid));
  assign walk_reserved = ((s1_valid & (s1_kind == KIND_WALK)) ? 6'd4 : 6'd0)
                       + ((s2_valid & (s2_kind == KIND_WALK)) ? 6'd4 : 6'd0)
                       + (bi_last_walk ? 6'(bit_count(bi_last_valid)) : 6'd0);
  assign bi_room_alloc = {1'b0, bi_free_count} >= bi_reserved + 6'd1;
  assign bi_room_walk  = ({1'b0, bi_free_count} >= bi_reserved + 6'd4)
                       & ({1'b0, bi_walk_count} + walk_reserved + 6'd4 <= 6'(WALK_BI_LIMIT));

  // ---------------------------------------------------------------------------
  // Slot arbiter: earned slots
  // ---------------------------------------------------------------------------

  logic       release_ready;
  logic       alloc_ready;
  logic       update_ready;
  logic       walk_ready;
  logic       ring_ready;
  logic       ring_conflict;

  logic [2:0] update_earn;
  logic       update_token;
  logic [2:0] update_age;
  logic [1:0] walk_earn;
  logic       walk_token;
  logic [2:0] walk_age;
  logic       snoop_lost;
  logic       update_due;
  logic       walk_due;

  assign release_ready = rq_issue_valid;
  assign alloc_ready   = aq_issue_valid & bi_room_alloc;
  assign update_ready  = release_ready | alloc_ready;
  assign walk_ready    = (walk_state == WALK_RUN) & bi_room_walk;

  // A ring access waits until no operation in flight or queued write holds
  // its set, so it never needs a bypass of its own.
  assign ring_conflict = (s1_valid & (s1_line[7:0] == sf_req_row))
                       | (s2_valid & (s2_line[7:0] == sf_req_row))
                       | wq_probe_match;
  assign ring_ready    = sf_req_valid & ~ring_busy & ~ring_conflict;

  // An earned slot goes to the next slot that no snoop needs. After four
  // slots of waiting it takes one from a snoop that has not lost one yet.
  assign update_due = update_token & update_ready
                    & (~snoop_valid | ((update_age == TOKEN_DUE) & ~snoop_lost));
  assign walk_due   = walk_token & walk_ready
                    & (~snoop_valid | ((walk_age == TOKEN_DUE) & ~snoop_lost));

  logic update_granted;
  logic update_earned;
  logic walk_earned;

  assign update_granted = grant_release | grant_alloc;
  assign update_earned  = (rq_issue_valid | aq_issue_valid) & (update_earn == 3'd7);
  assign walk_earned    = (walk_state == WALK_RUN) & (walk_earn == 2'd3);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_earn  <= 3'd0;
      update_token <= 1'b0;
      update_age   <= 3'd0;
      walk_earn    <= 2'd0;
      walk_token   <= 1'b0;
      walk_age     <= 3'd0;
      snoop_lost   <= 1'b0;
    end else begin
      if (rq_issue_valid | aq_issue_valid) begin
        update_earn <= update_earn + 3'd1;
      end
      if (update_granted) begin
        update_token <= 1'b0;
        update_age   <= 3'd0;
      end else if (update_earned) begin
        update_token <= 1'b1;
      end else if (update_token & (update_age != TOKEN_DUE)) begin
        update_age <= update_age + 3'd1;
      end

      if (walk_state == WALK_RUN) begin
        walk_earn <= walk_earn + 2'd1;
      end
      if (grant_walk | (walk_state != WALK_RUN)) begin
        walk_token <= 1'b0;
        walk_age   <= 3'd0;
      end else if (walk_earned) begin
        walk_token <= 1'b1;
      end else if (walk_token & (walk_age != TOKEN_DUE)) begin
        walk_age <= walk_age + 3'd1;
      end

      snoop_lost <= snoop_valid & ~grant_snoop;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot arbiter: choice
  // ---------------------------------------------------------------------------

  always_comb begin
    grant_init    = 1'b0;
    grant_write   = 1'b0;
    grant_snoop   = 1'b0;
    grant_release = 1'b0;
    grant_alloc   = 1'b0;
    grant_walk    = 1'b0;
    grant_ring    = 1'b0;
    if (core_reset) begin
      grant_init = 1'b0;
    end else if (~init_done) begin
      grant_init = 1'b1;
    end else if (write_full) begin
      grant_write = 1'b1;
    end else if (update_due) begin
      grant_release = release_ready;
      grant_alloc   = ~release_ready;
    end else if (walk_due) begin
      grant_walk = 1'b1;
    end else if (snoop_valid) begin
      grant_snoop = 1'b1;
    end else if (wq_count != 3'd0) begin
      grant_write = 1'b1;
    end else if (ring_ready) begin
      grant_ring = 1'b1;
    end else if (release_ready) begin
      grant_release = 1'b1;
    end else if (alloc_ready) begin
      grant_alloc = 1'b1;
    end else if (walk_ready) begin
      grant_walk = 1'b1;
    end
  end

  assign grant_read = grant_snoop | grant_release | grant_alloc | grant_walk;
  assign grant_op   = grant_read | grant_ring;
  assign snoop_take = grant_snoop;

  // ---------------------------------------------------------------------------
  // Way macros
  // ---------------------------------------------------------------------------

  logic [7:0]       slot_set;
  logic [3:0]       way_enable;
  logic             way_write;
  logic [3:0][63:0] way_write_data;
  logic [3:0][63:0] way_read_data;
  logic [3:0][63:0] encoded;
  logic             inject_now;
  logic [1:0]       inject_way;

  always_comb begin
    slot_set = 8'd0;
    if (grant_init) begin
      slot_set = init_set;
    end else if (grant_write) begin
      slot_set = wq_head_set;
    end else if (grant_snoop) begin
      slot_set = snoop_line[7:0];
    end else if (grant_release) begin
      slot_set = rq_issue_line[7:0];
    end else if (grant_alloc) begin
      slot_set = aq_issue_line[7:0];
    end else if (grant_walk) begin
      slot_set = walk_set;
    end else if (grant_ring) begin
      slot_set = sf_req_row;
    end
  end

  // Injection flips bits of the lowest way of the next queued write only,
  // and the pulse blocks a second one until the arm has cleared.
  assign inject_now = grant_write & inject_arm & ~inject_done;
  assign inject_way = lowest_way(wq_head_mask);

  // Write data does not wait for the grant. A ring write is granted only
  // with the write queue empty, and the data of a read slot is ignored.
  logic ring_data_select;

  assign ring_data_select = wq_count == 3'd0;

  for (genvar way = 0; way < 4; way++) begin : g_way_port
    secded_encode u_encode (
      .data     ({{(SF_DATA_WIDTH - WORD_WIDTH){1'b0}}, wq_head_word[way]}),
      .codeword (encoded[way])
    );

    always_comb begin
      way_write_data[way] = encoded[way];
      if (inject_arm & ~inject_done & (inject_way == 2'(way))) begin
        way_write_data[way] = encoded[way] ^ inject_mask;
      end
      if (ring_data_select) begin
        way_write_data[way] = sf_req_data;
      end
      if (~init_done) begin
        way_write_data[way] = 64'd0;
      end
    end

    assign way_enable[way] = grant_init
                           | grant_read
                           | (grant_write & wq_head_mask[way])
                           | (grant_ring & (sf_req_way == 2'(way)));
  end

  assign way_write = grant_init | grant_write | (grant_ring & sf_req_write);

  sram_256x64 u_sf_way0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (way_enable[0]),
    .write_enable (way_write),
    .address      (slot_set),
    .write_data   (way_write_data[0]),
    .read_data    (way_read_data[0])
  );

  sram_256x64 u_sf_way1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (way_enable[1]),
    .write_enable (way_write),
    .address      (slot_set),
    .write_data   (way_write_data[1]),
    .read_data    (way_read_data[1])
  );

  sram_256x64 u_sf_way2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (way_enable[2]),
    .write_enable (way_write),
    .address      (slot_set),
    .write_data   (way_write_data[2]),
    .read_data    (way_read_data[2])
  );

  sram_256x64 u_sf_way3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (way_enable[3]),
    .write_enable (way_write),
    .address      (slot_set),
    .write_data   (way_write_data[3]),
    .read_data    (way_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // S1: operation of the slot
  // ---------------------------------------------------------------------------

  logic [1:0]            slot_kind;
  logic                  slot_may_write;
  logic [LINE_WIDTH-1:0] slot_line;
  logic [1:0]            slot_type;
  logic                  slot_release;
  logic [3:0]            slot_index;
  logic                  slot_opcode;
  logic [3:0]            slot_domain;

  // Type 3 is answered as a query.
  assign slot_type = (snoop_type == 2'd3) ? SNP_QUERY : snoop_type;

  always_comb begin
    slot_kind      = KIND_RING;
    slot_may_write = 1'b0;
    slot_line      = {32'd0, sf_req_row};
    slot_release   = 1'b0;
    slot_index     = 4'd0;
    slot_opcode    = 1'b0;
    slot_domain    = 4'd0;
    if (grant_snoop) begin
      slot_kind      = KIND_SNOOP;
      slot_may_write = slot_type != SNP_QUERY;
      slot_line      = snoop_line;
    end else if (grant_release) begin
      slot_kind      = KIND_UPDATE;
      slot_may_write = 1'b1;
      slot_line      = rq_issue_line;
      slot_release   = 1'b1;
      slot_index     = 4'(rq_issue_index);
      slot_opcode    = rq_issue_opcode;
      slot_domain    = rq_issue_domain;
    end else if (grant_alloc) begin
      slot_kind      = KIND_UPDATE;
      slot_may_write = 1'b1;
      slot_line      = aq_issue_line;
      slot_index     = 4'(aq_issue_index);
      slot_opcode    = aq_issue_opcode;
      slot_domain    = aq_issue_domain;
    end else if (grant_walk) begin
      slot_kind      = KIND_WALK;
      slot_may_write = 1'b1;
      slot_line      = {32'd0, walk_set};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid     <= 1'b0;
      s1_kind      <= KIND_SNOOP;
      s1_may_write <= 1'b0;
    end else begin
      s1_valid     <= grant_op;
      s1_kind      <= slot_kind;
      s1_may_write <= grant_op & slot_may_write;
    end
  end

  logic s1_clk;

  clock_gate u_cg_s1 (
    .clk         (clk),
    .enable      (grant_op),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_line    <= slot_line;
    s1_id      <= snoop_id;
    s1_type    <= slot_type;
    s1_release <= slot_release;
    s1_index   <= slot_index;
    s1_opcode  <= slot_opcode;
    s1_domain  <= slot_domain;
    s1_way     <= sf_req_way;
    s1_write   <= sf_req_write;
  end

  // ---------------------------------------------------------------------------
  // S2: correction of the four ways and bypass of queued writes
  // ---------------------------------------------------------------------------

  logic                       s1_read;
  logic [3:0][56:0]           decoded;
  logic [3:0]                 decoded_single;
  logic [3:0]                 decoded_double;
  logic [3:0][WORD_WIDTH-1:0] s2_word_next;
  logic [3:0]                 s2_single_next;
  logic [3:0]                 s2_double_next;

  assign s1_read = s1_valid & (s1_kind != KIND_RING);

  for (genvar way = 0; way < 4; way++) begin : g_decode
    secded_decode u_decode (
      .codeword     (way_read_data[way]),
      .data         (decoded[way]),
      .single_error (decoded_single[way]),
      .double_error (decoded_double[way])
    );

    // Every queued write reached the macro after this read, so it replaces
    // the word read and its error status.
    assign s2_word_next[way]   = wq_lookup_hit[way] ? wq_lookup_word[way] : decoded[way][WORD_WIDTH-1:0];
    assign s2_single_next[way] = ~wq_lookup_hit[way] & decoded_single[way];
    assign s2_double_next[way] = ~wq_lookup_hit[way] & decoded_double[way];
  end

  assign snoop_match_line  = s1_line;
  assign snoop_match_valid = s1_valid & (s1_kind == KIND_SNOOP);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid     <= 1'b0;
      s2_kind      <= KIND_SNOOP;
      s2_may_write <= 1'b0;
    end else begin
      s2_valid     <= s1_read;
      s2_kind      <= s1_kind;
      s2_may_write <= s1_read & s1_may_write;
    end
  end

  logic s2_clk;

  clock_gate u_cg_s2 (
    .clk         (clk),
    .enable      (s1_read),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_line     <= s1_line;
    s2_id       <= s1_id;
    s2_type     <= s1_type;
    s2_release  <= s1_release;
    s2_index    <= s1_index;
    s2_opcode   <= s1_opcode;
    s2_domain   <= s1_domain;
    s2_word     <= s2_word_next;
    s2_single   <= s2_single_next;
    s2_double   <= s2_double_next;
    s2_conflict  <= snoop_match_tracker | aq_snoop_match | rq_snoop_match;
    s2_bi_match  <= snoop_match_bi;
    s2_bi_domain <= snoop_match_bi_domain;
  end

  // ---------------------------------------------------------------------------
  // Ring access answer
  // ---------------------------------------------------------------------------

  logic s1_ring;
  logic ring_rsp_clk;

  assign s1_ring = s1_valid & (s1_kind == KIND_RING);

  // Busy lasts until the cycle after the answer, so a request held high
  // while the taken pulse is seen is never served twice.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ring_busy    <= 1'b0;
      sf_req_taken <= 1'b0;
      sf_rsp_valid <= 1'b0;
    end else begin
      ring_busy    <= grant_ring | (ring_busy & ~sf_rsp_valid);
      sf_req_taken <= grant_ring;
      sf_rsp_valid <= s1_ring;
    end
  end

  clock_gate u_cg_ring_rsp (
    .clk         (clk),
    .enable      (s1_ring),
    .test_enable (scan_en),
    .gated_clk   (ring_rsp_clk)
  );

  always_ff @(posedge ring_rsp_clk) begin
    sf_rsp_data <= s1_write ? 64'd0 : way_read_data[s1_way];
  end

  // ---------------------------------------------------------------------------
  // S3: bypass of the write queued at the last edge
  // ---------------------------------------------------------------------------

  // The write decided at the last edge is kept in a copy, and its set is
  // compared one cycle early with the operation that follows, to keep the
  // queue's pointers off the decision path.
  logic                       last_same_set;
  logic [3:0]                 last_mask;
  logic [3:0][WORD_WIDTH-1:0] last_word;
  logic                       last_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_same_set <= 1'b0;
    end else begin
      last_same_set <= wq_push & (s2_line[7:0] == s1_line[7:0]);
    end
  end

  clock_gate u_cg_last (
    .clk         (clk),
    .enable      (wq_push),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_mask <= wq_push_mask;
    last_word <= wq_push_word;
  end

  logic [3:0][WORD_WIDTH-1:0] word;
  logic [3:0]                 single;
  logic [3:0]                 double;
  logic [3:0]                 last_hit;

  for (genvar way = 0; way < 4; way++) begin : g_last
    assign last_hit[way] = last_same_set & last_mask[way];
    assign word[way]     = last_hit[way] ? last_word[way] : s2_word[way];
    assign single[way]   = ~last_hit[way] & s2_single[way];
    assign double[way]   = ~last_hit[way] & s2_double[way];
  end

  // ---------------------------------------------------------------------------
  // S3: tag compare
  // ---------------------------------------------------------------------------

  logic [3:0]            way_valid;
  logic [3:0]            way_free;
  logic [3:0]            way_hit;
  logic                  any_hit;
  logic                  any_double;
  logic                  any_single;
  logic [1:0]            hit_way;
  logic [1:0]            hit_state;
  logic [3:0]            hit_domain;
  logic [2:0]            hit_count;

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_valid[way] = (word[way][SFW_STATE_MSB:SFW_STATE_LSB] != SF_STATE_I) & ~double[way];
    assign way_free[way]  = (word[way][SFW_STATE_MSB:SFW_STATE_LSB] == SF_STATE_I) & ~double[way];
    assign way_hit[way]   = way_valid[way] & (word[way][SFW_TAG_MSB:SFW_TAG_LSB] == s2_line[39:8]);
  end

  assign any_hit    = |way_hit;
  assign any_double = |double;
  assign any_single = |single;
  assign hit_way    = lowest_way(way_hit);
  assign hit_state  = word[hit_way][SFW_STATE_MSB:SFW_STATE_LSB];
  assign hit_domain = word[hit_way][SFW_DOMAIN_MSB:SFW_DOMAIN_LSB];
  assign hit_count  = word[hit_way][SFW_COUNT_MSB:SFW_COUNT_LSB];

  // ---------------------------------------------------------------------------
  // S3: victim choice
  // ---------------------------------------------------------------------------

  logic [1:0] victim_pointer;
  logic [1:0] victim_way;
  logic       victim_found;
  logic [1:0] free_way;
  logic       any_free;

  always_comb begin
    victim_way   = victim_pointer;
    victim_found = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (way_valid[2'(victim_pointer + 2'(step))]) begin
        victim_way   = 2'(victim_pointer + 2'(step));
        victim_found = 1'b1;
      end
    end
  end

  assign any_free = |way_free;
  assign free_way = lowest_way(way_free);

  // ---------------------------------------------------------------------------
  // S3: decision
  // ---------------------------------------------------------------------------

  logic                       is_snoop;
  logic                       is_update;
  logic                       is_walk;
  logic                       is_alloc;
  logic                       same_domain;
  logic [WORD_WIDTH-1:0]      fresh_word;
  logic [2:0]                 shared_count;
  logic [3:0]                 modify;
  logic [3:0][WORD_WIDTH-1:0] modified_word;
  logic [3:0]                 back_invalidate;
  logic                       alloc_dropped;
  logic                       victim_used;

  assign is_snoop    = s2_valid & (s2_kind == KIND_SNOOP);
  assign is_update   = s2_valid & (s2_kind == KIND_UPDATE);
  assign is_walk     = s2_valid & (s2_kind == KIND_WALK);
  assign is_alloc    = is_update & ~s2_release;
  assign same_domain = any_hit & (hit_domain == s2_domain);

  assign shared_count = (hit_count == SF_COUNT_STICKY) ? SF_COUNT_STICKY : hit_count + 3'd1;

  always_comb begin
    fresh_word = '0;
    fresh_word[SFW_TAG_MSB:SFW_TAG_LSB]       = s2_line[39:8];
    fresh_word[SFW_DOMAIN_MSB:SFW_DOMAIN_LSB] = s2_domain;
    fresh_word[SFW_STATE_MSB:SFW_STATE_LSB]   = s2_opcode ? SF_STATE_E : SF_STATE_S;
    fresh_word[SFW_COUNT_MSB:SFW_COUNT_LSB]   = 3'd1;
  end

  always_comb begin
    modify          = 4'd0;
    modified_word   = word;
    back_invalidate = 4'd0;
    alloc_dropped   = 1'b0;
    victim_used     = 1'b0;

    // Snoop: invalidate or downgrade the hit way
    if (is_snoop & any_hit & ~any_double) begin
      if (s2_type == SNP_INVALIDATE) begin
        modify[hit_way]        = 1'b1;
        modified_word[hit_way] = '0;
      end
      if ((s2_type == SNP_SHARE) & (hit_state != SF_STATE_S)) begin
        modify[hit_way] = 1'b1;
        modified_word[hit_way][SFW_STATE_MSB:SFW_STATE_LSB] = SF_STATE_S;
        modified_word[hit_way][SFW_COUNT_MSB:SFW_COUNT_LSB] = 3'd1;
      end
    end

    // RDS and RDO: add a sharer, take the line over, or allocate
    if (is_alloc) begin
      if (same_domain) begin
        modify[hit_way] = 1'b1;
        if (s2_opcode) begin
          modified_word[hit_way] = fresh_word;
        end else begin
          modified_word[hit_way][SFW_STATE_MSB:SFW_STATE_LSB] = SF_STATE_S;
          modified_word[hit_way][SFW_COUNT_MSB:SFW_COUNT_LSB] = shared_count;
        end
      end else if (any_hit) begin
        modify[hit_way]          = 1'b1;
        modified_word[hit_way]   = fresh_word;
        back_invalidate[hit_way] = 1'b1;
      end else if (any_free) begin
        modify[free_way]        = 1'b1;
        modified_word[free_way] = fresh_word;
      end else if (victim_found) begin
        modify[victim_way]          = 1'b1;
        modified_word[victim_way]   = fresh_word;
        back_invalidate[victim_way] = 1'b1;
        victim_used                 = 1'b1;
      end else begin
        alloc_dropped = 1'b1;
      end
    end

    // EVC and WB: remove a sharer or free the line
    if (is_update & s2_release & same_domain) begin
      if (s2_opcode) begin
        modify[hit_way]        = 1'b1;
        modified_word[hit_way] = '0;
      end else if (hit_count != SF_COUNT_STICKY) begin
        modify[hit_way] = 1'b1;
        if ((hit_state != SF_STATE_S) | (hit_count <= 3'd1)) begin
          modified_word[hit_way] = '0;
        end else begin
          modified_word[hit_way][SFW_COUNT_MSB:SFW_COUNT_LSB] = hit_count - 3'd1;
        end
      end
    end

    // Walk: free every way of the old domain
    if (is_walk) begin
      for (int way = 0; way < 4; way++) begin
        if (way_valid[way] & (word[way][SFW_DOMAIN_MSB:SFW_DOMAIN_LSB] == walk_old_domain)) begin
          modify[way]          = 1'b1;
          modified_word[way]   = '0;
          back_invalidate[way] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S3: write and back-invalidates
  // ---------------------------------------------------------------------------

  // A corrected word is written back with the operation's own write. An
  // operation that reserved no write place corrects only when the queue has
  // room for it and for everything that may still issue.
  logic correct_room;

  assign correct_room = ({1'b0, wq_count} + 4'(s1_may_write)) <= 4'(WRITE_QUEUE_DEPTH - 2);
  assign wq_push_mask = modify | (single & {4{s2_valid & (s2_may_write | correct_room)}});
  assign wq_push      = wq_push_mask != 4'd0;
  assign wq_push_word = modified_word;
  assign wq_push_free = is_update;
  assign decide_free  = is_update & ~wq_push;

  assign bi_alloc_valid = back_invalidate;
  assign bi_alloc_walk  = is_walk;

  for (genvar way = 0; way < 4; way++) begin : g_back_invalidate
    assign bi_alloc_line[way*LINE_WIDTH +: LINE_WIDTH] = {word[way][SFW_TAG_MSB:SFW_TAG_LSB], s2_line[7:0]};
    assign bi_alloc_domain[way*4 +: 4]                  = word[way][SFW_DOMAIN_MSB:SFW_DOMAIN_LSB];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      victim_pointer <= 2'd0;
      bi_last_valid  <= 4'd0;
      bi_last_walk   <= 1'b0;
    end else begin
      if (victim_used) begin
        victim_pointer <= victim_way + 2'd1;
      end
      bi_last_valid <= back_invalidate;
      bi_last_walk  <= is_walk;
    end
  end

  logic bi_last_clk;

  clock_gate u_cg_bi_last (
    .clk         (clk),
    .enable      (back_invalidate != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (bi_last_clk)
  );

  always_ff @(posedge bi_last_clk) begin
    for (int way = 0; way < 4; way++) begin
      bi_last_tag[way]    <= word[way][SFW_TAG_MSB:SFW_TAG_LSB];
      bi_last_domain[way] <= word[way][SFW_DOMAIN_MSB:SFW_DOMAIN_LSB];
    end
    bi_last_set <= s2_line[7:0];
  end

  // ---------------------------------------------------------------------------
  // S3: snoop response
  // ---------------------------------------------------------------------------

  // Back-invalidates of the operation ahead entered the tracker at the last
  // edge, after this snoop's own tracker match, so they are compared here.
  logic [3:0]  bi_ahead_hit;
  logic        bi_hit;
  logic [3:0]  bi_domain;
  logic        conflict;
  logic [1:0]  result;
  logic [3:0]  rsp_domain;
  logic [2:0]  rsp_count;
  logic [31:0] rsp_data_next;

  for (genvar way = 0; way < 4; way++) begin : g_ahead
    assign bi_ahead_hit[way] = bi_last_valid[way] & ({bi_last_tag[way], bi_last_set} == s2_line);
  end

  assign conflict  = s2_conflict | (|bi_ahead_hit);
  assign bi_hit    = s2_bi_match | (|bi_ahead_hit);
  assign bi_domain = s2_bi_match ? s2_bi_domain : bi_last_domain[lowest_way(bi_ahead_hit)];

  // A line that left the filter for a back-invalidate still in flight is
  // answered as exclusive in its old domain, because the device may hold it
  // until that back-invalidate completes.
  always_comb begin
    result     = SNR_MISS;
    rsp_domain = 4'd0;
    rsp_count  = 3'd0;
    if (any_double) begin
      result = SNR_UNCORRECTABLE;
    end else if (any_hit) begin
      result     = (hit_state == SF_STATE_S) ? SNR_HIT_S : SNR_HIT_E;
      rsp_domain = hit_domain;
      rsp_count  = hit_count;
    end else if (bi_hit) begin
      result     = SNR_HIT_E;
      rsp_domain = bi_domain;
    end
  end

  assign rsp_data_next = {s2_id, result, rsp_domain, conflict, rsp_count, 10'd0};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= is_snoop;
    end
  end

  logic rsp_clk;

  clock_gate u_cg_rsp (
    .clk         (clk),
    .enable      (is_snoop),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= rsp_data_next;
  end

  // ---------------------------------------------------------------------------
  // S3: errors and events
  // ---------------------------------------------------------------------------

  logic error_seen;
  logic error_clk;

  assign error_seen    = s2_valid & (any_single | any_double);
  assign walk_op_error = is_walk & any_double;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_log_valid     <= 1'b0;
      event_corrected     <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_alloc_dropped <= 1'b0;
      walk_step           <= 1'b0;
    end else begin
      error_log_valid     <= error_seen;
      event_corrected     <= s2_valid & any_single;
      event_uncorrectable <= s2_valid & any_double;
      event_alloc_dropped <= alloc_dropped;
      walk_step           <= is_walk;
    end
  end

  clock_gate u_cg_error (
    .clk         (clk),
    .enable      (error_seen),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_log_uncorrectable <= any_double;
    error_log_set           <= s2_line[7:0];
    error_log_way           <= any_double ? lowest_way(double) : lowest_way(single);
  end

  // ---------------------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Initialization walk
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_set  <= 8'd0;
      init_done <= 1'b0;
    end else if (grant_init) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'(SF_SETS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flush walk
  // ---------------------------------------------------------------------------

  logic walk_in_flight;

  assign walk_mark      = (walk_state == WALK_IDLE) & walk_start;
  assign walk_in_flight = (s1_valid & (s1_kind == KIND_WALK)) | is_walk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_state      <= WALK_IDLE;
      walk_set        <= 8'd0;
      walk_error_seen <= 1'b0;
      walk_done       <= 1'b0;
      walk_error      <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      if (walk_op_error) begin
        walk_error_seen <= 1'b1;
      end
      case (walk_state)
        WALK_IDLE: begin
          if (walk_start) begin
            walk_state      <= WALK_WAIT;
            walk_set        <= 8'd0;
            walk_error_seen <= 1'b0;
          end
        end
        WALK_WAIT: begin
          if (~aq_marked_busy) begin
            walk_state <= WALK_RUN;
          end
        end
        WALK_RUN: begin
          if (grant_walk) begin
            walk_set <= walk_set + 8'd1;
          end
          if (walk_op_error | (grant_walk & (walk_set == 8'(SF_SETS - 1)))) begin
            walk_state <= WALK_DRAIN;
          end
        end
        default: begin
          if (~walk_in_flight) begin
            walk_state <= WALK_IDLE;
            walk_done  <= 1'b1;
            walk_error <= walk_error_seen;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_mark) begin
      walk_old_domain <= walk_domain;
    end
  end

  assign walk_busy = walk_state != WALK_IDLE;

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

  logic [2:0] grant_count;

  assign grant_count = 3'(grant_init) + 3'(grant_write) + 3'(grant_snoop) + 3'(grant_release)
                     + 3'(grant_alloc) + 3'(grant_walk) + 3'(grant_ring);

  a_one_grant : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    grant_count <= 3'd1);
  a_write_room : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    write_load <= 4'(WRITE_QUEUE_DEPTH));
  a_write_pending : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    grant_write |-> (wq_count != 3'd0));
  a_alloc_one_bi : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    is_alloc |-> (bit_count(back_invalidate) <= 3'd1));
  a_bi_room : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    {3'd0, bit_count(back_invalidate)} <= {1'b0, bi_free_count});
  a_walk_idle_start : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    walk_start |-> (walk_state == WALK_IDLE));
`endif

endmodule
