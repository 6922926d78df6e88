// =============================================================================
// filter_tb.sv
// Snoop filter alone under random and directed traffic
// =============================================================================

`timescale 1ns/1ps

// Arbiter internals behind the figures. Releases 1.0 and 1.1 keep one token
// for each requester, and release 1.1 a second walk slot in the walk's age.
`ifdef FILTER_TOKENS
`ifdef FILTER_WALK_AGE_SLOT
`define FILTER_WALK_OWED (3'(u_filter.walk_token) + 3'(u_filter.walk_age[2]))
`else
`define FILTER_WALK_OWED (3'(u_filter.walk_token))
`endif
`define FILTER_UPDATE_OWED (3'(u_filter.update_token))
`define FILTER_SNOOP_HELD  (1'b0)
`else
`define FILTER_WALK_OWED   (u_filter.walk_owed)
`define FILTER_UPDATE_OWED (u_filter.update_owed)
`define FILTER_SNOOP_HELD  (u_filter.snoop_held)
`endif

module filter_tb;

  import dap_pkg::*;

  localparam int          PHASES        = 8;
  localparam int          PHASES_USUAL  = 7;
  localparam int          DRAIN_CYCLES  = 2000;
  localparam int          STALL_LIMIT   = 1000;
  localparam int          LATENCY_LIMIT = 6;
  localparam int          REPORT_LIMIT  = 10;
  localparam int          RESET_CYCLES  = 32;
  localparam int          FOCUS_CYCLES  = 2048;

  // A held snoop waits at most 10 slots for the due ring access, then its
  // own 5 cycles. The walk's bound is 86 rounds of 12 back-invalidates at
  // 91 cycles. The update queues earn one slot in eight, 125 in 1,000.
  localparam int          HELD_LIMIT    = 15;
  localparam int          WALK_BI_BOUND = 7826;
  localparam int          UPDATE_SHARE  = 120;

  localparam logic [3:0]  OLD_DOMAIN    = 4'd9;
  localparam int          TRAFFIC_TAGS  = 24;
  localparam int          HOT_TAGS      = 4;
  localparam int          HOT_SETS      = 8;
  localparam int          RING_TAG_BASE = 64;
  localparam int          RING_TAGS     = 16;

  // ===========================================================================
  // Clock, reset and the filter
  // ===========================================================================

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic                    core_reset;
  logic                    snoop_valid;
  logic [11:0]             snoop_id;
  logic [1:0]              snoop_type;
  logic [LINE_WIDTH-1:0]   snoop_line;
  logic                    snoop_take;
  logic                    rsp_valid;
  logic [31:0]             rsp_data;
  logic                    init_done;
  logic                    alloc_place_free;
  logic                    release_place_free;
  logic                    place_take_alloc;
  logic                    place_take_release;
  logic                    update_valid;
  logic                    update_release;
  logic                    update_drop;
  logic [3:0]              update_opcode;
  logic [LINE_WIDTH-1:0]   update_line;
  logic [3:0]              update_domain;
  logic [3:0]              bi_alloc_valid;
  logic                    bi_alloc_walk;
  logic [4:0]              bi_free_count;
  logic [4:0]              bi_walk_count;
  logic                    walk_start;
  logic [3:0]              walk_domain;
  logic                    walk_busy;
  logic                    walk_done;
  logic                    walk_error;
  logic                    sf_req_valid;
  logic                    sf_req_write;
  logic [1:0]              sf_req_way;
  logic [7:0]              sf_req_row;
  logic [56:0]             sf_req_word;
  logic [63:0]             sf_req_data;
  logic                    sf_req_taken;
  logic                    sf_rsp_valid;
  logic [63:0]             sf_rsp_data;
  logic                    event_corrected;
  logic                    event_uncorrectable;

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
    .rsp_valid               (rsp_valid),
    .rsp_data                (rsp_data),
    .init_done               (init_done),
    .alloc_place_free        (alloc_place_free),
    .release_place_free      (release_place_free),
    .place_take_alloc        (place_take_alloc),
    .place_take_release      (place_take_release),
    .req_match_line          ('0),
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
    .snoop_match_tracker     (1'b0),
    .snoop_match_bi          (1'b0),
    .snoop_match_bi_domain   (4'd0),
    .bi_alloc_valid          (bi_alloc_valid),
    .bi_alloc_line           (),
    .bi_alloc_domain         (),
    .bi_alloc_walk           (bi_alloc_walk),
    .bi_free_count           (bi_free_count),
    .bi_walk_count           (bi_walk_count),
    .walk_start              (walk_start),
    .walk_domain             (walk_domain),
    .walk_busy               (walk_busy),
    .walk_done               (walk_done),
    .walk_error              (walk_error),
    .walk_step               (),
    .sf_req_valid            (sf_req_valid),
    .sf_req_write            (sf_req_write),
    .sf_req_way              (sf_req_way),
    .sf_req_row              (sf_req_row),
    .sf_req_data             (sf_req_data),
    .sf_req_taken            (sf_req_taken),
    .sf_rsp_valid            (sf_rsp_valid),
    .sf_rsp_data             (sf_rsp_data),
    .inject_arm              (1'b0),
    .inject_mask             (64'd0),
    .inject_done             (),
    .event_corrected         (event_corrected),
    .event_uncorrectable     (event_uncorrectable),
    .event_alloc_dropped     (),
    .error_log_valid         (),
    .error_log_uncorrectable (),
    .error_log_set           (),
    .error_log_way           ()
  );

  // Ring writes carry clean codewords, so every word read stays clean
  logic ring_single;
  logic ring_double;

  secded_encode u_ring_encode (
    .data     (sf_req_word),
    .codeword (sf_req_data)
  );

  secded_decode u_ring_decode (
    .codeword     (sf_rsp_data),
    .data         (),
    .single_error (ring_single),
    .double_error (ring_double)
  );

  // ===========================================================================
  // Phases
  // ===========================================================================

  typedef enum int {LINES_WIDE, LINES_HOT, LINES_FOCUS} lines_t;

  typedef struct {
    string  name;
    int     cycles;
    bit     snoop_every_cycle;
    int     snoop_quiet;        // percent a cycle
    int     snoop_burst;        // percent a cycle
    int     burst_start;        // per mille a cycle
    int     burst_length;       // cycles
    lines_t snoop_lines;
    int     snoop_ring_tags;    // percent
    int     hot_share;          // percent of snoop and update lines
    int     invalidate_share;   // percent
    int     fill_cycles;        // cycles of old-domain allocations first
    int     alloc_rate;         // percent a cycle
    int     alloc_old_share;    // percent, -1 for one in three
    int     release_rate;       // percent a cycle
    int     update_delay;       // cycles
    lines_t update_lines;
    int     walk_rate;          // percent a cycle
    int     walk_old_share;     // percent
    int     walk_limit;         // cycles, 0 for none
    int     ring_rate;          // percent a cycle
    int     ring_back_to_back;  // percent
    int     ring_write_share;   // percent
    int     ring_old_share;     // percent
    lines_t ring_rows;
    int     bi_hold;            // cycles
    int     bi_hold_span;       // cycles
    int     bi_stall_rate;      // per mille a cycle
    int     bi_stall_span;      // cycles
    int     reset_spacing;      // cycles, 0 for no resets
  } phase_t;

  string phase_names [PHASES] = '{"mixed", "storm_updates", "walk_room", "invalidate", "ring_set", "reset",
                                  "victim_walk", "storm_rings"};

  function automatic phase_t phase_setup(string name);
    phase_t setup;

    // Random traffic, the base of every phase
    setup.name              = name;
    setup.cycles            = 900000;
    setup.snoop_every_cycle = 0;
    setup.snoop_quiet       = 10;
    setup.snoop_burst       = 70;
    setup.burst_start       = 4;
    setup.burst_length      = 32;
    setup.snoop_lines       = LINES_WIDE;
    setup.snoop_ring_tags   = 5;
    setup.hot_share         = 0;
    setup.invalidate_share  = 0;
    setup.fill_cycles       = 0;
    setup.alloc_rate        = 20;
    setup.alloc_old_share   = -1;
    setup.release_rate      = 20;
    setup.update_delay      = 40;
    setup.update_lines      = LINES_WIDE;
    setup.walk_rate         = 5;
    setup.walk_old_share    = 50;
    setup.walk_limit        = 0;
    setup.ring_rate         = 3;
    setup.ring_back_to_back = 20;
    setup.ring_write_share  = 50;
    setup.ring_old_share    = 30;
    setup.ring_rows         = LINES_WIDE;
    setup.bi_hold           = 20;
    setup.bi_hold_span      = 100;
    setup.bi_stall_rate     = 0;
    setup.bi_stall_span     = 0;
    setup.reset_spacing     = 0;

    case (setup.name)
      // Releases arrive below the update share. The release queue goes
      // first, and a faster stream would take every update slot.
      "storm_updates": begin
        setup.cycles            = 450000;
        setup.snoop_every_cycle = 1;
        setup.hot_share         = 50;
        setup.invalidate_share  = 30;
        setup.alloc_rate        = 60;
        setup.release_rate      = 8;
        setup.update_delay      = 10;
        setup.walk_rate         = 100;
        setup.ring_rate         = 50;
        setup.ring_back_to_back = 70;
      end
      "walk_room": begin
        setup.cycles            = 600000;
        setup.snoop_quiet       = 15;
        setup.snoop_burst       = 60;
        setup.burst_start       = 2;
        setup.burst_length      = 16;
        setup.snoop_ring_tags   = 25;
        setup.alloc_rate        = 10;
        setup.release_rate      = 10;
        setup.walk_rate         = 100;
        setup.walk_old_share    = 100;
        setup.ring_rate         = 20;
        setup.ring_back_to_back = 30;
        setup.ring_write_share  = 90;
        setup.ring_old_share    = 80;
        setup.bi_hold           = 8;
        setup.bi_hold_span      = 60;
        setup.bi_stall_rate     = 20;
        setup.bi_stall_span     = 100;
      end
      "invalidate": begin
        setup.cycles            = 600000;
        setup.snoop_quiet       = 25;
        setup.snoop_burst       = 80;
        setup.burst_start       = 20;
        setup.burst_length      = 8;
        setup.snoop_lines       = LINES_HOT;
        setup.invalidate_share  = 80;
        setup.alloc_rate        = 40;
        setup.release_rate      = 20;
        setup.update_delay      = 8;
        setup.update_lines      = LINES_HOT;
        setup.walk_rate         = 20;
        setup.ring_rows         = LINES_HOT;
      end
      "ring_set": begin
        setup.cycles            = 600000;
        setup.snoop_quiet       = 15;
        setup.burst_start       = 5;
        setup.burst_length      = 24;
        setup.snoop_lines       = LINES_FOCUS;
        setup.snoop_ring_tags   = 25;
        setup.invalidate_share  = 30;
        setup.update_delay      = 20;
        setup.update_lines      = LINES_FOCUS;
        setup.walk_rate         = 50;
        setup.ring_rate         = 50;
        setup.ring_back_to_back = 60;
        setup.ring_rows         = LINES_FOCUS;
      end
      // Victims of other domains' allocations, at the allocation queue's
      // limit, hold back-invalidate entries while old-domain walks run. The
      // round trips are 80 cycles, as in the walk's back-invalidate bound,
      // and the fill first gives nearly every way to the old domain.
      "victim_walk": begin
        setup.cycles            = 200000;
        setup.fill_cycles       = 30000;
        setup.snoop_quiet       = 5;
        setup.burst_start       = 0;
        setup.alloc_rate        = 100;
        setup.alloc_old_share   = 0;
        setup.release_rate      = 0;
        setup.update_delay      = 80;
        setup.walk_rate         = 100;
        setup.walk_old_share    = 100;
        setup.walk_limit        = WALK_BI_BOUND;
        setup.ring_rate         = 0;
        setup.bi_hold           = 84;
        setup.bi_hold_span      = 1;
      end
      "fill": begin
        setup.snoop_quiet       = 0;
        setup.burst_start       = 0;
        setup.alloc_rate        = 100;
        setup.alloc_old_share   = 100;
        setup.release_rate      = 0;
        setup.update_delay      = 4;
        setup.walk_rate         = 0;
        setup.ring_rate         = 0;
      end
      // Earned and ring slots beyond what the snoops leave. Run only when
      // named, since update_owed reaches its limit here.
      "storm_rings": begin
        setup.cycles            = 50000;
        setup.snoop_every_cycle = 1;
        setup.hot_share         = 100;
        setup.invalidate_share  = 100;
        setup.alloc_rate        = 60;
        setup.release_rate      = 8;
        setup.update_delay      = 10;
        setup.walk_rate         = 100;
        setup.walk_old_share    = 100;
        setup.ring_rate         = 100;
        setup.ring_back_to_back = 100;
        setup.ring_write_share  = 100;
        setup.ring_old_share    = 100;
        setup.bi_hold           = 12;
        setup.bi_hold_span      = 8;
      end
      "reset": begin
        setup.cycles            = 600000;
        setup.snoop_every_cycle = 1;
        setup.hot_share         = 50;
        setup.invalidate_share  = 30;
        setup.alloc_rate        = 40;
        setup.release_rate      = 8;
        setup.update_delay      = 10;
        setup.walk_rate         = 100;
        setup.ring_rate         = 100;
        setup.ring_back_to_back = 0;
        setup.reset_spacing     = 3000;
      end
      default: ;
    endcase
    return setup;
  endfunction

  // ===========================================================================
  // State of the surroundings
  // ===========================================================================

  typedef struct {
    logic [11:0]           id;
    logic [1:0]            kind;
    logic [LINE_WIDTH-1:0] line;
    longint                accepted;
    bit                    lone;
    bit                    held;
  } snoop_t;

  typedef struct {
    longint                due;
    bit                    release_op;
    bit                    drop;
    logic [3:0]            opcode;
    logic [3:0]            domain;
    logic [LINE_WIDTH-1:0] line;
  } update_t;

  typedef enum int {RING_IDLE, RING_REQUEST, RING_ANSWER} ring_state_t;

  phase_t      setup;
  int          phase;
  bit          selected [PHASES];
  bit          ring_in_init;
  longint      edge_count;
  bit          running;
  bit          completed;
  int          errors;
  int          late_reports;

  // Core reset, driven from the negative edge
  int          reset_left;
  int          reset_edges;
  bit          reset_seen;
  bit          fresh;
  longint      reset_arm_edge;

  // Snoops in the port queue, then between their slot and response
  snoop_t      port [$];
  snoop_t      flight [$];
  logic [11:0] next_id;
  logic [3:0]  take_history;
  int          burst_left;
  int          snoop_wait;
  logic [7:0]  focus_set;

  // Back-invalidate entries, as the tracker holds them
  bit          bi_busy [BI_ENTRIES];
  bit          bi_walk [BI_ENTRIES];
  longint      bi_until [BI_ENTRIES];
  int          bi_stall_left;

  // Walk, from the edge that samples walk_start to walk_done
  bit          walk_open;
  bit          walk_late;
  longint      walk_begin;
  longint      walk_bound;

  update_t     updates [$];

  // Ring access, held until taken as the ring crossing holds it
  ring_state_t ring_state;
  longint      ring_start;
  longint      ring_answer_edge;
  bit          ring_next_now;
  int          ring_reset_after;

  // Figures by phase
  longint      cycles [PHASES];
  longint      snoops [PHASES];
  longint      lone_snoops [PHASES];
  longint      lone_late [PHASES];
  longint      lone_worst [PHASES];
  longint      lone_by_latency [PHASES][LATENCY_LIMIT+2];
  longint      held_snoops [PHASES];
  longint      held_worst [PHASES];
  longint      worst [PHASES];
  longint      rings [PHASES];
  longint      ring_worst [PHASES];
  longint      walk_owed_worst [PHASES];
  longint      update_owed_worst [PHASES];
  longint      forced_writes [PHASES];
  longint      walk_ready_cycles [PHASES];
  longint      walk_slots [PHASES];
  longint      update_slots [PHASES];
  longint      walk_worst [PHASES];
  longint      walk_victims [PHASES];
  longint      room_waits [PHASES];
  longint      resets [PHASES];
  bit          room_last;

  function automatic int below(int bound);
    return (bound <= 1) ? 0 : int'($urandom % unsigned'(bound));
  endfunction

  function automatic longint larger(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint per_thousand(longint count, longint total);
    return (total == 0) ? 0 : count * 1000 / total;
  endfunction

  function automatic logic [3:0] other_domain();
    logic [3:0] domain;
    domain = 4'(below(DOMAINS - 1));
    return (domain == OLD_DOMAIN) ? 4'(DOMAINS - 1) : domain;
  endfunction

  // Few tags, so lines hit and sets fill
  function automatic logic [LINE_WIDTH-1:0] pick_line(lines_t lines, int hot_share, int ring_tags);
    logic [LINE_WIDTH-1:0] line;
    line       = '0;
    line[39:8] = 32'(below(TRAFFIC_TAGS));
    line[7:0]  = 8'(below(SF_SETS));
    if (lines == LINES_HOT || below(100) < hot_share) begin
      line[39:8] = 32'(below(HOT_TAGS));
      line[7:0]  = 8'(below(HOT_SETS));
    end
    if (lines == LINES_FOCUS) begin
      line[7:0] = focus_set;
    end
    if (below(100) < ring_tags) begin
      line[39:8] = 32'(RING_TAG_BASE + below(RING_TAGS));
    end
    return line;
  endfunction

  // Ring entries take tags of their own, one set of four for each way, so
  // no two ways of a set ever hold the same tag.
  function automatic logic [56:0] ring_entry(logic [1:0] way, bit old);
    logic [56:0] word;
    word = '0;
    if (below(4) != 0) begin
      word[SFW_TAG_MSB:SFW_TAG_LSB]       = 32'(RING_TAG_BASE + 4 * below(RING_TAGS / 4) + int'(way));
      word[SFW_DOMAIN_MSB:SFW_DOMAIN_LSB] = old ? OLD_DOMAIN : 4'(below(DOMAINS));
      word[SFW_STATE_MSB:SFW_STATE_LSB]   = below(2) ? SF_STATE_S : SF_STATE_E;
      word[SFW_COUNT_MSB:SFW_COUNT_LSB]   = 3'd1;
      if (word[SFW_STATE_MSB:SFW_STATE_LSB] == SF_STATE_S) begin
        word[SFW_COUNT_MSB:SFW_COUNT_LSB] = 3'(1 + below(3));
      end
    end
    return word;
  endfunction

  function automatic void report_error(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("filter_tb: %s at edge %0d, phase %s", message, edge_count, phase_names[phase]);
    end
  endfunction

  // Models of the partners restart with the core
  function automatic void clear_models();
    port.delete();
    flight.delete();
    updates.delete();
    foreach (bi_busy[i]) begin
      bi_busy[i]  = 0;
      bi_walk[i]  = 0;
      bi_until[i] = 0;
    end
    bi_stall_left = 0;
    walk_open     = 0;
    take_history  = '0;
    burst_left    = 0;
    snoop_wait    = 0;
    ring_state    = RING_IDLE;
    ring_next_now = 0;
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string list;

    edge_count       = 0;
    running          = 0;
    completed        = 0;
    errors           = 0;
    late_reports     = 0;
    phase            = 0;
    next_id          = '0;
    focus_set        = '0;
    reset_edges      = 0;
    reset_seen       = 0;
    fresh            = 0;
    reset_arm_edge   = 0;
    room_last        = 0;
    ring_start       = 0;
    ring_reset_after = 0;
    ring_answer_edge = 0;
    walk_late        = 0;
    walk_begin       = 0;
    walk_bound       = 0;
    clear_models();
    for (int p = 0; p < PHASES; p++) begin
      cycles[p]            = 0;
      snoops[p]            = 0;
      lone_snoops[p]       = 0;
      lone_late[p]         = 0;
      lone_worst[p]        = 0;
      held_snoops[p]       = 0;
      held_worst[p]        = 0;
      worst[p]             = 0;
      rings[p]             = 0;
      ring_worst[p]        = 0;
      walk_owed_worst[p]   = 0;
      update_owed_worst[p] = 0;
      forced_writes[p]     = 0;
      walk_ready_cycles[p] = 0;
      walk_slots[p]        = 0;
      update_slots[p]      = 0;
      walk_worst[p]        = 0;
      walk_victims[p]      = 0;
      room_waits[p]        = 0;
      resets[p]            = 0;
      for (int i = 0; i < LATENCY_LIMIT + 2; i++) lone_by_latency[p][i] = 0;
    end

    // Phases to run, the usual ones unless +phases=NAME,NAME is given
    if ($value$plusargs("phases=%s", list)) begin
      string name;
      name = "";
      list = {list, ","};
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          bit known;
          known = 0;
          for (int p = 0; p < PHASES; p++) begin
            if (phase_names[p] == name) begin
              selected[p] = 1;
              known       = 1;
            end
          end
          if (!known) begin
            report_error($sformatf("unknown phase '%s'", name));
          end
          name = "";
        end else begin
          name = {name, string'(list[i])};
        end
      end
    end else begin
      for (int p = 0; p < PHASES_USUAL; p++) selected[p] = 1;
    end
    ring_in_init = $test$plusargs("ring_in_init");

    setup              = phase_setup(phase_names[0]);
    core_reset         = 1'b1;
    reset_left         = RESET_CYCLES;
    snoop_valid        = 1'b0;
    snoop_id           = '0;
    snoop_type         = '0;
    snoop_line         = '0;
    place_take_alloc   = 1'b0;
    place_take_release = 1'b0;
    update_valid       = 1'b0;
    update_release     = 1'b0;
    update_drop        = 1'b0;
    update_opcode      = '0;
    update_line        = '0;
    update_domain      = '0;
    bi_free_count      = 5'(BI_ENTRIES);
    bi_walk_count      = '0;
    walk_start         = 1'b0;
    walk_domain        = OLD_DOMAIN;
    sf_req_valid       = 1'b0;
    sf_req_write       = 1'b0;
    sf_req_way         = '0;
    sf_req_row         = '0;
    sf_req_word        = '0;

    wait (reset_left == 0);
    wait (init_done === 1'b1);
    @(negedge clk);

    for (int p = 0; p < PHASES; p++) begin
      if (selected[p]) begin
        phase      = p;
        setup      = phase_setup(phase_names[p]);
        walk_bound = 0;
        running    = 1;
        if (setup.fill_cycles > 0) begin
          phase_t stream;
          stream = setup;
          setup  = phase_setup("fill");
          repeat (stream.fill_cycles) @(negedge clk);
          setup  = stream;
        end
        repeat (setup.cycles) @(negedge clk);

        // Drain the snoops and the ring access of the phase
        running = 0;
        for (int cycle = 0; cycle < DRAIN_CYCLES && (port.size() + flight.size() > 0
             || ring_state != RING_IDLE || reset_left > 0 || init_done !== 1'b1); cycle++) begin
          @(negedge clk);
        end
        if (port.size() + flight.size() > 0 || ring_state != RING_IDLE) begin
          report_error($sformatf("%0d snoops and %0d ring accesses open after the drain", port.size() + flight.size(),
                          ring_state != RING_IDLE));
        end
        check_goal();
      end
    end

    completed = 1;
    $finish;
  end

  // Each directed phase must reach the case that it is there for.
  task automatic check_goal();
    case (setup.name)
      "storm_updates": begin
        if (walk_slots[phase] == 0 || update_slots[phase] == 0 || rings[phase] == 0) begin
          report_error("storm without walk, update or ring slots");
        end
        if (per_thousand(update_slots[phase], cycles[phase]) < UPDATE_SHARE) begin
          report_error($sformatf("update queues took %0d slots in 1,000 cycles, below %0d",
                                 per_thousand(update_slots[phase], cycles[phase]), UPDATE_SHARE));
        end
      end
      "walk_room": begin
        if (room_waits[phase] == 0) begin
          report_error("walk never waited for back-invalidate room");
        end
      end
      "invalidate": begin
        if (forced_writes[phase] == 0) begin
          report_error("no forced write");
        end
      end
`ifndef FILTER_TOKENS
      "ring_set": begin
        if (held_snoops[phase] == 0) begin
          report_error("no lone snoop held by a due ring access");
        end
      end
`endif
      "reset": begin
        if (resets[phase] == 0) begin
          report_error("no core reset inside a waiting ring access");
        end
      end
      "victim_walk": begin
        if (walk_victims[phase] == 0) begin
          report_error("no victim back-invalidate while a walk ran");
        end
      end
      default: ;
    endcase
  endtask

  // The run ends here if the filter stops answering.
  initial begin
    longint total;
    total = 0;
    #1;
    for (int p = 0; p < PHASES; p++) begin
      phase_t planned;
      planned = phase_setup(phase_names[p]);
      if (selected[p]) total += planned.fill_cycles + planned.cycles + DRAIN_CYCLES;
    end
    #((total + 4 * SF_SETS) * 2.5);
    $display("filter_tb: watchdog at edge %0d", edge_count);
    $finish;
  end

  // ===========================================================================
  // Edge: what the filter did
  // ===========================================================================

  // The snoop port adds one register before the filter and one after it. A
  // latency is counted from the edge that loads a snoop into the port to the
  // edge at which the home agent samples its response, so an unhindered snoop
  // takes 5 cycles and each slot that it loses adds one.
  always @(posedge clk) begin
    edge_count++;

    // No port takes or answers while the filter is in reset or initializing
    if (reset_seen && ((core_reset && reset_edges > 0) || (!core_reset && init_done !== 1'b1))) begin
      if (snoop_take !== 1'b0 || rsp_valid !== 1'b0 || sf_req_taken !== 1'b0 || sf_rsp_valid !== 1'b0
          || bi_alloc_valid !== 4'd0) begin
        report_error("port active in reset or initialization");
      end
    end
    reset_edges = core_reset ? reset_edges + 1 : 0;
    if (core_reset) reset_seen = 1;

    if (!core_reset && init_done === 1'b1) begin
      cycles[phase]++;

      // Arbiter figures
      walk_owed_worst[phase]   = larger(walk_owed_worst[phase], `FILTER_WALK_OWED);
      update_owed_worst[phase] = larger(update_owed_worst[phase], `FILTER_UPDATE_OWED);
      if (u_filter.write_full && u_filter.grant_write) forced_writes[phase]++;
      if (u_filter.grant_release || u_filter.grant_alloc) update_slots[phase]++;
      if (u_filter.walk_ready) walk_ready_cycles[phase]++;
      if (u_filter.grant_walk) walk_slots[phase]++;
      if (u_filter.walk_state == 2'd2 && room_last && !u_filter.bi_room_walk) room_waits[phase]++;
      room_last = u_filter.bi_room_walk;

      // Walk length. Only a walk that starts in a phase with a limit is
      // judged, because other phases hold back-invalidates longer.
      if (walk_done) begin
        walk_open = 0;
      end
      if (walk_start && !walk_open) begin
        walk_open  = 1;
        walk_late  = 0;
        walk_begin = edge_count;
        walk_bound = setup.walk_limit;
      end
      if (walk_open) begin
        walk_worst[phase] = larger(walk_worst[phase], edge_count - walk_begin);
        if (walk_bound > 0 && !walk_late && edge_count - walk_begin > walk_bound) begin
          walk_late = 1;
          report_error($sformatf("walk started at edge %0d still running after %0d cycles", walk_begin,
                                 walk_bound));
        end
      end
      if (event_corrected || event_uncorrectable || walk_error) begin
        report_error("error event on clean words");
      end

      // A snoop held at the head by a due ring access of its set
      if (port.size() > 0 && `FILTER_SNOOP_HELD) begin
        port[0].held = 1;
      end

      // Slots and responses
      take_history = {take_history[2:0], snoop_take};
      if (snoop_take) begin
        flight.push_back(port.pop_front());
      end
      snoop_wait = (port.size() > 0 && !snoop_take) ? snoop_wait + 1 : 0;
      if (snoop_wait == STALL_LIMIT) begin
        report_error($sformatf("snoop waiting for %0d cycles", STALL_LIMIT));
      end

      if (rsp_valid) begin
        if (flight.size() == 0) begin
          report_error("response with no snoop in flight");
        end else begin
          snoop_t answered;
          longint latency;
          answered = flight.pop_front();
          latency  = edge_count + 1 - answered.accepted;
          if (rsp_data[31:20] !== answered.id) begin
            report_error($sformatf("response of snoop %0d, expected snoop %0d", rsp_data[31:20], answered.id));
          end
          snoops[phase]++;
          worst[phase] = larger(worst[phase], latency);
          if (answered.lone && answered.held) begin
            held_snoops[phase]++;
            held_worst[phase] = larger(held_worst[phase], latency);
            if (latency > HELD_LIMIT) begin
              report_error($sformatf("lone snoop %0d held by a due ring access answered after %0d cycles",
                                     answered.id, latency));
            end
          end else if (answered.lone) begin
            lone_snoops[phase]++;
            lone_by_latency[phase][latency > LATENCY_LIMIT + 1 ? LATENCY_LIMIT + 1 : latency]++;
            lone_worst[phase] = larger(lone_worst[phase], latency);
            if (latency > LATENCY_LIMIT) begin
              lone_late[phase]++;
              late_reports++;
            end
            if (latency > LATENCY_LIMIT && late_reports <= REPORT_LIMIT) begin
              $display("filter_tb: lone snoop %0d loaded at edge %0d answered after %0d cycles", answered.id,
                       answered.accepted, latency);
            end
          end
        end
      end

      // Ring access. Its wait runs from the first edge that samples
      // sf_req_valid to the edge at which sf_req_taken rises, and an access
      // taken in its first cycle waits one.
      if (sf_req_taken && ring_state != RING_REQUEST) begin
        report_error("ring access taken with none waiting");
      end
      if (sf_rsp_valid && ring_state != RING_ANSWER) begin
        report_error("ring answer with no access taken");
      end
      case (ring_state)
        RING_REQUEST: begin
          if (ring_start < 0) begin
            ring_start = edge_count;
          end
          if (sf_req_taken) begin
            rings[phase]++;
            ring_worst[phase] = larger(ring_worst[phase], edge_count - ring_start);
            ring_state        = RING_ANSWER;
            ring_answer_edge  = edge_count + 1;
          end else if (edge_count - ring_start == STALL_LIMIT) begin
            report_error($sformatf("ring access waiting for %0d cycles", STALL_LIMIT));
          end
        end
        RING_ANSWER: begin
          if (sf_rsp_valid) begin
            if (!sf_req_write && (ring_single || ring_double)) begin
              report_error("ring read of an unclean word");
            end
            ring_state    = RING_IDLE;
            ring_next_now = below(100) < setup.ring_back_to_back;
          end else if (edge_count >= ring_answer_edge) begin
            report_error("ring access taken and not answered");
            ring_state = RING_IDLE;
          end
        end
        default: ;
      endcase

      // Back-invalidate entries. Every allocation needs a free entry, and one
      // entry completes in a cycle without allocations, unless completions
      // are stalled.
      if (bi_alloc_valid != 4'd0) begin
        int walk_entries;
        for (int way = 0; way < SF_WAYS; way++) begin
          if (bi_alloc_valid[way]) begin
            int entry;
            entry = -1;
            foreach (bi_busy[i]) begin
              if (!bi_busy[i] && entry < 0) entry = i;
            end
            if (entry < 0) begin
              report_error("back-invalidate with no free entry");
            end else begin
              bi_busy[entry]  = 1;
              bi_walk[entry]  = bi_alloc_walk;
              bi_until[entry] = edge_count + setup.bi_hold + below(setup.bi_hold_span);
              if (u_filter.walk_state == 2'd2 && !bi_alloc_walk) walk_victims[phase]++;
            end
          end
        end
        walk_entries = 0;
        foreach (bi_walk[i]) walk_entries += bi_walk[i];
        if (walk_entries > WALK_BI_LIMIT) begin
          report_error($sformatf("walk holds %0d back-invalidate entries", walk_entries));
        end
      end else if (bi_stall_left > 0) begin
        bi_stall_left--;
      end else if (below(1000) < setup.bi_stall_rate) begin
        bi_stall_left = below(setup.bi_stall_span);
      end else begin
        for (int i = 0; i < BI_ENTRIES; i++) begin
          if (bi_busy[i] && bi_until[i] <= edge_count) begin
            bi_busy[i] = 0;
            bi_walk[i] = 0;
            break;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Negative edge: inputs for the next edge
  // ===========================================================================

  always @(negedge clk) begin
    int  free_entries;
    int  walk_entries;
    bit  active;

    // Core reset inside a waiting ring access
    if (running && setup.reset_spacing > 0 && reset_left == 0 && edge_count >= reset_arm_edge
        && ring_state == RING_REQUEST && ring_start >= 0 && !sf_req_taken
        && edge_count - ring_start >= ring_reset_after) begin
      resets[phase]++;
      reset_left     = RESET_CYCLES + below(9);
      reset_arm_edge = edge_count + reset_left + SF_SETS + below(setup.reset_spacing);
      clear_models();
      fresh = 1;
    end
    core_reset = reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
    end
    active = !core_reset && init_done === 1'b1;

    // Tracker counts
    free_entries = 0;
    walk_entries = 0;
    foreach (bi_busy[i]) begin
      if (!bi_busy[i]) free_entries++;
      if (bi_walk[i]) walk_entries++;
    end
    bi_free_count = 5'(free_entries);
    bi_walk_count = 5'(walk_entries);

    place_take_alloc   = 1'b0;
    place_take_release = 1'b0;
    update_valid       = 1'b0;
    walk_start         = 1'b0;

    if (running && active && (edge_count % FOCUS_CYCLES) == 0) begin
      focus_set = 8'(below(SF_SETS));
    end

    if (running && active) begin

      // Snoops: bursts now and then, and single snoops in the quiet between.
      // A snoop is lone when the queue is empty and no snoop took a slot in
      // the last four cycles.
      bit arrive;
      if (burst_left == 0 && below(1000) < setup.burst_start) begin
        burst_left = 4 + below(setup.burst_length - 3);
      end
      arrive = setup.snoop_every_cycle || fresh
            || (burst_left > 0 ? below(100) < setup.snoop_burst : below(100) < setup.snoop_quiet);
      if (port.size() < SNOOP_QUEUE_DEPTH && arrive) begin
        snoop_t arriving;
        arriving.id       = next_id;
        arriving.kind     = below(100) < setup.invalidate_share ? SNP_INVALIDATE : 2'(below(3));
        arriving.line     = pick_line(setup.snoop_lines, setup.hot_share, setup.snoop_ring_tags);
        arriving.accepted = edge_count;
        arriving.lone     = port.size() == 0 && take_history == 4'd0;
        arriving.held     = 0;
        next_id++;
        port.push_back(arriving);
      end
      if (burst_left > 0) begin
        burst_left--;
      end

      // Update places
      if (alloc_place_free && (fresh || below(100) < setup.alloc_rate)) begin
        update_t update;
        place_take_alloc  = 1'b1;
        update.due        = edge_count + 1 + below(setup.update_delay);
        update.release_op = 0;
        update.drop       = below(20) == 0;
        update.opcode     = below(2) ? OP_RDO : OP_RDS;
        if (setup.alloc_old_share < 0) begin
          update.domain = below(3) == 0 ? OLD_DOMAIN : 4'(below(DOMAINS));
        end else begin
          update.domain = below(100) < setup.alloc_old_share ? OLD_DOMAIN : other_domain();
        end
        update.line       = pick_line(setup.update_lines, setup.hot_share, 0);
        updates.push_back(update);
      end
      if (release_place_free && (fresh || below(100) < setup.release_rate)) begin
        update_t update;
        place_take_release = 1'b1;
        update.due         = edge_count + 1 + below(setup.update_delay);
        update.release_op  = 1;
        update.drop        = below(20) == 0;
        update.opcode      = below(2) ? OP_WB : OP_EVC;
        update.domain      = 4'(below(DOMAINS));
        update.line        = pick_line(setup.update_lines, setup.hot_share, 0);
        updates.push_back(update);
      end

      // Walks, half of them over the domain that most lines carry
      if (!walk_busy && !walk_done && below(100) < setup.walk_rate) begin
        walk_start  = 1'b1;
        walk_domain = below(100) < setup.walk_old_share ? OLD_DOMAIN : 4'(below(DOMAINS));
      end
    end

    // Completed updates, one a cycle
    if (active) begin
      foreach (updates[i]) begin
        if (updates[i].due <= edge_count) begin
          update_valid   = 1'b1;
          update_release = updates[i].release_op;
          update_drop    = updates[i].drop;
          update_opcode  = updates[i].opcode;
          update_domain  = updates[i].domain;
          update_line    = updates[i].line;
          updates.delete(i);
          break;
        end
      end
    end

    // Ring accesses, one at a time. The crossing may bring one while the
    // filter initializes, which +ring_in_init tries.
    if (running && !core_reset && (active || ring_in_init) && ring_state == RING_IDLE && setup.ring_rate > 0
        && (fresh || ring_next_now || below(100) < setup.ring_rate)) begin
      logic [1:0] way;
      bit         write;
      way              = 2'(below(SF_WAYS));
      write            = below(100) < setup.ring_write_share;
      ring_state       = RING_REQUEST;
      ring_start       = -1;
      ring_next_now    = 0;
      ring_reset_after = 1 + below(6);
      sf_req_way       = way;
      sf_req_write     = write;
      sf_req_row       = pick_line(setup.ring_rows, 0, 0) & 40'hff;
      sf_req_word      = write ? ring_entry(way, below(100) < setup.ring_old_share) : '0;
    end
    sf_req_valid = ring_state == RING_REQUEST;
    if (active) begin
      fresh = 0;
    end

    snoop_valid = port.size() > 0;
    if (snoop_valid) begin
      snoop_id   = port[0].id;
      snoop_type = port[0].kind;
      snoop_line = port[0].line;
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic int top_phase(longint values [PHASES]);
    int top;
    top = -1;
    for (int p = 0; p < PHASES; p++) begin
      if (selected[p] && (top < 0 || values[p] > values[top])) top = p;
    end
    return (top < 0) ? 0 : top;
  endfunction

  // The result is written here, so that a run cut short by the watchdog or
  // by a failed assertion reports FAIL too.
  final begin
    longint all_snoops;
    longint all_lone;
    longint all_late;
    longint all_held;
    longint all_worst;
    longint by_latency [LATENCY_LIMIT+2];
    int     top;

    all_snoops = 0;
    all_lone   = 0;
    all_late   = 0;
    all_held   = 0;
    all_worst  = 0;
    foreach (by_latency[i]) by_latency[i] = 0;

    $display("filter_tb: %s %7s %7s %6s %5s %5s %5s %5s %6s %5s %5s %6s %7s %6s %6s %5s %6s",
             padded("phase", 14), "cycles", "snoops", "lone", "late", "worst", "held", "worst", "rings", "wait",
             "walk", "update", "forced", "walk/k", "rooms", "upd/k", "resets");
    for (int p = 0; p < PHASES; p++) begin
      if (selected[p]) begin
        $display("filter_tb: %s %7d %7d %6d %5d %5d %5d %5d %6d %5d %5d %6d %7d %6d %6d %5d %6d",
                 padded(phase_names[p], 14), cycles[p], snoops[p], lone_snoops[p], lone_late[p], lone_worst[p],
                 held_snoops[p], held_worst[p], rings[p], ring_worst[p], walk_owed_worst[p],
                 update_owed_worst[p], forced_writes[p], per_thousand(walk_slots[p], walk_ready_cycles[p]),
                 room_waits[p], per_thousand(update_slots[p], cycles[p]), resets[p]);
        all_snoops += snoops[p];
        all_lone   += lone_snoops[p];
        all_late   += lone_late[p];
        all_held   += held_snoops[p];
        all_worst   = larger(all_worst, worst[p]);
        foreach (by_latency[i]) by_latency[i] += lone_by_latency[p][i];
      end
    end

    // Largest figures and their phases
    top = top_phase(lone_worst);
    $display("filter_tb: %0d snoops, %0d lone; lone latency 5:%0d 6:%0d over 6:%0d; worst lone %0d, worst %0d",
             all_snoops, all_lone, by_latency[5], by_latency[6], all_late, lone_worst[top], all_worst);
    $display("filter_tb: lone snoop latency, not held  %3d cycles (%s)", lone_worst[top], phase_names[top]);
    top = top_phase(held_worst);
    $display("filter_tb: lone snoop latency, held      %3d cycles, %0d snoops (%s)", held_worst[top], all_held,
             phase_names[top]);
    top = top_phase(ring_worst);
    $display("filter_tb: ring wait                     %3d cycles (%s)", ring_worst[top], phase_names[top]);
    top = top_phase(walk_owed_worst);
    $display("filter_tb: walk_owed                     %3d (%s)", walk_owed_worst[top], phase_names[top]);
    top = top_phase(update_owed_worst);
    $display("filter_tb: update_owed                   %3d (%s)", update_owed_worst[top], phase_names[top]);
    top = top_phase(walk_worst);
    $display("filter_tb: longest walk                 %4d cycles (%s)", walk_worst[top], phase_names[top]);

    if (!completed) begin
      $error("FILTER FAIL: run stopped at edge %0d", edge_count);
    end else if (all_late > 0 || errors > 0 || all_lone == 0) begin
      $error("FILTER FAIL: %0d lone snoops answered after %0d cycles, %0d other errors", all_late,
             LATENCY_LIMIT, errors);
    end else begin
      $display("FILTER PASS");
    end
  end

endmodule
