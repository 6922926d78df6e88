// =============================================================================
// dap_tb.sv
// Self-checking top-level testbench of the partitioner
// =============================================================================

`timescale 1ns/1ps

module dap_tb;

  import dap_pkg::*;
  import dap_model::*;

  // Runs and the review findings each covers
  //   workload        DR-1, DR-3 (full rate at a port round trip of TRACKER_ENTRIES)
  //   snoop_latency   DR-10 (snoops to sets with pending updates)
  //   permissions     every reject reason, table loads and read-back, registers, ring overrun
  //   conflicts       DR-5, DR-9, DR-12; EVC or WB behind another device's RDO; a full tracker;
  //                   late EVC, WB stalled behind an RDS, WB then RDS back to back
  //   filter          DR-1 (overfilled set), DR-2 (dirty victim), DR-16; sticky sharer count;
  //                   snoop of a victim, two RDS back to back, a burst into one set
  //   move            DR-2, DR-4, DR-13, DR-17; mover's write-back at an R3 stall; queued allocation;
  //                   snoop during the walk, write-back on the link, MOVE_STATUS phases; an idle
  //                   device's move past another device's credit stall; RV-2, a move under a
  //                   stream of the old domain's back-invalidates after the walk
  //   snoop_storm     DR-11; no update lost under a snoop every cycle
  //   errors          DR-8; an allocation dropped in a set of uncorrectable ways
  //   stalls          DR-6
  //   resets          DR-14, DR-15, both resets at minimum length, first access after each
  //   ring_resets     DR-7 (ring reset and core reset in each cycle of a table write)

  localparam int DEVICES        = 128;
  localparam int FABRIC_IDS     = 128;
  localparam int RESET_NS       = 40;
  localparam int INIT_CYCLES    = SF_SETS;

  // ===========================================================================
  // Clocks, resets and the device under test
  // ===========================================================================

  real         period_ns;
  real         ring_period_ns;
  real         ring_phase_ns;
  string       test_name;
  int          seed;
  bit          trace;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;

  logic        rp_req_valid;
  logic        rp_req_ready;
  logic [127:0] rp_req_hdr;
  logic        rp_rej_valid;
  logic [31:0] rp_rej_data;
  logic        fab_req_valid;
  logic [127:0] fab_req_hdr;
  logic [3:0]  fab_req_domain;
  logic [6:0]  fab_req_tid;
  logic        fab_req_credit;
  logic        fab_cpl_valid;
  logic [15:0] fab_cpl_data;
  logic        snp_req_valid;
  logic        snp_req_ready;
  logic [63:0] snp_req_data;
  logic        snp_rsp_valid;
  logic [31:0] snp_rsp_data;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  logic         rp_req_valid_next;
  logic [127:0] rp_req_hdr_next;
  logic         fab_req_credit_next;
  logic         fab_cpl_valid_next;
  logic [15:0]  fab_cpl_data_next;
  logic         snp_req_valid_next;
  logic [63:0]  snp_req_data_next;

  dap dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rp_req_valid   (rp_req_valid),
    .rp_req_ready   (rp_req_ready),
    .rp_req_hdr     (rp_req_hdr),
    .rp_rej_valid   (rp_rej_valid),
    .rp_rej_data    (rp_rej_data),
    .fab_req_valid  (fab_req_valid),
    .fab_req_hdr    (fab_req_hdr),
    .fab_req_domain (fab_req_domain),
    .fab_req_tid    (fab_req_tid),
    .fab_req_credit (fab_req_credit),
    .fab_cpl_valid  (fab_cpl_valid),
    .fab_cpl_data   (fab_cpl_data),
    .snp_req_valid  (snp_req_valid),
    .snp_req_ready  (snp_req_ready),
    .snp_req_data   (snp_req_data),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_data   (snp_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Random numbers, failures and the watchdog
  // ===========================================================================

  // Loops carry Verilator's unroll_disable pragma, because unrolled and inlined
  // at every call they took the bench's build to several minutes.

  // The bench keeps its own generator so that both simulators draw the same
  // stimulus from one seed.
  longint unsigned random_state;
  int              errors;
  longint          cycle;
  longint          cycle_limit;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string text);
    bench_report::fail(text, cycle, $realtime);
    errors = bench_report::errors;
  endfunction

  initial begin
    period_ns      = 1.25;
    ring_period_ns = 5.0;
    seed           = 1;
    test_name      = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    trace          = $test$plusargs("trace");
    random_state   = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    /* verilator unroll_disable */
    repeat (8) void'(random32());
    ring_phase_ns  = 0.1 + real'(random_below(4900)) / 1000.0;
    clk            = 0;
    ring_clk       = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // ===========================================================================
  // Devices, tables and address plan
  // ===========================================================================

  // Devices 0..63 are the workload's 64 devices on buses 10h..13h, device n
  // in domain n. Bus 20h mixes domains and bus 21h puts 32 devices in domain 7.
  localparam logic [7:0] BUS_CROWD      = 8'h21;
  localparam logic [7:0] BUS_MIXED      = 8'h20;
  localparam logic [7:0] ROW_COHERENT   = 8'h40;
  localparam logic [7:0] ROW_DATA       = 8'h44;
  localparam logic [7:0] ROW_SPECIAL    = 8'h48;
  localparam int         LANE_READONLY  = 0;
  localparam int         LANE_NOACCESS  = 1;
  localparam int         LANE_WRITEONLY = 2;
  localparam int         LANE_OPEN      = 3;

  logic [7:0]  device_bus    [DEVICES];
  logic [4:0]  device_number [DEVICES];
  table_model  tables;
  filter_model filter;
  csr_model    csr;

  initial begin
    tables = new();
    filter = new();
    csr    = new();
    csr.reset();
    filter.clear();
    /* verilator unroll_disable */
    for (int i = 0; i < DEVICES; i++) begin
      if (i < 64) begin
        device_bus[i]    = 8'h10 + 8'(i / 16);
        device_number[i] = 5'(i % 16);
      end else if (i < 96) begin
        device_bus[i]    = BUS_MIXED;
        device_number[i] = 5'(i - 64);
      end else begin
        device_bus[i]    = BUS_CROWD;
        device_number[i] = 5'(i - 96);
      end
    end
  end

  function automatic int device_of(logic [7:0] bus, logic [4:0] number);
    if (bus >= 8'h10 && bus <= 8'h13 && number < 16) begin
      return int'(bus - 8'h10) * 16 + int'(number);
    end
    if (bus == BUS_MIXED) begin
      return 64 + int'(number);
    end
    if (bus == BUS_CROWD) begin
      return 96 + int'(number);
    end
    return -1;
  endfunction

  function automatic logic [3:0] domain_of_device(int device);
    logic [3:0] domain;
    void'(tables.domain_of(device_bus[device], device_number[device], domain));
    return domain;
  endfunction

  function automatic logic [127:0] standard_row(int select, int row);
    logic [127:0] data;
    data = '0;
    if (select == 0) begin
      /* verilator unroll_disable */
      for (int d = 0; d < 32; d++) begin
        if (row == BUS_MIXED) begin
          data[d * 4 +: 4] = 4'((d * 5 + 3) % 16);
        end else if (row == BUS_CROWD) begin
          data[d * 4 +: 4] = 4'd7;
        end else begin
          data[d * 4 +: 4] = 4'(d % 16);
        end
      end
    end else if (row == ROW_SPECIAL) begin
      data[LANE_READONLY * 16 +: 16]  = (select == 1) ? 16'hFFFF : 16'h0000;
      data[LANE_NOACCESS * 16 +: 16]  = 16'h0000;
      data[LANE_WRITEONLY * 16 +: 16] = (select == 1) ? 16'h0000 : 16'hFFFF;
      data[LANE_OPEN * 16 +: 16]      = 16'hFFFF;
      /* verilator unroll_disable */
      for (int lane = 4; lane < 8; lane++) begin
        data[lane * 16 +: 16] = 16'(random32());
      end
    end else begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 8; lane++) begin
        data[lane * 16 +: 16] = 16'(1) << ((row & 1) * 8 + lane);
      end
    end
    return data;
  endfunction

  // Coherent line k of a domain; lines 0..63 fill exactly four per set
  function automatic logic [39:0] coherent_line(int domain, int k);
    logic [45:0] address;
    address = '0;
    address[45:38] = ROW_COHERENT + 8'(domain / 8);
    address[37:35] = 3'(domain % 8);
    if (k < 64) begin
      address[13:6]  = 8'((k << 2) | (domain & 3));
      address[34:14] = 21'h0A5A5;
    end else begin
      address[13:6]  = 8'(k);
      address[34:14] = 21'h10000 + 21'(k >> 8);
    end
    return address[45:6];
  endfunction

  function automatic logic [39:0] coherent_line_in_set(int domain, int set, int index);
    logic [39:0] line;
    line = coherent_line(domain, 64);
    line[7:0]   = 8'(set);
    line[28:8]  = 21'h15000 + 21'(index);
    return line;
  endfunction

  function automatic logic [45:0] data_address(int domain);
    logic [45:0] address;
    address = '0;
    address[45:38] = ROW_DATA + 8'(domain / 8);
    address[37:35] = 3'(domain % 8);
    address[34:6]  = 29'(random32());
    return address;
  endfunction

  function automatic logic [45:0] special_address(int lane);
    logic [45:0] address;
    address = '0;
    address[45:38] = ROW_SPECIAL;
    address[37:35] = 3'(lane);
    address[34:6]  = 29'(random32());
    return address;
  endfunction

  // ===========================================================================
  // Device caches
  // ===========================================================================

  localparam logic [1:0] HOLD_S = 2'd1;
  localparam logic [1:0] HOLD_E = 2'd2;
  localparam logic [1:0] HOLD_M = 2'd3;

  typedef struct {
    int          device;
    logic [39:0] line;
    longint      ready;
  } owed_t;

  logic [1:0]         hold_state  [logic [46:0]];
  logic [3:0]         hold_domain [logic [46:0]];
  logic [39:0]        held_lines  [DEVICES][$];
  logic [DEVICES-1:0] holders     [logic [39:0]];
  owed_t              owed_queue  [$];
  int                 owed_count  [logic [39:0]];
  bit                 ever_allocated [logic [43:0]];
  int                 owed_delay;
  int                 dirty_percent;

  function automatic logic [46:0] hold_key(int device, logic [39:0] line);
    return {7'(device), line};
  endfunction

  // Reads of associative arrays go behind exists() in an if, because Verilator
  // inserts the key when a conditional operator reads a missing one.
  function automatic logic [DEVICES-1:0] holders_of(logic [39:0] line);
    if (holders.exists(line)) begin
      return holders[line];
    end
    return '0;
  endfunction

  function automatic bit holds(int device, logic [39:0] line);
    return hold_state.exists(hold_key(device, line));
  endfunction

  function automatic void acquire(int device, logic [39:0] line, logic [1:0] state, logic [3:0] domain);
    logic [46:0] key;
    key = hold_key(device, line);
    if (!hold_state.exists(key)) begin
      held_lines[device].push_back(line);
    end
    hold_state[key]  = state;
    hold_domain[key] = domain;
    holders[line]    = holders_of(line) | (DEVICES'(1) << device);
  endfunction

  function automatic void give_up(int device, logic [39:0] line, bit write_back);
    logic [46:0] key;
    owed_t       owed;
    key = hold_key(device, line);
    if (!hold_state.exists(key)) begin
      return;
    end
    if (write_back && hold_state[key] == HOLD_M) begin
      owed.device = device;
      owed.line   = line;
      owed.ready  = cycle + owed_delay;
      owed_queue.push_back(owed);
      owed_count[line] = owed_on(line) + 1;
    end
    hold_state.delete(key);
    hold_domain.delete(key);
    /* verilator unroll_disable */
    for (int i = 0; i < held_lines[device].size(); i++) begin
      if (held_lines[device][i] == line) begin
        held_lines[device].delete(i);
        break;
      end
    end
    holders[line] = holders_of(line) & ~(DEVICES'(1) << device);
    if (holders[line] == '0) begin
      holders.delete(line);
    end
  endfunction

  function automatic int owed_on(logic [39:0] line);
    if (owed_count.exists(line)) begin
      return owed_count[line];
    end
    return 0;
  endfunction

  // Every holder of the line in the given domain gives it up
  function automatic void invalidate_domain(logic [39:0] line, logic [3:0] domain, bit any_domain);
    logic [DEVICES-1:0] mask;
    mask = holders_of(line);
    /* verilator unroll_disable */
    for (int device = 0; device < DEVICES; device++) begin
      if (mask[device] && (any_domain || hold_domain[hold_key(device, line)] == domain)) begin
        give_up(device, line, 1);
      end
    end
  endfunction

  function automatic void clear_devices();
    hold_state.delete();
    hold_domain.delete();
    holders.delete();
    owed_queue.delete();
    owed_count.delete();
    /* verilator unroll_disable */
    for (int device = 0; device < DEVICES; device++) begin
      held_lines[device].delete();
    end
  endfunction

  function automatic int resident_lines();
    return holders.num();
  endfunction

  // ===========================================================================
  // Request bookkeeping
  // ===========================================================================

  typedef struct {
    logic [127:0] header;
    int           device;
    bit           owed;
    bit           voluntary;
    bit           in_window;
    bit           in_move;
    longint       accepted;
  } request_t;

  typedef struct {
    int          reason;
    logic [3:0]  domain;
    logic [6:0]  tid;
    longint      at;
  } outcome_t;

  request_t    rp_queue [$];
  request_t    rp_current;
  bit          rp_current_valid;
  request_t    pending [logic [27:0]];
  logic [27:0] pending_order [$];
  outcome_t    outcomes [logic [27:0]];
  logic [11:0] next_tag;
  int          line_fabric_open [logic [39:0]];
  int          line_queued [logic [39:0]];
  longint      line_touched [logic [39:0]];

  function automatic logic [27:0] key_of(logic [127:0] header);
    return {header[HDR_RID_MSB:HDR_RID_LSB], header[HDR_TAG_MSB:HDR_TAG_LSB]};
  endfunction

  function automatic logic [3:0] opcode_of(logic [127:0] header);
    return header[HDR_OPCODE_MSB:HDR_OPCODE_LSB];
  endfunction

  function automatic logic [39:0] line_of(logic [127:0] header);
    return header[HDR_LINE_MSB:HDR_LINE_LSB];
  endfunction

  function automatic bit coherent_opcode(logic [3:0] opcode);
    return opcode inside {OP_RDS, OP_RDO, OP_EVC, OP_WB};
  endfunction

  function automatic int counter_of(ref int counts [logic [39:0]], input logic [39:0] line);
    if (counts.exists(line)) begin
      return counts[line];
    end
    return 0;
  endfunction

  function automatic longint touched_of(logic [39:0] line);
    if (line_touched.exists(line)) begin
      return line_touched[line];
    end
    return -100000;
  endfunction

  function automatic request_t make_request(int device, logic [3:0] opcode, logic [45:0] address);
    request_t request;
    request.header = '0;
    request.header[HDR_BUS_MSB:HDR_BUS_LSB]           = device_bus[device];
    request.header[HDR_DEVICE_MSB:HDR_DEVICE_LSB]     = device_number[device];
    request.header[HDR_FUNCTION_MSB:HDR_FUNCTION_LSB] = 3'(random32());
    request.header[HDR_OPCODE_MSB:HDR_OPCODE_LSB]     = opcode;
    request.header[HDR_TAG_MSB:HDR_TAG_LSB]           = next_tag;
    request.header[HDR_ATTR_MSB:HDR_ATTR_LSB]         = {random32(), 18'(random32())};
    request.header[HDR_ADDR_MSB:HDR_ADDR_LSB]         = address;
    request.device    = device;
    request.owed      = 0;
    request.voluntary = 0;
    request.in_window = 0;
    request.in_move   = 0;
    request.accepted  = 0;
    next_tag++;
    if (coherent_opcode(opcode)) begin
      line_queued[address[45:6]] = counter_of(line_queued, address[45:6]) + 1;
    end
    outcomes.delete(key_of(request.header));
    return request;
  endfunction

  function automatic logic [27:0] send(int device, logic [3:0] opcode, logic [45:0] address);
    request_t request;
    request = make_request(device, opcode, address);
    rp_queue.push_back(request);
    return key_of(request.header);
  endfunction

  function automatic logic [27:0] send_line(int device, logic [3:0] opcode, logic [39:0] line);
    return send(device, opcode, {line, 6'(random32()) & 6'h38});
  endfunction

  // A voluntary EVC or WB: the device gives the line up when it asks
  function automatic logic [27:0] send_release(int device, logic [39:0] line, bit front);
    request_t   request;
    logic [3:0] opcode;
    opcode = (hold_state[hold_key(device, line)] == HOLD_M) ? OP_WB
           : (hold_state[hold_key(device, line)] == HOLD_E && chance(50)) ? OP_WB : OP_EVC;
    request = make_request(device, opcode, {line, 6'h00});
    request.voluntary = 1;
    give_up(device, line, 0);
    if (front) begin
      rp_queue.push_front(request);
    end else begin
      rp_queue.push_back(request);
    end
    return key_of(request.header);
  endfunction

  // ===========================================================================
  // Fabric and home-agent state
  // ===========================================================================

  typedef struct {
    bit           valid;
    bit           completed;
    bit           back_invalidate;
    bit           walk;
    bit           skip;
    bit           snoop_wait;
    bit           error;
    bit           free_order;
    logic [127:0] header;
    logic [3:0]   opcode;
    logic [39:0]  line;
    logic [3:0]   domain;
    int           device;
    longint       sampled;
    longint       due;
    longint       completion_sampled;
    longint       accepted;
  } fabric_entry_t;

  fabric_entry_t fabric [FABRIC_IDS];
  int            completion_latency;
  int            back_invalidate_latency;
  bit            hold_back_invalidates;
  bit            hold_requests;
  int            error_completions;
  bit            bogus_completion;
  int            credit_bank;
  longint        credit_returns [$];
  longint        credits_granted;
  longint        credits_spent;
  longint        granted_lag1;
  longint        granted_lag2;
  bit            credit_hold;
  int            manual_credits;
  bit            f1_snoops;

  // ===========================================================================
  // Snoop state
  // ===========================================================================

  typedef struct {
    logic [11:0]        id;
    logic [1:0]         kind;
    logic [39:0]        line;
    longint             accepted;
    bit                 isolated;
    bit                 audit;
    int                 tid;
    logic [DEVICES-1:0] holders;
  } snoop_t;

  snoop_t      snoop_queue [$];
  snoop_t      f1_queue [$];
  snoop_t      snoop_current;
  bit          snoop_current_valid;
  snoop_t      snoop_flight [$];
  logic [11:0] next_snoop_id;
  int          snoop_mode;
  int          snoop_invalidate_percent;
  int          snoop_share_percent;
  int          max_isolated_latency;
  longint      isolated_snoops;
  bit          audit_mode;
  bit          snoop_model_off;
  bit          bad_set [256];
  int          snoop_results [4];

  localparam int RESIDENT_TARGET = SF_SETS * SF_WAYS / 4;
  localparam int SNOOP_AGENT = -2;
  localparam int SNOOP_QUEUED = 0;
  localparam int SNOOP_QUARTER = 1;
  localparam int SNOOP_EVERY = 2;

  // ===========================================================================
  // Run state
  // ===========================================================================

  bit          exact;
  bit          in_reset;
  int          reset_edges;
  longint      release_edge;
  bit          judging;
  bit          ring_in_reset;
  bit          enable_changing;
  int          retry_window;
  int          request_timeout;

  bit          move_active;
  bit          watch_phases;
  bit          phases_seen [8];
  int          move_device;
  int          last_moved_device;
  logic [3:0]  last_moved_previous;
  logic [3:0]  move_old;
  logic [3:0]  move_new;
  longint      move_end;
  longint      move_sent;
  longint      move_length;
  int          move_count;
  int          move_bis;
  longint      move_first_bi;
  longint      move_last_bi;
  longint      move_last_bi_done;

  bit          workload_on;
  int          workload_devices;
  int          workload_mix [8];
  int          workload_position;
  int          rotation_set;
  int          rotation_round;
  bit          coherent_only;
  int          mover_share;
  longint      window_start;
  longint      window_end;
  longint      window_lookups;
  longint      window_retries;
  longint      count_forwarded;
  longint      count_rejected [6];
  longint      count_victims;
  longint      count_walk_bis;
  longint      count_bis;
  longint      resident_sum;
  longint      resident_samples;
  bit          move_window_open;
  longint      move_window_other;
  longint      move_window_retries;
  int          max_request_entries;

  longint      release_open [logic [39:0]][$];
  int          alloc_in_flight;
  int          release_in_flight;
  longint      alloc_recent [$];
  longint      release_recent [$];
  logic [39:0] watch_line;
  bit          watch_seen;
  logic [1:0]  last_snoop_result;
  logic [31:0] last_snoop_data;
  outcome_t    owed_outcome [logic [39:0]];

  typedef struct {
    longint      at;
    logic [31:0] status;
  } move_poll_t;

  typedef struct {
    longint at;
    bit     retry;
    bit     other;
  } move_outcome_t;

  move_poll_t    move_polls [$];
  move_outcome_t move_outcomes [$];

  // ===========================================================================
  // Scoreboard: judging outcomes
  // ===========================================================================

  function automatic bit is_mover(request_t request);
    return move_active && request.device == move_device;
  endfunction

  function automatic bit holdable(request_t request);
    logic [3:0] opcode;
    opcode = opcode_of(request.header);
    return (request.in_move || is_mover(request)) && !(opcode inside {OP_EVC, OP_WB});
  endfunction

  function automatic int busy_entries(int first, int last, bit coherent_kind, logic [3:0] kind_a,
                                      logic [3:0] kind_b, int window);
    int total;
    total = 0;
    /* verilator unroll_disable */
    for (int tid = first; tid <= last; tid++) begin
      if (fabric[tid].valid && (!fabric[tid].completed || cycle < fabric[tid].completion_sampled + window)) begin
        if (!coherent_kind || fabric[tid].opcode == kind_a || fabric[tid].opcode == kind_b) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // Updates whose completion came within the retry window may still hold a place
  function automatic int recent(ref longint times [$]);
    while (times.size() > 0 && times[0] < cycle - retry_window) begin
      void'(times.pop_front());
    end
    return times.size();
  endfunction

  // RETRY is free where places or entries may have run out; anywhere else it is a fault
  function automatic bit retry_excuse(request_t request);
    logic [3:0]  opcode;
    logic [39:0] line;
    int          entries;
    opcode  = opcode_of(request.header);
    line    = line_of(request.header);
    if (holdable(request)) begin
      return 1;
    end
    entries = busy_entries(0, REQ_ENTRIES - 1, 0, 0, 0, 3);
    if (entries >= REQ_ENTRIES - WBEVC_RESERVE - 3) begin
      return 1;
    end
    if (opcode inside {OP_RDS, OP_RDO}) begin
      if (counter_of(line_fabric_open, line) > 0 || cycle - touched_of(line) < retry_window) begin
        return 1;
      end
      if (alloc_in_flight + recent(alloc_recent) >= ALLOC_QUEUE_DEPTH - 4) begin
        return 1;
      end
      if (busy_entries(BI_TID_BASE, FABRIC_IDS - 1, 0, 0, 0, retry_window) >= BI_ENTRIES - 5) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string request_text(request_t request);
    return $sformatf("device %0d (bus %02h dev %0d) op %0d line %010h tag %03h", request.device,
                     request.header[127:120], request.header[119:115], opcode_of(request.header),
                     line_of(request.header), request.header[107:96]);
  endfunction

  // reason 0 is a forward in the given domain
  function automatic void judge(request_t request, int reason, logic [3:0] domain);
    logic [3:0]  model_domain;
    logic [3:0]  candidates [$];
    logic [15:0] read_mask;
    logic [15:0] write_mask;
    bit          enables [$];
    bit          allowed [6];
    bit          forward_ok;
    bit          domain_ok;
    bit          known;
    enables.push_back(csr.control[0]);
    if (enable_changing) begin
      enables.push_back(!csr.control[0]);
    end
    known = tables.domain_of(request.header[127:120], request.header[119:115], model_domain);
    known = tables.masks_of(request.header[45:0], read_mask, write_mask) && known;
    if (!known) begin
      if (!enable_changing && !csr.control[0] && reason != REJ_DISABLED) begin
        fail($sformatf("outcome %0d with the enable off: %s", reason, request_text(request)));
      end
      return;
    end
    candidates.push_back(model_domain);
    if (request.in_move || is_mover(request)) begin
      candidates.push_back(move_old);
      candidates.push_back(move_new);
    end
    allowed    = '{default: 0};
    forward_ok = 0;
    domain_ok  = 0;
    foreach (candidates[c]) begin
      if (candidates[c] == domain) begin
        domain_ok = 1;
      end
    end
    foreach (enables[e]) begin
      foreach (candidates[c]) begin
        allowed[tables.judge(request.header, candidates[c], enables[e])] = 1;
      end
      if (tables.judge(request.header, domain, enables[e]) == OUTCOME_FORWARD) begin
        forward_ok = 1;
      end
    end
    // the last moved device's write-backs may still belong to its previous domain
    if (opcode_of(request.header) inside {OP_EVC, OP_WB} && request.device == last_moved_device &&
        tables.judge(request.header, model_domain, 1) inside {REJ_NO_READ, REJ_NO_WRITE} &&
        tables.judge(request.header, last_moved_previous, 1) == OUTCOME_FORWARD && csr.control[0] && !enable_changing) begin
      if (reason != OUTCOME_FORWARD || domain != last_moved_previous) begin
        fail($sformatf("write-back of the last moved device: outcome %0d domain %0d, expected a forward in domain %0d: %s",
                       reason, domain, last_moved_previous, request_text(request)));
      end
      return;
    end
    if (reason == REJ_RETRY && opcode_of(request.header) inside {OP_EVC, OP_WB}) begin
      fail($sformatf("EVC or WB rejected RETRY: %s", request_text(request)));
      return;
    end
    if (reason == OUTCOME_FORWARD) begin
      if (!domain_ok || !forward_ok) begin
        fail($sformatf("forwarded in domain %0d, model domain %0d: %s", domain, model_domain,
                       request_text(request)));
      end
    end else if (reason == REJ_RETRY) begin
      if (!allowed[OUTCOME_FORWARD]) begin
        fail($sformatf("RETRY where the checks reject: %s", request_text(request)));
      end else if (!retry_excuse(request)) begin
        fail($sformatf("RETRY without a full queue, tracker, hold buffer or line match: %s (entries %0d, RDS/RDO %0d, EVC/WB %0d, BIs %0d, line touched %0d cycles ago)",
                       request_text(request), busy_entries(0, REQ_ENTRIES - 1, 0, 0, 0, 3),
                       alloc_in_flight + recent(alloc_recent), release_in_flight + recent(release_recent),
                       busy_entries(BI_TID_BASE, FABRIC_IDS - 1, 0, 0, 0, retry_window),
                       cycle - touched_of(line_of(request.header))));
      end
    end else if (reason < 1 || reason > 5 || !allowed[reason]) begin
      fail($sformatf("reject reason %0d not expected (model domain %0d): %s", reason, model_domain,
                     request_text(request)));
    end
  endfunction

  // The pipeline keeps order, except for requests held for a move
  function automatic bit resolve(logic [27:0] key, output request_t request);
    int index;
    index = -1;
    foreach (pending_order[i]) begin
      if (pending_order[i] == key) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      return 0;
    end
    request = pending[key];
    /* verilator unroll_disable */
    for (int i = 0; i < index; i++) begin
      if (!holdable(pending[pending_order[i]]) && !holdable(request)) begin
        fail($sformatf("outcome out of order: %s passed %s", request_text(request),
                       request_text(pending[pending_order[i]])));
        break;
      end
    end
    pending_order.delete(index);
    pending.delete(key);
    if (coherent_opcode(opcode_of(request.header))) begin
      line_queued[line_of(request.header)]--;
    end
    return 1;
  endfunction

  function automatic void count_window(request_t request, int reason);
    if (request.in_window) begin
      if (reason == REJ_RETRY) begin
        window_retries++;
      end else begin
        window_lookups++;
      end
    end
    if (move_window_open) begin
      move_outcomes.push_back('{at: cycle, retry: reason == REJ_RETRY, other: request.device != move_device});
    end
  endfunction

  // ===========================================================================
  // Monitors
  // ===========================================================================

  function automatic void on_accept();
    request_t request;
    logic [27:0] key;
    request          = rp_current;
    request.accepted = cycle;
    request.in_window = cycle >= window_start && cycle < window_end;
    request.in_move  = is_mover(request);
    key              = key_of(request.header);
    if (pending.exists(key)) begin
      fail($sformatf("bench reused a tag still in flight: %s", request_text(request)));
    end
    pending[key] = request;
    pending_order.push_back(key);
    rp_current_valid = 0;
    if (opcode_of(request.header) inside {OP_EVC, OP_WB}) begin
      release_open[line_of(request.header)].push_back(cycle);
    end
  endfunction

  function automatic void on_reject(logic [31:0] data);
    logic [27:0] key;
    request_t    request;
    int          reason;
    outcome_t    outcome;
    reason = data[REJ_REASON_MSB:REJ_REASON_LSB];
    key    = {data[REJ_RID_MSB:REJ_RID_LSB], data[REJ_TAG_MSB:REJ_TAG_LSB]};
    if (!resolve(key, request)) begin
      fail($sformatf("reject %08h for no accepted request", data));
      return;
    end
    judge(request, reason, 0);
    count_window(request, reason);
    count_rejected[reason]++;
    if (opcode_of(request.header) inside {OP_EVC, OP_WB}) begin
      close_release(line_of(request.header), request.accepted);
    end
    if (reason == REJ_RETRY) begin
      csr.retried++;
    end else begin
      csr.rejected++;
    end
    outcome.reason = reason;
    outcome.domain = 0;
    outcome.tid    = 0;
    outcome.at     = cycle;
    outcomes[key]  = outcome;
    if ((request.voluntary || request.owed) && reason == REJ_RETRY) begin
      request_t again;
      again = make_request(request.device, opcode_of(request.header), request.header[45:0]);
      again.voluntary = request.voluntary;
      again.owed      = request.owed;
      rp_queue.push_front(again);
    end else if (request.owed) begin
      owed_count[line_of(request.header)]--;
    end
  endfunction

  // An EVC or WB leaves the barrier of its line when it ends
  function automatic void close_release(logic [39:0] line, longint accepted);
    if (!release_open.exists(line)) begin
      return;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < release_open[line].size(); i++) begin
      if (release_open[line][i] == accepted) begin
        release_open[line].delete(i);
        break;
      end
    end
    if (release_open[line].size() == 0) begin
      release_open.delete(line);
    end
  endfunction

  // The device side answers for a line only after its earlier EVC and WB of the line completed
  function automatic bit release_barrier(logic [39:0] line, longint sampled);
    if (!release_open.exists(line)) begin
      return 0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < release_open[line].size(); i++) begin
      if (release_open[line][i] < sampled) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_tid_free(int tid);
    if (fabric[tid].valid && !fabric[tid].completed) begin
      fail($sformatf("tracker ID %0d sent again before its completion", tid));
    end else if (fabric[tid].valid && cycle < fabric[tid].completion_sampled + 3) begin
      fail($sformatf("tracker ID %0d reused %0d cycles after its completion was sampled", tid,
                     cycle - fabric[tid].completion_sampled));
    end
  endfunction

  function automatic bit earlier_open(logic [39:0] line, longint sampled);
    /* verilator unroll_disable */
    for (int tid = 0; tid < FABRIC_IDS; tid++) begin
      if (fabric[tid].valid && !fabric[tid].completed && fabric[tid].line == line &&
          fabric[tid].sampled < sampled && (fabric[tid].back_invalidate ||
          coherent_opcode(fabric[tid].opcode))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void open_line(logic [39:0] line);
    line_fabric_open[line] = counter_of(line_fabric_open, line) + 1;
    line_touched[line]     = cycle;
  endfunction

  function automatic void on_forward();
    logic [27:0] key;
    request_t    request;
    int          tid;
    logic [3:0]  opcode;
    logic [39:0] line;
    snoop_t      snoop;
    outcome_t    outcome;
    tid    = fab_req_tid;
    key    = key_of(fab_req_hdr);
    opcode = opcode_of(fab_req_hdr);
    line   = line_of(fab_req_hdr);
    if (tid >= REQ_ENTRIES) begin
      fail($sformatf("forwarded request with tracker ID %0d outside the request entries", tid));
      return;
    end
    check_tid_free(tid);

    // entries are taken lowest index first
    /* verilator unroll_disable */
    for (int other = 0; other < tid; other++) begin
      if (!fabric[other].valid || (fabric[other].completed && cycle >= fabric[other].completion_sampled + 5)) begin
        fail($sformatf("forward took tracker ID %0d while ID %0d was free", tid, other));
        break;
      end
    end
    if (!resolve(key, request)) begin
      fail($sformatf("forwarded header %032h was never accepted", fab_req_hdr));
      return;
    end
    if (fab_req_hdr !== request.header) begin
      fail($sformatf("forwarded header %032h differs from the request %032h", fab_req_hdr, request.header));
    end
    judge(request, OUTCOME_FORWARD, fab_req_domain);
    count_window(request, OUTCOME_FORWARD);
    count_forwarded++;
    csr.forwarded++;
    outcome.reason = OUTCOME_FORWARD;
    outcome.domain = fab_req_domain;
    outcome.tid    = 7'(tid);
    outcome.at     = cycle;
    outcomes[key]  = outcome;

    fabric[tid].valid           = 1;
    fabric[tid].completed       = 0;
    fabric[tid].back_invalidate = 0;
    fabric[tid].walk            = 0;
    fabric[tid].header          = fab_req_hdr;
    fabric[tid].opcode          = opcode;
    fabric[tid].line            = line;
    fabric[tid].domain          = fab_req_domain;
    fabric[tid].device          = request.device;
    fabric[tid].accepted        = request.accepted;
    fabric[tid].sampled         = cycle;
    fabric[tid].due             = cycle + completion_latency;
    fabric[tid].snoop_wait      = 0;
    fabric[tid].error           = 0;
    fabric[tid].skip            = 0;
    fabric[tid].free_order      = 0;

    if (opcode inside {OP_RDS, OP_RDO}) begin
      alloc_in_flight++;
    end else if (opcode inside {OP_EVC, OP_WB}) begin
      release_in_flight++;
    end
    if (opcode inside {OP_RDS, OP_RDO}) begin
      if (counter_of(line_fabric_open, line) > 0) begin
        fail($sformatf("%s forwarded while a coherent request of its line is in flight", request_text(request)));
      end
      ever_allocated[{fab_req_domain, line}] = 1;
      if (error_completions > 0) begin
        fabric[tid].error = 1;
        error_completions--;
      end
      if (f1_snoops) begin
        snoop.id       = 0;
        snoop.kind     = (opcode == OP_RDS) ? SNP_SHARE : SNP_INVALIDATE;
        snoop.line     = line;
        snoop.tid      = tid;
        snoop.audit    = 0;
        snoop.accepted = cycle;
        f1_queue.push_back(snoop);
        fabric[tid].snoop_wait = 1;
      end
    end
    if (opcode inside {OP_EVC, OP_WB}) begin
      /* verilator unroll_disable */
      for (int other = 0; other < FABRIC_IDS; other++) begin
        if (fabric[other].valid && other != tid && fabric[other].line == line &&
            (fabric[other].back_invalidate || fabric[other].opcode inside {OP_RDS, OP_RDO}) &&
            (!fabric[other].completed || cycle < fabric[other].completion_sampled + 4)) begin
          fabric[tid].skip = 1;
        end
      end
      if (request.owed) begin
        owed_count[line]--;
        owed_outcome[line] = outcome;
      end
    end
    if (coherent_opcode(opcode)) begin
      open_line(line);
    end
    begin
      int in_use;
      in_use = 0;
      /* verilator unroll_disable */
      for (int other = 0; other < REQ_ENTRIES; other++) begin
        if (fabric[other].valid && !fabric[other].completed) begin
          in_use++;
        end
      end
      if (in_use > max_request_entries) begin
        max_request_entries = in_use;
      end
    end
  endfunction

  function automatic void on_back_invalidate();
    int          tid;
    logic [39:0] line;
    logic [127:0] expected;
    bit          from_walk;
    tid  = fab_req_tid;
    line = fab_req_hdr[45:6];
    expected = '0;
    expected[HDR_OPCODE_MSB:HDR_OPCODE_LSB] = OP_BINV;
    expected[45:6] = line;
    if (fab_req_hdr !== expected) begin
      fail($sformatf("back-invalidate header %032h is malformed", fab_req_hdr));
    end
    check_tid_free(tid);
    from_walk = move_active && fab_req_domain == move_old;
    if (!ever_allocated.exists({fab_req_domain, line})) begin
      fail($sformatf("back-invalidate of line %010h domain %0d, which that domain never asked for",
                     line, fab_req_domain));
    end
    if (exact && !filter.back_invalidate(line, fab_req_domain, from_walk)) begin
      fail($sformatf("back-invalidate of line %010h domain %0d that the model does not hold", line,
                     fab_req_domain));
    end
    count_bis++;
    csr.back_invalidates++;
    if (from_walk) begin
      count_walk_bis++;
      if (move_bis == 0) begin
        move_first_bi = cycle;
      end
      move_last_bi = cycle;
      move_bis++;
    end else begin
      count_victims++;
    end
    if (line == watch_line) begin
      watch_seen = 1;
    end
    fabric[tid].valid           = 1;
    fabric[tid].completed       = 0;
    fabric[tid].back_invalidate = 1;
    fabric[tid].walk            = from_walk;
    fabric[tid].header          = fab_req_hdr;
    fabric[tid].opcode          = OP_BINV;
    fabric[tid].line            = line;
    fabric[tid].domain          = fab_req_domain;
    fabric[tid].device          = -1;
    fabric[tid].sampled         = cycle;
    fabric[tid].due             = cycle + back_invalidate_latency;
    fabric[tid].snoop_wait      = 0;
    fabric[tid].error           = 0;
    fabric[tid].skip            = 0;
    fabric[tid].free_order      = 0;
    open_line(line);
    invalidate_domain(line, fab_req_domain, 0);
  endfunction

  function automatic void on_fabric_request();
    credits_spent++;
    if (credits_spent > granted_lag2) begin
      fail($sformatf("fabric request without a credit (%0d spent, %0d granted)", credits_spent, granted_lag2));
    end
    credit_returns.push_back(cycle + 8);
    if (fab_req_tid >= BI_TID_BASE) begin
      on_back_invalidate();
    end else begin
      on_forward();
    end
  endfunction

  function automatic void on_completion(int tid);
    logic [39:0] line;
    line = fabric[tid].line;
    fabric[tid].completed          = 1;
    fabric[tid].completion_sampled = cycle + 1;
    line_fabric_open[line]--;
    line_touched[line] = cycle;
    if (fabric[tid].opcode inside {OP_RDS, OP_RDO}) begin
      alloc_in_flight--;
      alloc_recent.push_back(cycle);
    end else if (fabric[tid].opcode inside {OP_EVC, OP_WB}) begin
      release_in_flight--;
      release_recent.push_back(cycle);
      close_release(line, fabric[tid].accepted);
    end
    if (fabric[tid].back_invalidate && fabric[tid].walk && move_active) begin
      move_last_bi_done = cycle + 1;
    end
    if (fabric[tid].back_invalidate || fabric[tid].error) begin
      return;
    end
    if (fabric[tid].opcode == OP_RDS) begin
      acquire(fabric[tid].device, line, HOLD_S, fabric[tid].domain);
    end else if (fabric[tid].opcode == OP_RDO) begin
      acquire(fabric[tid].device, line, chance(dirty_percent) ? HOLD_M : HOLD_E, fabric[tid].domain);
    end
    if (exact && !fabric[tid].skip && coherent_opcode(fabric[tid].opcode)) begin
      filter.update(fabric[tid].opcode, line, fabric[tid].domain);
    end
  endfunction

  // A miss on a line with a busy back-invalidate answers with that entry's domain
  function automatic bit open_back_invalidate(logic [39:0] line, output logic [3:0] domain);
    domain = 0;
    /* verilator unroll_disable */
    for (int tid = BI_TID_BASE; tid < FABRIC_IDS; tid++) begin
      if (fabric[tid].valid && fabric[tid].back_invalidate && !fabric[tid].completed && fabric[tid].line == line) begin
        domain = fabric[tid].domain;
        return 1;
      end
    end
    return 0;
  endfunction

  // Holders that the filter must show in a snoop without conflict
  function automatic void check_truth(snoop_t snoop, logic [1:0] result, logic [3:0] domain, logic [2:0] count);
    logic [DEVICES-1:0] live;
    int                 sharers;
    bit                 exclusive;
    live      = snoop.holders & holders_of(snoop.line);
    sharers   = 0;
    exclusive = 0;
    /* verilator unroll_disable */
    for (int device = 0; device < DEVICES; device++) begin
      if (live[device]) begin
        logic [46:0] key;
        key = hold_key(device, snoop.line);
        if (result == SNR_UNCORRECTABLE) begin
          continue;
        end
        if (result == SNR_MISS) begin
          fail($sformatf("snoop of line %010h answered MISS without conflict while device %0d holds it",
                         snoop.line, device));
          return;
        end
        if (hold_domain[key] != domain) begin
          fail($sformatf("snoop of line %010h answered domain %0d while device %0d holds it in domain %0d",
                         snoop.line, domain, device, hold_domain[key]));
          return;
        end
        if (hold_state[key] != HOLD_S) begin
          exclusive = 1;
        end
        sharers++;
      end
    end
    if (exclusive && result != SNR_HIT_E) begin
      fail($sformatf("snoop of line %010h answered %0d while a device holds it exclusive", snoop.line, result));
    end
    if (result == SNR_HIT_S && count != SF_COUNT_STICKY && int'(count) < sharers) begin
      fail($sformatf("snoop of line %010h counts %0d sharers, %0d devices hold it", snoop.line, count, sharers));
    end
  endfunction

  function automatic void on_snoop_response(logic [31:0] data);
    snoop_t      snoop;
    logic [1:0]  result;
    logic [3:0]  domain;
    logic [2:0]  count;
    bit          conflict;
    int          latency;
    logic [3:0]  model_domain;
    logic [2:0]  model_count;
    logic [1:0]  model_result;
    if (snoop_flight.size() == 0) begin
      fail($sformatf("snoop response %08h with no snoop in flight", data));
      return;
    end
    snoop    = snoop_flight.pop_front();
    result   = data[RSP_RESULT_MSB:RSP_RESULT_LSB];
    domain   = data[RSP_DOMAIN_MSB:RSP_DOMAIN_LSB];
    conflict = data[RSP_CONFLICT];
    count    = data[RSP_COUNT_MSB:RSP_COUNT_LSB];
    latency  = int'(cycle - snoop.accepted);
    csr.snoops++;
    snoop_results[result]++;
    last_snoop_result = result;
    last_snoop_data   = data;
    if (data[RSP_ID_MSB:RSP_ID_LSB] != snoop.id) begin
      fail($sformatf("snoop response ID %03h, expected %03h", data[31:20], snoop.id));
    end
    if (data[9:0] != 0) begin
      fail($sformatf("snoop response %08h has nonzero reserved bits", data));
    end
    if ((result == SNR_MISS || result == SNR_UNCORRECTABLE) && (domain != 0 || count != 0)) begin
      fail($sformatf("snoop response %08h gives a domain or count without a hit", data));
    end
    if (result == SNR_UNCORRECTABLE && !bad_set[snoop.line[7:0]]) begin
      fail($sformatf("snoop of line %010h answered UNCORRECTABLE in a clean set", snoop.line));
    end
    if (snoop.isolated) begin
      isolated_snoops++;
      if (latency > max_isolated_latency) begin
        max_isolated_latency = latency;
      end
      if (latency > 6) begin
        fail($sformatf("uncontended snoop answered after %0d cycles", latency));
      end
    end
    if (audit_mode && conflict) begin
      fail($sformatf("snoop of line %010h answered with conflict in a quiet block", snoop.line));
    end
    if (trace) begin
      $display("snoop %0d: line %010h kind %0d result %0d domain %0d count %0d conflict %0d holders %032h now %032h",
               cycle, snoop.line, snoop.kind, result, domain, count, conflict, snoop.holders, holders_of(snoop.line));
    end
    if (!conflict) begin
      check_truth(snoop, result, domain, count);
    end
    if (exact && !snoop_model_off) begin
      model_result = filter.snoop(snoop.line, snoop.kind, model_domain, model_count);
      if (model_result == SNR_MISS) begin
        logic [3:0] bi_domain;
        if (open_back_invalidate(snoop.line, bi_domain)) begin
          model_result = SNR_HIT_E;
          model_domain = bi_domain;
        end
      end
      if (model_result != result || model_domain != domain || model_count != count) begin
        fail($sformatf("snoop of line %010h kind %0d answered result %0d domain %0d count %0d, model %0d %0d %0d",
                       snoop.line, snoop.kind, result, domain, count, model_result, model_domain, model_count));
      end
    end
    if (result == SNR_HIT_S || result == SNR_HIT_E) begin
      logic [DEVICES-1:0] mask;
      mask = holders_of(snoop.line);
      /* verilator unroll_disable */
      for (int device = 0; device < DEVICES; device++) begin
        if (mask[device] && hold_domain[hold_key(device, snoop.line)] == domain) begin
          if (snoop.kind == SNP_INVALIDATE) begin
            give_up(device, snoop.line, 1);
          end else if (snoop.kind == SNP_SHARE && result == SNR_HIT_E) begin
            hold_state[hold_key(device, snoop.line)] = HOLD_S;
          end
        end
      end
    end
    if (snoop.tid >= 0 && fabric[snoop.tid].valid) begin
      fabric[snoop.tid].snoop_wait = 0;
    end

    // another agent's snoop that met a conflict is sent again
    if (snoop.tid == SNOOP_AGENT && conflict && workload_on && snoop_line_free(snoop.line)) begin
      snoop.tid = -1;
      snoop_queue.push_back(snoop);
    end
  endfunction

  // ===========================================================================
  // Drivers
  // ===========================================================================

  function automatic void drive_fabric();
    int best;
    while (credit_returns.size() > 0 && credit_returns[0] <= cycle + 1) begin
      void'(credit_returns.pop_front());
      credit_bank++;
    end
    fab_req_credit_next = 0;
    if (!in_reset && cycle >= release_edge + 4) begin
      if (manual_credits > 0 && credit_bank > 0) begin
        fab_req_credit_next = 1;
        manual_credits--;
        credit_bank--;
        credits_granted++;
      end else if (!credit_hold && credit_bank > 0) begin
        fab_req_credit_next = 1;
        credit_bank--;
        credits_granted++;
      end
    end

    best = -1;
    /* verilator unroll_disable */
    for (int tid = 0; tid < FABRIC_IDS; tid++) begin
      if (fabric[tid].valid && !fabric[tid].completed && fabric[tid].due <= cycle + 1 && !fabric[tid].snoop_wait) begin
        if (fabric[tid].back_invalidate ? hold_back_invalidates : hold_requests) begin
          continue;
        end
        if ((fabric[tid].back_invalidate || fabric[tid].opcode inside {OP_RDS, OP_RDO}) && !fabric[tid].free_order &&
            (owed_on(fabric[tid].line) > 0 || release_barrier(fabric[tid].line, fabric[tid].sampled))) begin
          continue;
        end
        if (best < 0 || fabric[tid].due < fabric[best].due ||
            (fabric[tid].due == fabric[best].due && fabric[tid].sampled < fabric[best].sampled)) begin
          best = tid;
        end
      end
    end
    fab_cpl_valid_next = 0;
    fab_cpl_data_next  = '0;
    if (bogus_completion) begin
      /* verilator unroll_disable */
      for (int tid = 0; tid < REQ_ENTRIES; tid++) begin
        if (!fabric[tid].valid || fabric[tid].completed) begin
          fab_cpl_valid_next = 1;
          fab_cpl_data_next  = {7'(tid), 8'hA5, 1'b0};
          bogus_completion = 0;
          break;
        end
      end
    end else if (best >= 0 && !in_reset) begin
      fab_cpl_valid_next = 1;
      fab_cpl_data_next  = {7'(best), 8'h00, fabric[best].error};
      on_completion(best);
    end
  endfunction

  function automatic bit fetch_owed(output request_t request);
    foreach (owed_queue[i]) begin
      if (owed_queue[i].ready <= cycle) begin
        request = make_request(owed_queue[i].device, OP_WB, {owed_queue[i].line, 6'h00});
        request.owed = 1;
        owed_queue.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void drive_root_port();
    if (!rp_current_valid && !in_reset) begin
      if (!workload_on && fetch_owed(rp_current)) begin
        rp_current_valid = 1;
      end else if (rp_queue.size() > 0) begin
        rp_current       = rp_queue.pop_front();
        rp_current_valid = 1;
      end else if (workload_on) begin
        workload_next();
        if (rp_queue.size() > 0) begin
          rp_current       = rp_queue.pop_front();
          rp_current_valid = 1;
        end
      end
    end
    rp_req_valid_next = rp_current_valid;
    rp_req_hdr_next   = rp_current_valid ? rp_current.header : '0;
  endfunction

  function automatic bit snoop_line_free(logic [39:0] line);
    return counter_of(line_fabric_open, line) == 0 && owed_on(line) == 0;
  endfunction

  // Half of the random snoops go to resident lines. Those invalidate only above
  // the resident target, so that other agents' writes do not drain the filter.
  function automatic bit random_snoop(output snoop_t snoop);
    logic [39:0] line;
    bit          resident;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 8; attempt++) begin
      int device;
      device   = random_below(workload_devices);
      resident = 0;
      if (chance(50) && held_lines[device].size() > 0) begin
        line     = held_lines[device][random_below(held_lines[device].size())];
        resident = 1;
      end else if (chance(50)) begin
        line = coherent_line(random_below(16), random_below(64));
      end else begin
        line = data_address(random_below(16))[45:6];
      end
      if (snoop_line_free(line) && !bad_set[line[7:0]]) begin
        int draw;
        draw = random_below(100);
        snoop.kind  = (draw < snoop_invalidate_percent) ? SNP_INVALIDATE
                    : (draw < snoop_invalidate_percent + snoop_share_percent) ? SNP_SHARE : SNP_QUERY;
        if (resident && snoop.kind == SNP_INVALIDATE && resident_lines() < RESIDENT_TARGET) begin
          snoop.kind = SNP_QUERY;
        end
        snoop.line  = line;
        snoop.tid   = SNOOP_AGENT;
        snoop.audit = 0;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void drive_snoop();
    bit slot;
    if (!snoop_current_valid && !in_reset) begin
      slot = (snoop_mode == SNOOP_QUARTER) ? (cycle % 4 == 0 || cycle == release_edge) : 1;
      if (slot) begin
        int chosen;
        chosen = -1;
        foreach (f1_queue[i]) begin
          if (!earlier_open(f1_queue[i].line, fabric[f1_queue[i].tid].sampled)) begin
            chosen = i;
            break;
          end
        end
        if (chosen >= 0) begin
          snoop_current = f1_queue[chosen];
          f1_queue.delete(chosen);
          snoop_current_valid = 1;
        end else if (snoop_queue.size() > 0) begin
          snoop_current = snoop_queue.pop_front();
          snoop_current_valid = 1;
        end else if (snoop_mode != SNOOP_QUEUED && workload_on) begin
          snoop_current_valid = random_snoop(snoop_current);
        end
        if (snoop_current_valid) begin
          snoop_current.id = next_snoop_id;
          next_snoop_id++;
        end
      end
    end
    snp_req_valid_next = snoop_current_valid;
    snp_req_data_next  = snoop_current_valid ? {snoop_current.id, snoop_current.kind, 10'h000, snoop_current.line} : '0;
  endfunction

  function automatic void on_snoop_accept();
    snoop_t snoop;
    snoop          = snoop_current;
    snoop.accepted = cycle;
    snoop.isolated = snoop_flight.size() == 0;
    snoop.holders  = holders_of(snoop.line);
    snoop_flight.push_back(snoop);
    snoop_current_valid = 0;
  endfunction

  // ===========================================================================
  // Workload generator
  // ===========================================================================

  localparam int SLOT_RD       = 0;
  localparam int SLOT_WR       = 1;
  localparam int SLOT_COHERENT = 2;
  localparam int SLOT_RELEASE  = 3;

  function automatic void shuffle_mix();
    workload_mix = coherent_only ? '{SLOT_COHERENT, SLOT_RELEASE, SLOT_COHERENT, SLOT_RELEASE,
                                     SLOT_COHERENT, SLOT_RELEASE, SLOT_COHERENT, SLOT_RELEASE}
                                 : '{SLOT_RD, SLOT_RD, SLOT_RD, SLOT_WR, SLOT_WR, SLOT_WR,
                                     SLOT_COHERENT, SLOT_RELEASE};
    /* verilator unroll_disable */
    for (int i = 7; i > 0; i--) begin
      int j;
      int swap;
      j               = random_below(i + 1);
      swap            = workload_mix[i];
      workload_mix[i] = workload_mix[j];
      workload_mix[j] = swap;
    end
  endfunction

  function automatic int workload_device();
    if (move_active && mover_share > 0 && chance(mover_share)) begin
      return move_device;
    end
    return random_below(workload_devices);
  endfunction

  // New lines go to sets taken in rotation, and a release retires the device's
  // oldest line, so resident lines spread evenly. Above the resident target a
  // request joins a line that its domain holds instead of taking a new way.
  function automatic bit usable_line(int device, logic [39:0] line);
    return !holds(device, line) && counter_of(line_fabric_open, line) == 0 && counter_of(line_queued, line) == 0 &&
           owed_on(line) == 0 && cycle - touched_of(line) > 96;
  endfunction

  function automatic bit pick_coherent_line(int device, output logic [39:0] line);
    int domain;
    domain = domain_of_device(device);
    if (resident_lines() >= RESIDENT_TARGET) begin
      /* verilator unroll_disable */
      for (int attempt = 0; attempt < 4; attempt++) begin
        int other;
        other = (domain + 16 * random_below(4)) % workload_devices;
        if (held_lines[other].size() > 0) begin
          line = held_lines[other][random_below(held_lines[other].size())];
          if (usable_line(device, line) && hold_domain[hold_key(other, line)] == domain) begin
            return 1;
          end
        end
      end
    end
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 4; attempt++) begin
      line = coherent_line_in_set(domain, rotation_set, 21'h3000 + 21'(rotation_round));
      rotation_set = (rotation_set + 1) % SF_SETS;
      if (rotation_set == 0) begin
        rotation_round++;
      end
      if (usable_line(device, line)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit pick_release(output int device, output logic [39:0] line);
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 24; attempt++) begin
      device = random_below(workload_devices);
      if (held_lines[device].size() > 0) begin
        line = held_lines[device][0];
        if (counter_of(line_queued, line) == 0) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void workload_next();
    int          slot;
    int          device;
    logic [39:0] line;
    request_t    request;
    if (workload_position % 8 == 0) begin
      shuffle_mix();
    end
    slot = workload_mix[workload_position % 8];
    workload_position++;
    device = workload_device();

    // warm-up fills the filter to its target before the window
    if (slot == SLOT_RELEASE && (window_start < 0 || cycle < window_start - 1000) &&
        resident_lines() < RESIDENT_TARGET && owed_queue.size() == 0) begin
      slot = SLOT_COHERENT;
    end
    if (slot == SLOT_RELEASE) begin
      if (fetch_owed(request)) begin
        rp_queue.push_back(request);
        return;
      end
      if (move_active && device == move_device && held_lines[device].size() > 0) begin
        void'(send_release(device, held_lines[device][0], 0));
        return;
      end
      if (pick_release(device, line)) begin
        void'(send_release(device, line, 0));
        return;
      end
      slot = coherent_only ? SLOT_COHERENT : SLOT_RD;
      device = workload_device();
    end
    if (slot == SLOT_COHERENT) begin
      if (pick_coherent_line(device, line)) begin
        void'(send_line(device, chance(50) ? OP_RDS : OP_RDO, line));
        return;
      end
      slot = SLOT_RD;
    end
    void'(send(device, (slot == SLOT_WR) ? OP_WR : OP_RD, data_address(domain_of_device(device))));
  endfunction

  // ===========================================================================
  // Cycle loop
  // ===========================================================================

  // Inputs change at the falling edge. Driven at the rising edge, they raced
  // the design's gated clocks in Verilator, whose flops then took the new value.
  always @(negedge clk) begin
    rp_req_valid   = rp_req_valid_next;
    rp_req_hdr     = rp_req_hdr_next;
    fab_req_credit = fab_req_credit_next;
    fab_cpl_valid  = fab_cpl_valid_next;
    fab_cpl_data   = fab_cpl_data_next;
    snp_req_valid  = snp_req_valid_next;
    snp_req_data   = snp_req_data_next;
  end

  always @(posedge clk) begin
    cycle++;

    // reset tracking
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        abandon_core();
      end
      in_reset = 1;
      reset_edges++;
    end else if (in_reset) begin
      in_reset     = 0;
      release_edge = cycle;
      judging      = 1;
    end

    // outputs while the core is held in reset
    if (in_reset && reset_edges >= 5) begin
      if (rp_req_ready !== 1'b0 || snp_req_ready !== 1'b0) begin
        fail("a request port is ready while the core is in reset");
      end
      if (rp_rej_valid !== 1'b0 || fab_req_valid !== 1'b0 || snp_rsp_valid !== 1'b0) begin
        fail("an output is valid while the core is in reset");
      end
    end
    if (!in_reset && judging && cycle - release_edge <= INIT_CYCLES) begin
      if (rp_req_ready === 1'b1 || snp_req_ready === 1'b1) begin
        fail($sformatf("a request port is ready %0d cycles after reset, before the filter is initialized",
                       cycle - release_edge));
      end
    end

    // no control output is unknown once the reset has acted
    if (judging && !in_reset && cycle - release_edge > 2 &&
        $isunknown({rp_req_ready, rp_rej_valid, fab_req_valid, snp_req_ready, snp_rsp_valid})) begin
      fail("a control output is unknown after reset");
    end

    // monitors
    if (judging && !in_reset) begin
      if (rp_req_valid === 1'b1 && rp_req_ready === 1'b1) begin
        on_accept();
      end
      if (rp_rej_valid === 1'b1) begin
        on_reject(rp_rej_data);
      end
      if (fab_req_valid === 1'b1) begin
        on_fabric_request();
      end
      if (snp_req_valid === 1'b1 && snp_req_ready === 1'b1) begin
        on_snoop_accept();
      end
      if (snp_rsp_valid === 1'b1) begin
        on_snoop_response(snp_rsp_data);
      end
    end

    // drivers
    drive_fabric();
    drive_root_port();
    drive_snoop();
    granted_lag2 = granted_lag1;
    granted_lag1 = credits_granted;

    // periodic checks
    if (cycle % 256 == 0 && !in_reset) begin
      resident_sum += resident_lines();
      resident_samples++;
      if (trace && cycle % 1024 == 0) begin
        $display("cycle %0d: %0d resident lines, %0d owed, %0d forwarded, %0d retries, %0d snoops", cycle,
                 resident_lines(), owed_queue.size(), count_forwarded, count_rejected[REJ_RETRY], csr.snoops);
      end
      foreach (pending[key]) begin
        if (cycle - pending[key].accepted > request_timeout && !holdable(pending[key])) begin
          fail($sformatf("no outcome %0d cycles after acceptance: %s", cycle - pending[key].accepted,
                         request_text(pending[key])));
          pending[key].accepted = cycle;
        end
      end
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $finish;
    end
  end

  function automatic void abandon_core();
    pending.delete();
    pending_order.delete();
    rp_current_valid    = 0;
    snoop_current_valid = 0;
    snoop_flight.delete();
    f1_queue.delete();
    snoop_queue.delete();
    /* verilator unroll_disable */
    for (int tid = 0; tid < FABRIC_IDS; tid++) begin
      fabric[tid].valid = 0;
    end
    line_fabric_open.delete();
    line_queued.delete();
    alloc_in_flight   = 0;
    release_in_flight = 0;
    release_open.delete();
    alloc_recent.delete();
    release_recent.delete();
    credit_bank    = 32;
    credit_returns.delete();
    credits_granted = 0;
    credits_spent   = 0;
    granted_lag1    = 0;
    granted_lag2    = 0;
    manual_credits  = 0;
    clear_devices();
    filter.clear();
    csr.reset();
    reset_edges = 0;
    move_active = 0;
    last_moved_device = -1;
    /* verilator unroll_disable */
    for (int set = 0; set < 256; set++) begin
      bad_set[set] = 0;
    end
  endfunction

  // ===========================================================================
  // Ring master
  // ===========================================================================

  logic [159:0] ring_frames [$];
  logic [31:0]  ring_words [$];
  bit           ring_tolerant;
  int           ring_overrun_words;
  bit           ring_abort;
  logic [7:0]   ring_sequence;
  int           ring_reset_edges;
  longint       ring_stray_words;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_in_reset = 1;
      ring_reset_edges++;
      if (ring_reset_edges >= 5 && ring_out_valid !== 1'b0) begin
        fail("ring output valid while the ring is in reset");
      end
      ring_words.delete();
    end else begin
      if (ring_reset_edges > 0 && $isunknown(ring_out_valid)) begin
        fail("ring output valid is unknown after the ring reset");
      end
      ring_in_reset    = 0;
      ring_reset_edges = 0;
      if (trace && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1)) begin
        $display("ring %0.3f ns: in %0d %08h out %0d %08h", $realtime, ring_in_valid, ring_in_data, ring_out_valid,
                 ring_out_data);
      end
      if (ring_out_valid === 1'b1) begin
        ring_words.push_back(ring_out_data);
        if (ring_words.size() == 5) begin
          ring_frames.push_back({ring_words[4], ring_words[3], ring_words[2], ring_words[1], ring_words[0]});
          ring_words.delete();
        end
      end else if (ring_words.size() > 0) begin
        ring_stray_words += ring_words.size();
        if (!ring_tolerant) begin
          fail($sformatf("ring output broke off after %0d words of a frame", ring_words.size()));
        end
        ring_words.delete();
      end
    end
  end

  // One process runs every ring command, so that callers only queue and wait
  typedef struct {
    logic [2:0]   command;
    logic [3:0]   table_select;
    logic [7:0]   address;
    logic [127:0] data;
    logic [3:0]   node;
    int           timeout;
  } ring_request_t;

  ring_request_t ring_requests [$];
  int            ring_issued;
  int            ring_completed;
  logic [3:0]    ring_result_status [int];
  logic [127:0]  ring_result_data [int];
  bit            ring_result_answered [int];
  longint        ring_result_sent [int];
  longint        ring_last_sent;

  task automatic ring_command(input logic [2:0] command, input logic [3:0] table_select, input logic [7:0] address,
                              input logic [127:0] data, output logic [3:0] status, output logic [127:0] read_data,
                              output bit answered, input logic [3:0] node = RING_NODE_ID_DEFAULT,
                              input int timeout = 400);
    ring_request_t request;
    int            ticket;
    request.command      = command;
    request.table_select = table_select;
    request.address      = address;
    request.data         = data;
    request.node         = node;
    request.timeout      = timeout;
    ring_requests.push_back(request);
    ring_issued++;
    ticket = ring_issued;
    wait (ring_completed >= ticket);
    status         = ring_result_status[ticket];
    read_data      = ring_result_data[ticket];
    answered       = ring_result_answered[ticket];
    ring_last_sent = ring_result_sent[ticket];
    ring_result_status.delete(ticket);
    ring_result_data.delete(ticket);
    ring_result_answered.delete(ticket);
    ring_result_sent.delete(ticket);
  endtask

  initial begin : ring_master
    ring_request_t request;
    logic [31:0]   header;
    logic [159:0]  frame;
    logic [3:0]    status;
    logic [127:0]  read_data;
    bit            answered;
    int            waited;
    longint        sent;
    ring_issued    = 0;
    ring_completed = 0;
    forever begin
      wait (ring_requests.size() > 0 && !ring_abort);
      request = ring_requests.pop_front();
      ring_sequence++;
      header    = {request.node, 1'b0, request.command, 4'h0, request.table_select, request.address, ring_sequence};
      status    = 4'hF;
      read_data = '0;
      answered  = 0;
      if (ring_frames.size() > 0 && !ring_tolerant) begin
        fail($sformatf("%0d ring frames arrived unasked", ring_frames.size()));
      end
      ring_frames.delete();
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data  = header;
      /* verilator unroll_disable */
      for (int word = 0; word < 4; word++) begin
        @(negedge ring_clk);
        ring_in_data = request.data[word * 32 +: 32];
        if (ring_abort) begin
          ring_in_valid = 0;
        end
      end
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data  = '0;
      sent          = cycle;
      waited = 0;
      while (!answered && waited < request.timeout && !ring_abort) begin
        @(posedge ring_clk);
        waited++;

        // stray words while the node sends its answer
        if (ring_overrun_words > 0 && ring_out_valid === 1'b1) begin
          @(negedge ring_clk);
          ring_in_valid = 1;
          ring_in_data  = {4'h2, 1'b0, RCMD_NOP, 24'h00_0000};
          /* verilator unroll_disable */
          for (int word = 1; word < ring_overrun_words; word++) begin
            @(negedge ring_clk);
            ring_in_data = 32'(word);
          end
          @(negedge ring_clk);
          ring_in_valid      = 0;
          ring_in_data       = '0;
          ring_overrun_words = 0;
        end
        if (ring_frames.size() > 0) begin
          frame = ring_frames.pop_front();
          if (request.node != RING_NODE_ID_DEFAULT) begin
            if (frame !== {request.data, header}) begin
              fail($sformatf("frame for node %0d came back changed: %040h", request.node, frame));
            end
          end else if (frame[31:28] != request.node || !frame[RF_ANSWER] || frame[26:24] != request.command ||
                       frame[19:16] != request.table_select || frame[15:8] != request.address ||
                       frame[7:0] != ring_sequence) begin
            fail($sformatf("ring answer %08h does not match command %08h", frame[31:0], header));
          end
          status    = frame[RF_STATUS_MSB:RF_STATUS_LSB];
          read_data = frame[159:32];
          answered  = 1;
        end
      end
      ring_result_status[ring_completed + 1]   = status;
      ring_result_data[ring_completed + 1]     = read_data;
      ring_result_answered[ring_completed + 1] = answered;
      ring_result_sent[ring_completed + 1]     = sent;
      ring_completed++;
    end
  end

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value,
                           input logic [3:0] expect_status = RSTAT_OK);
    logic [3:0]   status;
    logic [127:0] read_data;
    bit           answered;
    if (address == CSR_CONTROL) begin
      enable_changing = 1;
    end
    ring_command(RCMD_REG_WRITE, 0, address, {96'h0, value}, status, read_data, answered);
    if (address == CSR_MOVE && answered && status == RSTAT_OK) begin
      move_sent = ring_last_sent;
      move_polls.delete();
    end
    if (!answered) begin
      fail($sformatf("no ring answer to a write of register %02h", address));
    end else if (status != expect_status) begin
      fail($sformatf("write of register %02h answered status %0d, expected %0d", address, status, expect_status));
    end else if (read_data != 0) begin
      fail($sformatf("write answer of register %02h carries data %032h", address, read_data));
    end
    if (status == RSTAT_OK) begin
      csr.write(address, value);
    end
    /* verilator unroll_disable */
    repeat (2) @(posedge clk);
    enable_changing = 0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value,
                          input logic [3:0] expect_status = RSTAT_OK);
    logic [3:0]   status;
    logic [127:0] read_data;
    bit           answered;
    ring_command(RCMD_REG_READ, 0, address, '0, status, read_data, answered);
    value = read_data[31:0];
    if (address == CSR_MOVE_STATUS && answered && status == RSTAT_OK && move_active) begin
      move_polls.push_back('{at: ring_last_sent, status: value});
    end
    if (!answered) begin
      fail($sformatf("no ring answer to a read of register %02h", address));
    end else if (status != expect_status) begin
      fail($sformatf("read of register %02h answered status %0d, expected %0d", address, status, expect_status));
    end
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read(address, value);
    if (csr.expected(address, expected) && value !== expected) begin
      fail($sformatf("register %02h reads %08h, model %08h", address, value, expected));
    end
  endtask

  task automatic table_write(input int select, input int row, input logic [127:0] data,
                             input logic [3:0] expect_status = RSTAT_OK);
    logic [3:0]   status;
    logic [127:0] read_data;
    bit           answered;
    if (select < 3) begin
      tables.changing[select][row] = 1;
    end
    ring_command(RCMD_TABLE_WRITE, 4'(select), 8'(row), data, status, read_data, answered);
    if (!answered) begin
      fail($sformatf("no ring answer to a write of table %0d row %02h", select, row));
    end else if (status != expect_status) begin
      fail($sformatf("write of table %0d row %02h answered status %0d, expected %0d", select, row, status,
                     expect_status));
    end else if (read_data != 0) begin
      fail($sformatf("write answer of table %0d row %02h carries data %032h", select, row, read_data));
    end
    if (select < 3) begin
      if (status == RSTAT_OK) begin
        tables.write_row(select, row, data);
      end
      /* verilator unroll_disable */
      repeat (2) @(posedge clk);
      tables.changing[select][row] = 0;
    end
  endtask

  task automatic table_read(input int select, input int row, output logic [127:0] data);
    logic [3:0] status;
    bit         answered;
    ring_command(RCMD_TABLE_READ, 4'(select), 8'(row), '0, status, data, answered);
    if (!answered) begin
      fail($sformatf("no ring answer to a read of table %0d row %02h", select, row));
    end else if (status != RSTAT_OK) begin
      fail($sformatf("read of table %0d row %02h answered status %0d", select, row, status));
    end
  endtask

  task automatic table_check(input int select, input int row);
    logic [127:0] data;
    table_read(select, row, data);
    if (tables.loaded[select][row] && data !== tables.rows[select][row]) begin
      fail($sformatf("table %0d row %02h reads %032h, model %032h", select, row, data, tables.rows[select][row]));
    end
  endtask

  // Every way of a set, read over the ring, against the model
  task automatic filter_check(input int set);
    logic [127:0]  data;
    logic [63:0]   expected;
    logic [56:0]   word;
    for (int way = 0; way < SF_WAYS; way++) begin
      table_read(TABLE_SF_WAY0 + way, set, data);
      if (exact && filter.bad[set][way]) begin
        if (secded::decode(data[63:0], word) != SECDED_UNCORRECTABLE) begin
          fail($sformatf("filter set %02h way %0d should hold an uncorrectable word: %016h", set, way, data[63:0]));
        end
      end else if (exact) begin
        expected = (filter.ways[set][way].state == SF_STATE_I) ? 64'h0 : secded::encode(filter_data(filter.ways[set][way]));
        if (data[63:0] !== expected || data[127:64] != 0) begin
          fail($sformatf("filter set %02h way %0d reads %016h, model %016h (%s)", set, way, data[63:0], expected,
                         entry_text(filter.ways[set][way])));
        end
      end else if (!bad_set[set] && secded::decode(data[63:0], word) != SECDED_CLEAN) begin
        fail($sformatf("filter set %02h way %0d holds a codeword with errors: %016h", set, way, data[63:0]));
      end
    end
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic wait_cycles(input int count);
    /* verilator unroll_disable */
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(rp_req_ready === 1'b1 && snp_req_ready === 1'b1)) begin
      @(posedge clk);
      waited++;
      if (waited > INIT_CYCLES + 200) begin
        fail("the ports did not become ready after reset");
        return;
      end
    end
  endtask

  task automatic core_reset(input real length_ns);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic ring_reset(input real length_ns);
    @(posedge ring_clk);
    #(ring_period_ns * 0.4);
    ring_abort = 1;
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;

    // the master sends nothing before the fourth ring clock edge after the reset
    repeat (3) @(posedge ring_clk);
    ring_abort = 0;
  endtask

  task automatic load_tables();
    /* verilator unroll_disable */
    for (int bus = 8'h10; bus <= 8'h13; bus++) begin
      table_write(0, bus, standard_row(0, bus));
    end
    table_write(0, BUS_MIXED, standard_row(0, BUS_MIXED));
    table_write(0, BUS_CROWD, standard_row(0, BUS_CROWD));
    /* verilator unroll_disable */
    for (int select = 1; select <= 2; select++) begin
      /* verilator unroll_disable */
      for (int row = ROW_COHERENT; row <= ROW_COHERENT + 1; row++) begin
        table_write(select, row, standard_row(select, row));
      end
      /* verilator unroll_disable */
      for (int row = ROW_DATA; row <= ROW_DATA + 1; row++) begin
        table_write(select, row, standard_row(select, row));
      end
      table_write(select, ROW_SPECIAL, standard_row(select, ROW_SPECIAL));
    end
  endtask

  task automatic enable_block(input bit value);
    reg_write(CSR_CONTROL, {31'b0, value});
  endtask

  task automatic bring_up(input bit tables_too = 1);
    ring_rst_n = 0;
    rst_n      = 0;
    #(RESET_NS + 3.0 + real'(random_below(20)));
    if (chance(50)) begin
      ring_rst_n = 1;
      #(real'(random_below(7)));
      rst_n = 1;
    end else begin
      rst_n = 1;
      #(real'(random_below(7)));
      ring_rst_n = 1;
    end
    wait_ready();
    /* verilator unroll_disable */
    repeat (4) @(posedge ring_clk);
    if (tables_too) begin
      load_tables();
    end
    enable_block(1);
  endtask

  task automatic wait_outcome(input logic [27:0] key, output outcome_t outcome, input int timeout = 4000);
    int waited;
    waited = 0;
    while (!outcomes.exists(key)) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no outcome for request key %07h after %0d cycles", key, timeout));
        outcome.reason = -1;
        return;
      end
    end
    outcome = outcomes[key];
  endtask

  task automatic expect_outcome(input logic [27:0] key, input int reason, input string what);
    outcome_t outcome;
    wait_outcome(key, outcome);
    if (outcome.reason != reason) begin
      fail($sformatf("%s: outcome %0d, expected %0d", what, outcome.reason, reason));
    end
  endtask

  // Sends until forwarded, repeating after RETRY
  task automatic request_until_forwarded(input int device, input logic [3:0] opcode, input logic [39:0] line,
                                         output outcome_t outcome);
    logic [27:0] key;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 50; attempt++) begin
      key = send_line(device, opcode, line);
      wait_outcome(key, outcome);
      if (outcome.reason != REJ_RETRY) begin
        return;
      end
      wait_cycles(40);
    end
    fail($sformatf("device %0d op %0d line %010h retried 50 times", device, opcode, line));
  endtask

  function automatic bit fabric_quiet();
    /* verilator unroll_disable */
    for (int tid = 0; tid < FABRIC_IDS; tid++) begin
      if (fabric[tid].valid && !fabric[tid].completed) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_quiet(input int settle = 64, input int timeout = 30000);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < settle) begin
      @(posedge clk);
      waited++;
      if (rp_queue.size() == 0 && !rp_current_valid && pending.num() == 0 && fabric_quiet() &&
          owed_queue.size() == 0 && snoop_queue.size() == 0 && f1_queue.size() == 0 &&
          !snoop_current_valid && snoop_flight.size() == 0) begin
        calm++;
      end else begin
        calm = 0;
      end
      if (waited > timeout) begin
        fail($sformatf("the block did not drain in %0d cycles: %0d pending, %0d queued, %0d owed, fabric quiet %0d",
                       timeout, pending.num(), rp_queue.size(), owed_queue.size(), fabric_quiet()));
        return;
      end
    end
  endtask

  function automatic void issue_snoop(logic [1:0] kind, logic [39:0] line, bit audit = 0);
    snoop_t snoop;
    snoop.kind  = kind;
    snoop.line  = line;
    snoop.tid   = -1;
    snoop.audit = audit;
    snoop_queue.push_back(snoop);
  endfunction

  task automatic wait_snoops(input int timeout = 4000);
    int waited;
    waited = 0;
    while (snoop_queue.size() > 0 || f1_queue.size() > 0 || snoop_current_valid || snoop_flight.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail("snoops were not answered");
        return;
      end
    end
  endtask

  // Every held line must show in a quiet block, with no conflict
  task automatic audit();
    logic [39:0] lines [$];
    wait_quiet();
    foreach (holders[line]) begin
      lines.push_back(line);
    end
    audit_mode = 1;
    foreach (lines[i]) begin
      if (!bad_set[lines[i][7:0]]) begin
        issue_snoop(SNP_QUERY, lines[i], 1);
      end
    end
    wait_snoops(4 * lines.size() + 200);
    audit_mode = 0;
    $display("audit: %0d held lines snooped", lines.size());
  endtask

  task automatic check_counters();
    reg_check(CSR_CNT_FORWARDED);
    reg_check(CSR_CNT_REJECTED);
    reg_check(CSR_CNT_RETRY);
    reg_check(CSR_CNT_SNOOPS);
    reg_check(CSR_CNT_BACKINV);
  endtask

  task automatic check_clean_counters();
    logic [31:0] value;
    reg_read(CSR_CNT_DROPPED, value);
    if (value != 0) begin
      fail($sformatf("%0d allocations, completions or ring words dropped", value));
    end
    reg_read(CSR_CNT_UNCORRECTABLE, value);
    if (value != 0) begin
      fail($sformatf("%0d uncorrectable words seen", value));
    end
    reg_read(CSR_CNT_CORRECTED, value);
    if (value != 0) begin
      fail($sformatf("%0d corrected words seen", value));
    end
  endtask

  // Steps run in order, and only the walk moves the set count
  function automatic void check_move_status(logic [31:0] status, int last_phase, int last_sets);
    int phase;
    int sets;
    phase = int'(status[6:4]);
    sets  = int'(status[19:8]);
    if (status[1:0] == MOVE_RUNNING) begin
      phases_seen[phase] = 1;
      if (phase == 0 || phase < last_phase || sets < last_sets || sets > SF_SETS ||
          (phase < 4 && sets != 0) || (phase > 4 && sets != SF_SETS)) begin
        fail($sformatf("MOVE_STATUS %08h while running: phase %0d after %0d, %0d sets walked after %0d", status,
                       phase, last_phase, sets, last_sets));
      end
    end else if (status[1:0] != MOVE_IDLE && phase != 0) begin
      fail($sformatf("MOVE_STATUS %08h names phase %0d once the move has ended", status, phase));
    end
  endfunction

  // Phases of a move from its MOVE_STATUS polls. A phase edge lies between
  // two polls and is placed at their midpoint, so it is known to half the
  // widest gap. The MOVE write stands as the first poll, in phase 1. Every
  // stamp is the end of a command frame, which the core takes a fixed few
  // cycles later, so differences between stamps hold to a cycle.
  function automatic void report_move(logic [31:0] status);
    string  names [8];
    longint at [$];
    int     phase [$];
    longint widest;
    int     ended;
    names = '{"none", "read entry", "device pipeline", "tracker drain", "walk", "back-invalidates",
              "device requests", "rewrite"};
    at.push_back(move_sent);
    phase.push_back(1);
    foreach (move_polls[i]) begin
      at.push_back(move_polls[i].at);
      phase.push_back((move_polls[i].status[1:0] == MOVE_RUNNING) ? int'(move_polls[i].status[6:4]) : 8);
    end
    widest = 0;
    ended  = -1;
    /* verilator unroll_disable */
    for (int i = 1; i < at.size(); i++) begin
      if (at[i] - at[i - 1] > widest) begin
        widest = at[i] - at[i - 1];
      end
      if (phase[i] == 8 && ended < 0) begin
        ended = i;
      end
    end
    move_end    = (ended > 0) ? (at[ended - 1] + at[ended]) / 2 : cycle;
    move_length = move_end - move_sent;
    move_count++;
    $display("move %0d of device %0d (domain %0d to %0d): status %08h at cycle %0d, %0d cycles, edges within %0d cycles",
             move_count, move_device, move_old, move_new, status, move_end, move_length, (widest + 1) / 2);

    /* verilator unroll_disable */
    for (int step = 1; step < 8; step++) begin
      int     first;
      int     last;
      longint start;
      longint finish;
      string  extra;
      first = -1;
      last  = -1;
      /* verilator unroll_disable */
      for (int i = 1; i < at.size(); i++) begin
        if (phase[i] == step) begin
          first = (first < 0) ? i : first;
          last  = i;
        end
      end
      if (first < 0) begin
        $display("move %0d phase %0d %s: not seen", move_count, step, names[step]);
        continue;
      end
      start  = (step == 1) ? at[0] : (at[first - 1] + at[first]) / 2;
      finish = (last + 1 < at.size()) ? (at[last] + at[last + 1]) / 2 : at[last];
      extra  = "";
      if (step == 4 && last > first && move_polls[last - 1].status[19:8] != move_polls[first - 1].status[19:8]) begin
        extra = $sformatf(", %0.1f cycles a set", real'(at[last] - at[first]) /
                          real'(move_polls[last - 1].status[19:8] - move_polls[first - 1].status[19:8]));
      end
      $display("move %0d phase %0d %s: from %0d to %0d, %0d cycles%s", move_count, step, names[step], start, finish,
               finish - start, extra);
    end
    if (move_bis > 0) begin
      $display("move %0d back-invalidates of the old domain: %0d, first sent at %0d, last sent at %0d, last completed at %0d",
               move_count, move_bis, move_first_bi, move_last_bi, move_last_bi_done);
    end
  endfunction

  // Move of a device; returns the final MOVE_STATUS
  task automatic start_move(input int device, input logic [3:0] domain);
    last_moved_device = -1;
    move_device       = device;
    move_old          = domain_of_device(device);
    move_new          = domain;
    move_bis          = 0;
    move_last_bi_done = 0;
    move_active       = 1;
    reg_write(CSR_MOVE, {12'h0, domain, 3'b0, device_number[device], device_bus[device]});
  endtask

  task automatic finish_move(output logic [31:0] status, input int timeout = 60000);
    longint started;
    int     last_phase;
    int     last_sets;
    started    = cycle;
    status     = 0;
    last_phase = 0;
    last_sets  = 0;
    do begin
      reg_read(CSR_MOVE_STATUS, status);
      if (watch_phases) begin
        check_move_status(status, last_phase, last_sets);
        last_phase = (status[1:0] == MOVE_RUNNING) ? int'(status[6:4]) : last_phase;
        last_sets  = int'(status[19:8]);
      end
      if (cycle - started > timeout) begin
        fail($sformatf("move of device %0d not finished after %0d cycles, status %08h", move_device, timeout, status));
        break;
      end
    end while (status[1:0] == MOVE_RUNNING);
    report_move(status);
    if (status[1:0] == MOVE_DONE) begin
      last_moved_device   = move_device;
      last_moved_previous = move_old;
      tables.write_row(0, device_bus[move_device],
                       moved_row(tables.rows[0][device_bus[move_device]], device_number[move_device], move_new));
    end
    wait_cycles(200);
    move_active = 0;
  endtask

  task automatic finish_run();
    if (pending.num() != 0) begin
      fail($sformatf("%0d requests never answered", pending.num()));
    end
    $display("summary: %0d forwarded, rejects disabled %0d bad-opcode %0d no-read %0d no-write %0d retry %0d",
             count_forwarded, count_rejected[1], count_rejected[2], count_rejected[3], count_rejected[4],
             count_rejected[5]);
    $display("summary: %0d back-invalidates (%0d victims, %0d from walks), snoops miss %0d hit-S %0d hit-E %0d uncorrectable %0d",
             count_bis, count_victims, count_walk_bis, snoop_results[0], snoop_results[1], snoop_results[2],
             snoop_results[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failed checks)", errors);
    end
    $finish;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  `include "dap_tests.svh"

  initial begin
    rst_n          = 0;
    ring_rst_n     = 0;
    rp_req_valid   = 0;
    rp_req_hdr     = '0;
    fab_req_credit = 0;
    fab_cpl_valid  = 0;
    fab_cpl_data   = '0;
    snp_req_valid  = 0;
    snp_req_data   = '0;
    rp_req_valid_next   = 0;
    rp_req_hdr_next     = '0;
    fab_req_credit_next = 0;
    fab_cpl_valid_next  = 0;
    fab_cpl_data_next   = '0;
    snp_req_valid_next  = 0;
    snp_req_data_next   = '0;
    ring_in_valid  = 0;
    ring_in_data   = '0;
    scan_en        = 0;
    test_mode      = 0;
    scan_in        = '0;
    cycle                    = 0;
    next_tag                 = 0;
    next_snoop_id            = 0;
    ring_sequence            = 0;
    last_snoop_result        = 0;
    cycle_limit              = 200000;
    completion_latency       = TRACKER_ENTRIES;
    back_invalidate_latency  = TRACKER_ENTRIES;
    owed_delay               = 2;
    dirty_percent            = 50;
    retry_window             = 160;
    request_timeout          = 3000;
    f1_snoops                = 1;
    snoop_mode               = SNOOP_QUEUED;
    snoop_invalidate_percent = 25;
    snoop_share_percent      = 25;
    workload_devices         = 64;
    watch_line               = '1;
    window_start             = -1;
    window_end               = -1;
    move_device              = -1;
    last_moved_device        = -1;
    in_reset                 = 1;
    credit_bank              = 32;
    #1;
    if (!(test_name inside {"workload", "snoop_latency", "permissions", "conflicts", "filter", "move",
                            "snoop_storm", "errors", "stalls", "resets", "ring_resets"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
