// =============================================================================
// dap_tracker.sv
// Conflict tracker: line match, allocation and retirement
// =============================================================================

module dap_tracker
  import dap_pkg::BI_ENTRIES, dap_pkg::BI_TID_BASE, dap_pkg::TID_WIDTH, dap_pkg::WBEVC_RESERVE;
  import dap_pkg::LINE_WIDTH, dap_pkg::DOMAIN_WIDTH, dap_pkg::OP_RDS, dap_pkg::OP_RDO, dap_pkg::OP_WB;
  import dap_pkg::CPL_TID_MSB, dap_pkg::CPL_TID_LSB, dap_pkg::CPL_ERROR;
#(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // Request pipeline
  input  logic                    r1_advance,
  input  logic [LINE_WIDTH-1:0]   r1_line,
  output logic                    r2_hit_any,
  output logic                    r2_hit_alloc,
  input  logic                    r3_forward,
  input  logic [LINE_WIDTH-1:0]   r3_line,
  input  logic [3:0]              r3_opcode,
  input  logic [DOMAIN_WIDTH-1:0] r3_domain,
  input  logic                    r3_skip_update,
  output logic                    r3_bi_hit,
  output logic                    entry_free_any,
  output logic                    entry_free_general,
  output logic [TID_WIDTH-1:0]    alloc_index,

  // Snoop side: request match
  output logic [LINE_WIDTH-1:0]   req_match_line,
  input  logic                    req_match_alloc,
  input  logic                    req_match_release,

  // Snoop side: snoop match
  input  logic [LINE_WIDTH-1:0]   snoop_match_line,
  input  logic                    snoop_match_valid,
  output logic                    snoop_match_tracker,
  output logic                    snoop_match_bi,
  output logic [DOMAIN_WIDTH-1:0] snoop_match_bi_domain,

  // Snoop side: back-invalidate allocation
  input  logic [3:0]              bi_alloc_valid,
  input  logic [4*LINE_WIDTH-1:0] bi_alloc_line,
  input  logic [4*DOMAIN_WIDTH-1:0] bi_alloc_domain,
  input  logic                    bi_alloc_walk,
  output logic [4:0]              bi_free_count,
  output logic [4:0]              bi_walk_count,

  // Snoop side: update
  output logic                    update_valid,
  output logic                    update_release,
  output logic                    update_drop,
  output logic [3:0]              update_opcode,
  output logic [LINE_WIDTH-1:0]   update_line,
  output logic [DOMAIN_WIDTH-1:0] update_domain,

  // Fabric completion
  input  logic                    fab_cpl_valid,
  input  logic [15:0]             fab_cpl_data,

  // Egress
  output logic                    bi_send_valid,
  output logic [3:0]              bi_send_index,
  output logic [LINE_WIDTH-1:0]   bi_send_line,
  output logic [DOMAIN_WIDTH-1:0] bi_send_domain,
  input  logic                    bi_take,

  // Move engine
  input  logic                    drain_start,
  output logic                    drain_busy,
  input  logic [DOMAIN_WIDTH-1:0] drain_domain,
  input  logic                    bi_wait_start,
  output logic                    bi_wait_busy,

  // Counters
  output logic                    event_cpl_unexpected
);

  localparam int REQUEST_ENTRIES = TRACKER_ENTRIES + 5;
  localparam int GENERAL_LIMIT   = REQUEST_ENTRIES - WBEVC_RESERVE;
  localparam int COUNT_WIDTH     = $clog2(REQUEST_ENTRIES + 1);
  localparam int GROUPS          = (REQUEST_ENTRIES + 7) / 8;
  localparam int PADDED          = GROUPS * 8;
  localparam int ENTRY_WIDTH     = $clog2(PADDED);

  // ---------------------------------------------------------------------------
  // Search helpers
  // ---------------------------------------------------------------------------

  // Lowest set bit, two levels of eight so that no chain runs the length
  // of the vector.
  function automatic logic [PADDED-1:0] lowest_request(input logic [PADDED-1:0] vector);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_below;
    logic [PADDED-1:0] first;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |vector[group*8 +: 8];
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_below[group] = |(group_any & ((GROUPS'(1) << group) - GROUPS'(1)));
    end
    for (int bit_index = 0; bit_index < PADDED; bit_index++) begin
      first[bit_index] = vector[bit_index] && !group_below[bit_index/8] && !(|(vector[(bit_index/8)*8 +: 8] & ((8'd1 << (bit_index%8)) - 8'd1)));
    end
    return first;
  endfunction

  function automatic logic [PADDED-1:0] index_mask(input int position);
    logic [PADDED-1:0] mask;
    for (int bit_index = 0; bit_index < PADDED; bit_index++) begin
      mask[bit_index] = ((bit_index >> position) & 1) == 1;
    end
    return mask;
  endfunction

  function automatic logic [TID_WIDTH-1:0] encode_request(input logic [PADDED-1:0] one_hot);
    logic [TID_WIDTH-1:0] index;
    for (int position = 0; position < TID_WIDTH; position++) begin
      index[position] = |(one_hot & index_mask(position));
    end
    return index;
  endfunction

  function automatic logic [BI_ENTRIES-1:0] lowest_bi(input logic [BI_ENTRIES-1:0] vector);
    logic [BI_ENTRIES-1:0] first;
    for (int bit_index = 0; bit_index < BI_ENTRIES; bit_index++) begin
      first[bit_index] = vector[bit_index] && !(|(vector & ((BI_ENTRIES'(1) << bit_index) - BI_ENTRIES'(1))));
    end
    return first;
  endfunction

  function automatic logic [3:0] encode_bi(input logic [BI_ENTRIES-1:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < BI_ENTRIES; bit_index++) begin
      if (one_hot[bit_index]) begin
        index = index | 4'(bit_index);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Request entries
  // ---------------------------------------------------------------------------

  logic [REQUEST_ENTRIES-1:0] busy_q;
  logic [LINE_WIDTH-1:0]      entry_line   [REQUEST_ENTRIES];
  logic [2:0]                 entry_opcode [REQUEST_ENTRIES];
  logic [DOMAIN_WIDTH-1:0]    entry_domain [REQUEST_ENTRIES];
  logic                       entry_skip   [REQUEST_ENTRIES];

  logic [REQUEST_ENTRIES-1:0] coherent;
  logic [REQUEST_ENTRIES-1:0] alloc_class;
  logic [REQUEST_ENTRIES-1:0] general;
  logic [REQUEST_ENTRIES-1:0] allocate;
  logic [REQUEST_ENTRIES-1:0] freeing;
  logic                       r3_coherent;

  assign r3_coherent = r3_opcode >= OP_RDS && r3_opcode <= OP_WB;

  for (genvar entry = 0; entry < REQUEST_ENTRIES; entry++) begin : g_entry
    logic line_clk;
    logic info_clk;

    assign coherent[entry]    = entry_opcode[entry][2] || entry_opcode[entry][1];
    assign alloc_class[entry] = entry_opcode[entry][2:1] == 2'b01;
    assign general[entry]     = !entry_opcode[entry][2];
    assign allocate[entry]    = r3_forward && alloc_index == TID_WIDTH'(entry);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        busy_q[entry] <= 1'b0;
      end else if (allocate[entry]) begin
        busy_q[entry] <= 1'b1;
      end else if (freeing[entry]) begin
        busy_q[entry] <= 1'b0;
      end
    end

    // Only coherent entries are matched, so only they load a line.
    clock_gate u_cg_line (
      .clk         (clk),
      .enable      (allocate[entry] && r3_coherent),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    logic [LINE_WIDTH-1:0]   line_q;
    logic [2:0]              opcode_q;
    logic [DOMAIN_WIDTH-1:0] domain_q;
    logic                    skip_q;

    always_ff @(posedge line_clk) begin
      line_q <= r3_line;
    end

    clock_gate u_cg_info (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      opcode_q <= r3_opcode[2:0];
      domain_q <= r3_domain;
      skip_q   <= r3_skip_update;
    end

    assign entry_line[entry]   = line_q;
    assign entry_opcode[entry] = opcode_q;
    assign entry_domain[entry] = domain_q;
    assign entry_skip[entry]   = skip_q;
  end

  // ---------------------------------------------------------------------------
  // Back-invalidate entries
  // ---------------------------------------------------------------------------

  logic [BI_ENTRIES-1:0]   bi_busy_q;
  logic [BI_ENTRIES-1:0]   bi_sent_q;
  logic [BI_ENTRIES-1:0]   bi_walk_q;
  logic [LINE_WIDTH-1:0]   bi_line   [BI_ENTRIES];
  logic [DOMAIN_WIDTH-1:0] bi_domain [BI_ENTRIES];

  logic [BI_ENTRIES-1:0]   bi_pick [4];
  logic [BI_ENTRIES-1:0]   bi_target [4];
  logic [BI_ENTRIES-1:0]   bi_allocate;
  logic [BI_ENTRIES-1:0]   bi_freeing;
  logic [BI_ENTRIES-1:0]   bi_send_one_hot;

  // The k-th free entry takes the k-th valid way, so that ways need not
  // arrive packed.
  logic [BI_ENTRIES-1:0] first_free;
  logic [BI_ENTRIES-1:0] second_free;
  logic [BI_ENTRIES-1:0] third_free;
  logic [BI_ENTRIES-1:0] fourth_free;

  assign first_free  = lowest_bi(~bi_busy_q);
  assign second_free = lowest_bi(~bi_busy_q & ~first_free);
  assign third_free  = lowest_bi(~bi_busy_q & ~first_free & ~second_free);
  assign fourth_free = lowest_bi(~bi_busy_q & ~first_free & ~second_free & ~third_free);

  assign bi_pick[0] = first_free;
  assign bi_pick[1] = second_free;
  assign bi_pick[2] = third_free;
  assign bi_pick[3] = fourth_free;

  for (genvar way = 0; way < 4; way++) begin : g_bi_way
    logic [1:0] rank;

    if (way == 0) begin : g_first
      assign rank = 2'd0;
    end else begin : g_later
      assign rank = 2'($countones(bi_alloc_valid[way-1:0]));
    end

    assign bi_target[way] = bi_alloc_valid[way] ? bi_pick[rank] : '0;
  end

  assign bi_allocate = bi_target[0] | bi_target[1] | bi_target[2] | bi_target[3];

  for (genvar entry = 0; entry < BI_ENTRIES; entry++) begin : g_bi
    logic                    bi_clk;
    logic [LINE_WIDTH-1:0]   line_in;
    logic [DOMAIN_WIDTH-1:0] domain_in;

    always_comb begin
      line_in   = '0;
      domain_in = '0;
      for (int way = 0; way < 4; way++) begin
        if (bi_target[way][entry]) begin
          line_in   = line_in | bi_alloc_line[way*LINE_WIDTH +: LINE_WIDTH];
          domain_in = domain_in | bi_alloc_domain[way*DOMAIN_WIDTH +: DOMAIN_WIDTH];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        bi_busy_q[entry] <= 1'b0;
        bi_sent_q[entry] <= 1'b0;
        bi_walk_q[entry] <= 1'b0;
      end else if (bi_allocate[entry]) begin
        bi_busy_q[entry] <= 1'b1;
        bi_sent_q[entry] <= 1'b0;
        bi_walk_q[entry] <= bi_alloc_walk;
      end else if (bi_freeing[entry]) begin
        bi_busy_q[entry] <= 1'b0;
        bi_sent_q[entry] <= 1'b0;
        bi_walk_q[entry] <= 1'b0;
      end else if (bi_take && bi_send_one_hot[entry]) begin
        bi_sent_q[entry] <= 1'b1;
      end
    end

    clock_gate u_cg_bi (
      .clk         (clk),
      .enable      (bi_allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (bi_clk)
    );

    logic [LINE_WIDTH-1:0]   line_q;
    logic [DOMAIN_WIDTH-1:0] domain_q;

    always_ff @(posedge bi_clk) begin
      line_q   <= line_in;
      domain_q <= domain_in;
    end

    assign bi_line[entry]   = line_q;
    assign bi_domain[entry] = domain_q;
  end

  // Back-invalidate to send, lowest first
  always_comb begin
    bi_send_line   = '0;
    bi_send_domain = '0;
    for (int entry = 0; entry < BI_ENTRIES; entry++) begin
      if (bi_send_one_hot[entry]) begin
        bi_send_line   = bi_send_line | bi_line[entry];
        bi_send_domain = bi_send_domain | bi_domain[entry];
      end
    end
  end

  assign bi_send_one_hot = lowest_bi(bi_busy_q & ~bi_sent_q);
  assign bi_send_valid   = |bi_send_one_hot;
  assign bi_send_index   = encode_bi(bi_send_one_hot);

  // Free and walk counts
  logic [4:0] bi_free_count_q;
  logic [4:0] bi_walk_count_q;
  logic [2:0] bi_alloc_count;
  logic       bi_freeing_walk;

  assign bi_alloc_count  = 3'($countones(bi_alloc_valid));
  assign bi_freeing_walk = |(bi_freeing & bi_walk_q);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bi_free_count_q <= 5'(BI_ENTRIES);
      bi_walk_count_q <= 5'd0;
    end else begin
      bi_free_count_q <= bi_free_count_q - 5'(bi_alloc_count) + 5'(|bi_freeing);
      bi_walk_count_q <= bi_walk_count_q + (bi_alloc_walk ? 5'(bi_alloc_count) : 5'd0) - 5'(bi_freeing_walk);
    end
  end

  assign bi_free_count = bi_free_count_q;
  assign bi_walk_count = bi_walk_count_q;

  // ---------------------------------------------------------------------------
  // R2 line match
  // ---------------------------------------------------------------------------

  logic [LINE_WIDTH-1:0]      r2_line_q;
  logic                       r2_line_clk;
  logic [REQUEST_ENTRIES-1:0] request_match;
  logic [BI_ENTRIES-1:0]      bi_match;

  clock_gate u_cg_r2_line (
    .clk         (clk),
    .enable      (r1_advance),
    .test_enable (scan_en),
    .gated_clk   (r2_line_clk)
  );

  always_ff @(posedge r2_line_clk) begin
    r2_line_q <= r1_line;
  end

  assign req_match_line = r2_line_q;

  for (genvar entry = 0; entry < REQUEST_ENTRIES; entry++) begin : g_request_match
    assign request_match[entry] = busy_q[entry] && coherent[entry] && entry_line[entry] == r2_line_q;
  end

  for (genvar entry = 0; entry < BI_ENTRIES; entry++) begin : g_bi_match
    assign bi_match[entry] = bi_busy_q[entry] && bi_line[entry] == r2_line_q;
  end

  // The request one ahead and the back-invalidates of the snoop filter are
  // allocated at the edge that ends this cycle, too late for the entry
  // match, so they are compared here. Back-invalidates allocated while the
  // request waits in R3 are compared with the R3 line.
  logic       ahead_same_line;
  logic       ahead_any;
  logic       ahead_alloc;
  logic [3:0] new_bi_r2;
  logic [3:0] new_bi_r3;
  logic       r3_alloc_opcode;

  assign r3_alloc_opcode = r3_opcode == OP_RDS || r3_opcode == OP_RDO;
  assign ahead_same_line = r3_line == r2_line_q;
  assign ahead_any       = r3_forward && r3_coherent && ahead_same_line;
  assign ahead_alloc     = r3_forward && r3_alloc_opcode && ahead_same_line;

  for (genvar way = 0; way < 4; way++) begin : g_new_bi
    assign new_bi_r2[way] = bi_alloc_valid[way] && bi_alloc_line[way*LINE_WIDTH +: LINE_WIDTH] == r2_line_q;
    assign new_bi_r3[way] = bi_alloc_valid[way] && bi_alloc_line[way*LINE_WIDTH +: LINE_WIDTH] == r3_line;
  end

  assign r2_hit_any   = |request_match || |bi_match || |new_bi_r2 || req_match_alloc || req_match_release || ahead_any;
  assign r2_hit_alloc = |(request_match & alloc_class) || |bi_match || |new_bi_r2 || req_match_alloc || ahead_alloc;
  assign r3_bi_hit    = |new_bi_r3;

  // ---------------------------------------------------------------------------
  // Snoop match
  // ---------------------------------------------------------------------------

  logic [REQUEST_ENTRIES-1:0] snoop_request_match;
  logic [BI_ENTRIES-1:0]      snoop_bi_match;

  for (genvar entry = 0; entry < REQUEST_ENTRIES; entry++) begin : g_snoop_match
    assign snoop_request_match[entry] = busy_q[entry] && coherent[entry] && entry_line[entry] == snoop_match_line;
  end

  for (genvar entry = 0; entry < BI_ENTRIES; entry++) begin : g_snoop_bi_match
    assign snoop_bi_match[entry] = bi_busy_q[entry] && bi_line[entry] == snoop_match_line;
  end

  assign snoop_match_tracker = snoop_match_valid && (|snoop_request_match || |snoop_bi_match);

  // A snoop that misses the filter but meets a back-invalidate in flight
  // answers with that entry's domain, the lowest entry first.
  logic [BI_ENTRIES-1:0] snoop_bi_first;

  assign snoop_bi_first = lowest_bi(snoop_bi_match);
  assign snoop_match_bi = snoop_match_valid && |snoop_bi_match;

  always_comb begin
    snoop_match_bi_domain = '0;
    for (int entry = 0; entry < BI_ENTRIES; entry++) begin
      if (snoop_bi_first[entry]) begin
        snoop_match_bi_domain = snoop_match_bi_domain | bi_domain[entry];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  logic                       cpl_valid_q;
  logic [15:0]                cpl_data_q;
  logic [TID_WIDTH-1:0]       cpl_tid;
  logic                       cpl_error;
  logic [REQUEST_ENTRIES-1:0] cpl_request_select;
  logic [BI_ENTRIES-1:0]      cpl_bi_select;
  logic                       cpl_request;
  logic                       cpl_bi;
  logic                       unexpected_q;

  // Port register without reset, so that nothing stands between the pin and
  // the flop. The fabric sends no completion while the block is in reset.
  always_ff @(posedge clk) begin
    cpl_valid_q <= fab_cpl_valid;
    cpl_data_q  <= fab_cpl_data;
  end

  assign cpl_tid   = cpl_data_q[CPL_TID_MSB:CPL_TID_LSB];
  assign cpl_error = cpl_data_q[CPL_ERROR];

  for (genvar entry = 0; entry < REQUEST_ENTRIES; entry++) begin : g_cpl_request
    assign cpl_request_select[entry] = cpl_valid_q && cpl_tid == TID_WIDTH'(entry);
  end

  for (genvar entry = 0; entry < BI_ENTRIES; entry++) begin : g_cpl_bi
    assign cpl_bi_select[entry] = cpl_valid_q && cpl_tid == TID_WIDTH'(BI_TID_BASE + entry);
  end

  assign freeing     = cpl_request_select & busy_q;
  assign bi_freeing  = cpl_bi_select & bi_busy_q;
  assign cpl_request = |freeing;
  assign cpl_bi      = |bi_freeing;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unexpected_q <= 1'b0;
    end else begin
      unexpected_q <= cpl_valid_q && !cpl_request && !cpl_bi;
    end
  end

  assign event_cpl_unexpected = unexpected_q;

  // Retirement and the update push
  logic [2:0] retire_opcode;
  logic       retire_skip;

  always_comb begin
    retire_opcode = '0;
    retire_skip   = 1'b0;
    update_line   = '0;
    update_domain = '0;
    for (int entry = 0; entry < REQUEST_ENTRIES; entry++) begin
      if (cpl_request_select[entry]) begin
        retire_opcode = retire_opcode | entry_opcode[entry];
        retire_skip   = retire_skip | entry_skip[entry];
        update_line   = update_line | entry_line[entry];
        update_domain = update_domain | entry_domain[entry];
      end
    end
  end

  assign update_valid   = cpl_request && (retire_opcode[2] || retire_opcode[1]);
  assign update_release = retire_opcode[2];
  assign update_drop    = retire_skip || cpl_error;
  assign update_opcode  = {1'b0, retire_opcode};

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  // The next free entry is found a cycle ahead. An entry that retires at
  // this edge is offered from the next, and the entry allocated at this
  // edge is taken out in the second candidate.
  logic [TID_WIDTH-1:0]   alloc_index_q;
  logic                   free_any_q;
  logic                   free_general_q;
  logic [COUNT_WIDTH-1:0] general_count_q;

  logic [PADDED-1:0]      free_vector;
  logic [PADDED-1:0]      free_without_current;
  logic [PADDED-1:0]      current_one_hot;
  logic [PADDED-1:0]      candidate_keep;
  logic [PADDED-1:0]      candidate_take;
  logic                   general_freeing;
  logic                   general_taking;
  logic [COUNT_WIDTH-1:0] general_after_free;

  always_comb begin
    free_vector = '0;
    free_vector[REQUEST_ENTRIES-1:0] = ~busy_q | freeing;
    current_one_hot = '0;
    current_one_hot[alloc_index_q[ENTRY_WIDTH-1:0]] = 1'b1;
  end

  assign free_without_current = free_vector & ~current_one_hot;
  assign candidate_keep       = lowest_request(free_vector);
  assign candidate_take       = lowest_request(free_without_current);

  assign general_freeing    = |(freeing & general);
  assign general_taking     = r3_forward && !r3_opcode[2];
  assign general_after_free = general_count_q - COUNT_WIDTH'(general_freeing);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_index_q   <= '0;
      free_any_q      <= 1'b1;
      free_general_q  <= 1'b1;
      general_count_q <= '0;
    end else if (r3_forward) begin
      alloc_index_q   <= encode_request(candidate_take);
      free_any_q      <= |free_without_current;
      free_general_q  <= |free_without_current && general_after_free + COUNT_WIDTH'(general_taking) < COUNT_WIDTH'(GENERAL_LIMIT);
      general_count_q <= general_after_free + COUNT_WIDTH'(general_taking);
    end else begin
      alloc_index_q   <= encode_request(candidate_keep);
      free_any_q      <= |free_vector;
      free_general_q  <= |free_vector && general_after_free < COUNT_WIDTH'(GENERAL_LIMIT);
      general_count_q <= general_after_free;
    end
  end

  assign alloc_index        = alloc_index_q;
  assign entry_free_any     = free_any_q;
  assign entry_free_general = free_general_q;

  // ---------------------------------------------------------------------------
  // Move engine
  // ---------------------------------------------------------------------------

  // The drain waits for every RD, WR, RDS and RDO entry busy when it starts,
  // a superset of the moving device's own.
  logic [REQUEST_ENTRIES-1:0] drain_q;
  logic [BI_ENTRIES-1:0]      bi_domain_match;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_q <= '0;
    end else if (drain_start) begin
      drain_q <= busy_q & general & ~freeing;
    end else begin
      drain_q <= drain_q & ~freeing;
    end
  end

  assign drain_busy = |drain_q;

  for (genvar entry = 0; entry < BI_ENTRIES; entry++) begin : g_bi_domain
    assign bi_domain_match[entry] = bi_busy_q[entry] && bi_domain[entry] == drain_domain;
  end

  // The wait after the walk covers the old domain's back-invalidates busy
  // when it starts. Later ones serve lines that other devices of that domain
  // took after the walk, and a steady stream of them would hold the move.
  logic [BI_ENTRIES-1:0] bi_wait_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bi_wait_q <= '0;
    end else if (bi_wait_start) begin
      bi_wait_q <= bi_domain_match & ~bi_freeing;
    end else begin
      bi_wait_q <= bi_wait_q & ~bi_freeing;
    end
  end

  assign bi_wait_busy = |bi_wait_q;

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

  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) !(r3_forward) || (!busy_q[alloc_index_q[ENTRY_WIDTH-1:0]] && free_any_q));
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) (allocate & freeing) == '0);
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) 6'($countones(bi_alloc_valid)) <= 6'(bi_free_count_q));
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) 5'($countones(~bi_busy_q)) == bi_free_count_q);
  assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1) COUNT_WIDTH'($countones(busy_q & general)) == general_count_q);
`endif

endmodule
