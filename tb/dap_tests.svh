// =============================================================================
// dap_tests.svh
// Test sequences of the partitioner testbench
// =============================================================================

  longint stall_release;

  function automatic logic [39:0] open_line_in_set(int set, int index);
    logic [45:0] address;
    address = special_address(LANE_OPEN);
    address[13:6]  = 8'(set);
    address[34:14] = 21'h0C000 + 21'(index);
    return address[45:6];
  endfunction

  localparam longint HELD = 64'h7FFF_FFFF_FFFF;

  task automatic snoop_check(input logic [1:0] kind, input logic [39:0] line, input logic [1:0] result,
                             input logic [3:0] domain, input logic [2:0] count, input bit conflict,
                             input string what);
    issue_snoop(kind, line);
    wait_snoops();
    if (last_snoop_data[RSP_RESULT_MSB:RSP_RESULT_LSB] != result ||
        last_snoop_data[RSP_DOMAIN_MSB:RSP_DOMAIN_LSB] != domain ||
        last_snoop_data[RSP_COUNT_MSB:RSP_COUNT_LSB] != count || last_snoop_data[RSP_CONFLICT] != conflict) begin
      fail($sformatf("%s: snoop of line %010h answered result %0d domain %0d count %0d conflict %0d, expected %0d %0d %0d %0d",
                     what, line, last_snoop_data[RSP_RESULT_MSB:RSP_RESULT_LSB],
                     last_snoop_data[RSP_DOMAIN_MSB:RSP_DOMAIN_LSB], last_snoop_data[RSP_COUNT_MSB:RSP_COUNT_LSB],
                     last_snoop_data[RSP_CONFLICT], result, domain, count, conflict));
    end
  endtask

  // An EVC or WB that the device sends of its own accord
  function automatic request_t give_up_request(int device, logic [3:0] opcode, logic [39:0] line);
    request_t request;
    request = make_request(device, opcode, {line, 6'h00});
    request.voluntary = 1;
    give_up(device, line, 0);
    return request;
  endfunction

  function automatic logic [27:0] send_give_up(int device, logic [3:0] opcode, logic [39:0] line);
    request_t request;
    request = give_up_request(device, opcode, line);
    rp_queue.push_back(request);
    return key_of(request.header);
  endfunction

  // The fabric keeps a forwarded request open until complete_now
  task automatic hold_completion(input logic [27:0] key, output int tid, input string what);
    outcome_t outcome;
    tid = -1;
    wait_outcome(key, outcome);
    if (outcome.reason != OUTCOME_FORWARD) begin
      fail($sformatf("%s: outcome %0d, expected a forward", what, outcome.reason));
      return;
    end
    tid = outcome.tid;
    fabric[tid].due = HELD;
  endtask

  task automatic complete_now(input int tid);
    int waited;
    if (tid < 0) begin
      return;
    end
    fabric[tid].due = cycle;
    waited = 0;
    while (fabric[tid].valid && !fabric[tid].completed) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("tracker ID %0d was not completed", tid));
        return;
      end
    end
  endtask

  task automatic wait_completed(input int tid);
    int waited;
    waited = 0;
    while (tid >= 0 && fabric[tid].valid && !fabric[tid].completed && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_back_invalidate(input int timeout = 4000, input bit required = 1);
    int waited;
    waited = 0;
    while (!watch_seen && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!watch_seen && required) begin
      fail($sformatf("no back-invalidate of line %010h", watch_line));
    end
  endtask

  function automatic void release_back_invalidates();
    /* verilator unroll_disable */
    for (int tid = BI_TID_BASE; tid < FABRIC_IDS; tid++) begin
      if (fabric[tid].valid && fabric[tid].back_invalidate && !fabric[tid].completed) begin
        fabric[tid].due = cycle;
      end
    end
  endfunction

  // Tracker ID of an open back-invalidate whose line lies in the set
  function automatic int open_back_invalidate_in_set(int set);
    /* verilator unroll_disable */
    for (int tid = BI_TID_BASE; tid < FABRIC_IDS; tid++) begin
      if (fabric[tid].valid && fabric[tid].back_invalidate && !fabric[tid].completed && fabric[tid].line[7:0] == set) begin
        return tid;
      end
    end
    return -1;
  endfunction

  task automatic expect_counter(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register %02h reads %0d, expected %0d", what, address, value, expected));
    end
  endtask

  task automatic snoop_expect(input logic [1:0] kind, input logic [39:0] line, input logic [1:0] expected,
                              input string what);
    issue_snoop(kind, line);
    wait_snoops();
    if (last_snoop_result != expected) begin
      fail($sformatf("%s: snoop of line %010h answered %0d, expected %0d", what, line, last_snoop_result,
                     expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint window;
    bring_up();
    snoop_mode   = SNOOP_QUARTER;
    workload_on  = 1;
    window_start = cycle + 4000;
    window_end   = window_start + 16000;
    wait (cycle >= window_start);
    resident_sum     = 0;
    resident_samples = 0;
    count_victims    = 0;
    wait (cycle >= window_end);
    window = window_end - window_start;
    $display("workload: %0d lookups and %0d retries in %0d cycles, %0d victims, %0.1f resident lines on average",
             window_lookups, window_retries, window, count_victims,
             real'(resident_sum) / real'(resident_samples > 0 ? resident_samples : 1));
    workload_on = 0;
    snoop_mode  = SNOOP_QUEUED;
    audit();
    check_counters();
    check_clean_counters();
    $display("FIGURE lookups_per_kcycle %0d", (window_lookups * 1000 + window / 2) / window);
    $display("FIGURE retries_per_kcycle %0d", (window_retries * 1000 + window / 2) / window);
    $display("FIGURE victims %0d", count_victims);
  endtask

  // ---------------------------------------------------------------------------
  // Isolated snoops
  // ---------------------------------------------------------------------------

  task automatic test_snoop_latency();
    outcome_t    outcome;
    logic [39:0] line;
    logic [39:0] other;
    int          device;
    bring_up();
    /* verilator unroll_disable */
    for (int i = 0; i < 48; i++) begin
      device = random_below(64);
      request_until_forwarded(device, chance(50) ? OP_RDS : OP_RDO, coherent_line(device % 16, random_below(64)),
                              outcome);
    end
    wait_quiet();
    /* verilator unroll_disable */
    for (int i = 0; i < 120; i++) begin
      device = random_below(64);
      if (chance(50) && held_lines[device].size() > 0) begin
        line = held_lines[device][0];
      end else begin
        line = coherent_line(random_below(16), random_below(64));
      end
      issue_snoop(chance(80) ? SNP_QUERY : SNP_SHARE, line);
      wait_snoops();
      wait_cycles(2);
    end

    // snoops while an update of the same set is pending
    /* verilator unroll_disable */
    for (int i = 0; i < 60; i++) begin
      logic [27:0] key;
      int          delay;
      device = random_below(64);
      line   = coherent_line(device % 16, random_below(64));
      if (holds(device, line) || counter_of(line_fabric_open, line) > 0) begin
        continue;
      end
      if (i % 3 == 2 && held_lines[device].size() > 0) begin
        line = held_lines[device][0];
        key  = send_release(device, line, 0);
      end else begin
        key  = send_line(device, chance(50) ? OP_RDS : OP_RDO, line);
      end
      wait_outcome(key, outcome);
      if (outcome.reason != OUTCOME_FORWARD) begin
        continue;
      end
      while (!fabric[outcome.tid].completed) begin
        @(posedge clk);
      end
      delay = random_below(7);
      wait_cycles(delay);
      other = line;
      if (chance(60)) begin
        other[39:8] = other[39:8] ^ 32'h0000_0100;
      end
      issue_snoop(SNP_QUERY, other);
      wait_snoops();
      wait_quiet(8);
    end
    audit();
    check_counters();
    check_clean_counters();
    $display("snoop latency: %0d uncontended snoops, largest %0d cycles", isolated_snoops, max_isolated_latency);
    $display("FIGURE snoop_latency_cycles %0d", max_isolated_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Permissions, rejects, tables and registers
  // ---------------------------------------------------------------------------

  task automatic test_permissions();
    logic [3:0]   bad_tables [4] = '{4'd3, 4'd8, 4'd11, 4'd15};
    logic [31:0]  value;
    logic [127:0] data;
    logic [3:0]   status;
    bit           answered;
    logic [27:0]  key;
    logic [27:0]  second;

    // disabled until the enable is set
    ring_rst_n = 0;
    rst_n      = 0;
    #(RESET_NS + 5.0);
    rst_n      = 1;
    ring_rst_n = 1;
    wait_ready();
    /* verilator unroll_disable */
    for (int opcode = 0; opcode < 16; opcode++) begin
      void'(send(random_below(64), 4'(opcode), data_address(random_below(16))));
    end
    wait_quiet();
    if (count_rejected[REJ_DISABLED] != 16) begin
      fail($sformatf("%0d of 16 requests rejected DISABLED before the enable", count_rejected[REJ_DISABLED]));
    end
    reg_check(CSR_ID);
    reg_check(CSR_CONTROL);

    // table loads and read-back
    load_tables();
    /* verilator unroll_disable */
    for (int select = 0; select < 3; select++) begin
      /* verilator unroll_disable */
      for (int row = 0; row < 256; row++) begin
        if (tables.loaded[select][row]) begin
          table_check(select, row);
        end
      end
      table_write(select, 8'hA0 + 8'(select), {random32(), random32(), random32(), random32()});
      table_check(select, 8'hA0 + select);
    end
    enable_block(1);
    reg_check(CSR_CONTROL);

    // every opcode against every kind of granule, from devices of several domains
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      /* verilator unroll_disable */
      for (int device = 64; device < 96; device += 3) begin
        /* verilator unroll_disable */
        for (int opcode = 0; opcode < 16; opcode++) begin
          void'(send(device, 4'(opcode), special_address(random_below(8))));
          void'(send(device, 4'(opcode), data_address(random_below(16))));
          void'(send(device, 4'(opcode), {coherent_line(random_below(16), 64 + random_below(256)), 6'h0}));
        end
      end
      wait_quiet();
    end

    // RETRY on a line match
    key    = send_line(0, OP_RDO, coherent_line(0, 1));
    second = send_line(0, OP_RDO, coherent_line(0, 1));
    expect_outcome(key, OUTCOME_FORWARD, "first RDO of a line");
    expect_outcome(second, REJ_RETRY, "RDO right behind an RDO of its line");
    wait_quiet();
    /* verilator unroll_disable */
    for (int reason = 1; reason <= 5; reason++) begin
      if (count_rejected[reason] == 0) begin
        fail($sformatf("reject reason %0d never seen", reason));
      end
    end

    // enable off and on again
    enable_block(0);
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      key = send(random_below(64), 4'(random_below(16)), data_address(random_below(16)));
    end
    expect_outcome(key, REJ_DISABLED, "request with the enable off");
    wait_quiet();
    enable_block(1);

    // registers
    reg_write(CSR_INJECT_MASK_LO, random32());
    reg_write(CSR_INJECT_MASK_HI, random32());
    reg_check(CSR_INJECT_MASK_LO);
    reg_check(CSR_INJECT_MASK_HI);
    reg_write(CSR_INJECT_MASK_LO, 0);
    reg_write(CSR_INJECT_MASK_HI, 0);
    reg_read(8'h3C, value, RSTAT_ERROR);
    reg_write(8'h3D, 32'h1234_5678, RSTAT_ERROR);
    reg_read(CSR_MOVE_STATUS, value);
    if (value[1:0] != MOVE_IDLE) begin
      fail($sformatf("MOVE_STATUS reads %08h with no move", value));
    end
    reg_read(CSR_MOVE, value);
    if (value != 0) begin
      fail($sformatf("MOVE reads %08h", value));
    end
    reg_write(CSR_ID, 32'h0, RSTAT_ERROR);
    reg_write(CSR_MOVE_STATUS, 32'h0, RSTAT_ERROR);
    reg_write(CSR_CNT_FORWARDED, 32'h0, RSTAT_ERROR);
    reg_check(CSR_ID);
    /* verilator unroll_disable */
    for (int command = 5; command < 8; command++) begin
      ring_command(3'(command), 0, 0, '0, status, data, answered);
      if (!answered || status != RSTAT_ERROR) begin
        fail($sformatf("unknown command %0d answered %0d, status %0d", command, answered, status));
      end
    end
    foreach (bad_tables[i]) begin
      ring_command(RCMD_TABLE_READ, bad_tables[i], 8'h10, '0, status, data, answered);
      if (!answered || status != RSTAT_ERROR) begin
        fail($sformatf("read of table code %0d answered %0d, status %0d", bad_tables[i], answered, status));
      end
      ring_command(RCMD_TABLE_WRITE, bad_tables[i], 8'h10, '1, status, data, answered);
      if (!answered || status != RSTAT_ERROR) begin
        fail($sformatf("write of table code %0d answered %0d, status %0d", bad_tables[i], answered, status));
      end
    end
    table_check(0, 8'h10);

    // other nodes' frames pass, a NOP is answered
    ring_command(RCMD_TABLE_WRITE, 0, 8'h10, {random32(), random32(), random32(), random32()}, status, data,
                 answered, 4'h2);
    if (!answered) begin
      fail("a frame for another node did not come back");
    end
    ring_command(RCMD_NOP, 0, 0, '0, status, data, answered);
    if (!answered || status != RSTAT_OK) begin
      fail($sformatf("NOP answered %0d, status %0d", answered, status));
    end
    table_check(0, 8'h10);

    // a completion for an idle tracker ID is dropped and counted
    bogus_completion = 1;
    wait_cycles(20);
    reg_read(CSR_CNT_DROPPED, value);
    if (value != 1) begin
      fail($sformatf("CNT_DROPPED reads %0d after one unexpected completion", value));
    end

    // words that arrive during an answer are dropped and counted
    ring_tolerant      = 1;
    ring_overrun_words = 5;
    reg_check(CSR_ID);
    /* verilator unroll_disable */
    repeat (8) @(posedge ring_clk);
    ring_frames.delete();
    ring_tolerant      = 0;
    reg_read(CSR_CNT_DROPPED, value);

    // Four words of the frame arrive during the answer and the fifth after it,
    // and every word of the dropped frame counts.
    if (value != 1 + 5) begin
      fail($sformatf("CNT_DROPPED reads %0d after a frame of five words met an answer", value));
    end
    reg_check(CSR_ID);
    reg_check(CSR_CONTROL);
    table_check(0, 8'h10);
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      void'(send(random_below(64), OP_RD, data_address(random_below(16))));
    end
    audit();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Conflicts on one line
  // ---------------------------------------------------------------------------

  task automatic test_conflicts();
    logic [39:0] line;
    logic [45:0] address;
    logic [27:0] keys [4];
    logic [27:0] key;
    outcome_t    outcome;
    outcome_t    outcomes_seen [4];
    logic [39:0] lines [$];
    bring_up();
    exact = 1;

    // A RDO L, X, C RDO L back to back (DR-9)
    line    = coherent_line(0, 5);
    keys[0] = send_line(0, OP_RDO, line);
    keys[1] = send(1, OP_RD, data_address(1));
    keys[2] = send_line(16, OP_RDO, line);
    expect_outcome(keys[0], OUTCOME_FORWARD, "A RDO L");
    expect_outcome(keys[1], OUTCOME_FORWARD, "X");
    expect_outcome(keys[2], REJ_RETRY, "C RDO L two behind A");
    wait_quiet();
    line    = coherent_line(0, 6);
    keys[0] = send_line(32, OP_RDS, line);
    keys[1] = send_line(48, OP_RDS, line);
    expect_outcome(keys[0], OUTCOME_FORWARD, "A RDS L");
    expect_outcome(keys[1], REJ_RETRY, "C RDS L one behind A");
    wait_quiet();

    // RDS from a, RDO from b of one domain, then a snoop (DR-5)
    line = coherent_line(0, 9);
    request_until_forwarded(32, OP_RDS, line, outcome);
    wait_quiet();
    request_until_forwarded(48, OP_RDO, line, outcome);
    wait_quiet();
    if (holds(32, line) || !holds(48, line)) begin
      fail("after RDS a and RDO b, a still holds the line or b does not");
    end
    snoop_expect(SNP_QUERY, line, SNR_HIT_E, "snoop after RDS a, RDO b");

    // four WR to one line at full rate (DR-12)
    address = data_address(2);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      keys[i] = send(2 + 16 * i, OP_WR, address);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      wait_outcome(keys[i], outcomes_seen[i]);
      if (outcomes_seen[i].reason != OUTCOME_FORWARD) begin
        fail($sformatf("WR %0d of four to one line: outcome %0d", i, outcomes_seen[i].reason));
      end
      if (i > 0 && outcomes_seen[i].at != outcomes_seen[i - 1].at + 1) begin
        fail($sformatf("WR %0d of four to one line left %0d cycles after the one before", i,
                       outcomes_seen[i].at - outcomes_seen[i - 1].at));
      end
    end
    wait_quiet();

    // RDO of B, then EVC of A, served in order
    line = coherent_line(3, 12);
    request_until_forwarded(3, OP_RDS, line, outcome);
    wait_quiet();
    keys[0] = send_line(19, OP_RDO, line);
    keys[1] = send_release(3, line, 0);
    expect_outcome(keys[0], OUTCOME_FORWARD, "B RDO X");
    expect_outcome(keys[1], OUTCOME_FORWARD, "A EVC X");
    wait_quiet();
    snoop_expect(SNP_QUERY, line, SNR_HIT_E, "filter still holds X for B after A's EVC");

    // the same with a write-back
    dirty_percent = 100;
    line = coherent_line(4, 13);
    request_until_forwarded(4, OP_RDO, line, outcome);
    wait_quiet();
    keys[0] = send_line(20, OP_RDO, line);
    keys[1] = send_release(4, line, 0);
    expect_outcome(keys[0], OUTCOME_FORWARD, "B RDO Y");
    expect_outcome(keys[1], OUTCOME_FORWARD, "A WB Y");
    wait_quiet();
    snoop_expect(SNP_QUERY, line, SNR_HIT_E, "filter still holds Y for B after A's WB");
    conflicts_model_cases();

    // a tracker full of RDOs waiting on write-backs still takes WBs
    /* verilator unroll_disable */
    for (int k = 20; k < 36; k++) begin
      lines.push_back(coherent_line(5, k));
    end
    foreach (lines[i]) begin
      request_until_forwarded(5, OP_RDO, lines[i], outcome);
    end
    wait_quiet();
    completion_latency  = 400;
    owed_delay          = 300;
    max_request_entries = 0;
    foreach (lines[i]) begin
      void'(send_line(21, OP_RDO, lines[i]));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 120; i++) begin
      void'(send(1 + 16 * (i % 4), OP_RD, data_address(1)));
      if (i % 2 == 0) begin
        wait_cycles(2);
      end
    end
    wait_cycles(300);
    completion_latency = TRACKER_ENTRIES;
    owed_delay         = 2;
    wait_quiet(64, 40000);
    $display("conflicts: %0d request entries held at most while RDOs waited on write-backs", max_request_entries);
    if (max_request_entries < REQ_ENTRIES - WBEVC_RESERVE) begin
      fail($sformatf("the tracker never filled (%0d entries at most)", max_request_entries));
    end
    foreach (lines[i]) begin
      if (holds(5, lines[i])) begin
        fail($sformatf("device A still holds line %010h", lines[i]));
      end
      if (!holds(21, lines[i])) begin
        request_until_forwarded(21, OP_RDO, lines[i], outcome);
      end
    end
    dirty_percent = 50;
    audit();
    check_counters();
    check_clean_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Cases from the protocol models
  // ---------------------------------------------------------------------------

  // Devices 0, 16 and 32 sit in domain 0, whose coherent granule no other domain reaches
  task automatic conflicts_model_cases();
    logic [39:0] line;
    logic [39:0] others [$];
    logic [27:0] keys [$];
    logic [27:0] read_key;
    logic [27:0] write_key;
    int          release_tids [$];
    int          read_tid;
    int          write_tid;
    int          evict_tid;
    request_t    evict;
    outcome_t    outcome;
    f1_snoops     = 0;
    dirty_percent = 0;

    // WB then RDS of its line back to back, so the RDS is retried
    line = coherent_line(0, 48);
    request_until_forwarded(0, OP_RDO, line, outcome);
    wait_quiet();
    write_key = send_give_up(0, OP_WB, line);
    read_key  = send_line(16, OP_RDS, line);
    expect_outcome(write_key, OUTCOME_FORWARD, "WB ahead of an RDS of its line");
    expect_outcome(read_key, REJ_RETRY, "RDS right behind a WB of its line");
    wait_quiet();
    snoop_check(SNP_QUERY, line, SNR_MISS, 0, 0, 0, "line after its write-back");
    request_until_forwarded(16, OP_RDS, line, outcome);
    wait_quiet();
    snoop_check(SNP_QUERY, line, SNR_HIT_S, 0, 1, 0, "line read again after its write-back");

    // a WB stalled at R3 behind an RDS of its line keeps skip_update
    line = coherent_line(0, 40);
    request_until_forwarded(0, OP_RDO, line, outcome);
    /* verilator unroll_disable */
    for (int i = 0; i < RELEASE_QUEUE_DEPTH; i++) begin
      others.push_back(coherent_line(0, 64 + i));
      void'(send_line(32, OP_RDS, others[i]));
    end
    wait_quiet();
    completion_latency = 1_000_000_000;
    foreach (others[i]) begin
      keys.push_back(send_give_up(32, OP_EVC, others[i]));
    end
    foreach (keys[i]) begin
      wait_outcome(keys[i], outcome);
      if (outcome.reason != OUTCOME_FORWARD) begin
        fail($sformatf("EVC %0d of %0d: outcome %0d", i, keys.size(), outcome.reason));
      end
      release_tids.push_back(outcome.tid);
    end
    read_key  = send_line(16, OP_RDS, line);
    write_key = send_give_up(0, OP_WB, line);
    hold_completion(read_key, read_tid, "RDS ahead of a stalled WB");

    // The RDS completes ahead of the WB. The widened F3 orders only invalidating
    // snoops and back-invalidates behind a device's give-ups.
    if (read_tid >= 0) begin
      fabric[read_tid].free_order = 1;
    end
    wait_cycles(40);
    if (outcomes.exists(write_key)) begin
      fail($sformatf("WB with every release place taken: outcome %0d, expected a stall at R3",
                     outcomes[write_key].reason));
    end
    complete_now(release_tids[0]);
    hold_completion(write_key, write_tid, "WB after a release place came free");
    complete_now(read_tid);
    wait_cycles(20);
    complete_now(write_tid);
    wait_cycles(20);
    completion_latency = TRACKER_ENTRIES;
    foreach (release_tids[i]) begin
      if (i > 0) begin
        fabric[release_tids[i]].due = cycle;
      end
    end
    wait_quiet();
    snoop_check(SNP_QUERY, line, SNR_HIT_S, 0, 2, 0, "line of the RDS ahead of a stalled WB");

    // a late EVC under the widened F3 leaves the newer owner covered
    line = coherent_line(0, 44);
    request_until_forwarded(0, OP_RDO, line, outcome);
    wait_quiet();
    evict     = give_up_request(0, OP_EVC, line);
    read_key  = send_line(16, OP_RDO, line);
    hold_completion(read_key, read_tid, "RDO of the newer owner");
    snoop_check(SNP_INVALIDATE, line, SNR_HIT_E, 0, 1, 1, "home's invalidate for the newer owner");
    rp_queue.push_back(evict);
    hold_completion(key_of(evict.header), evict_tid, "late EVC of the old owner");
    complete_now(evict_tid);
    complete_now(read_tid);
    wait_quiet();
    snoop_check(SNP_QUERY, line, SNR_HIT_E, 0, 1, 0, "line of the newer owner after the late EVC");

    f1_snoops     = 1;
    dirty_percent = 50;
  endtask

  // ---------------------------------------------------------------------------
  // Filter allocation, join, eviction and victims
  // ---------------------------------------------------------------------------

  // Devices 96 and up share domain 7 and reach every open line
  task automatic filter_model_cases();
    logic [39:0] line;
    logic [39:0] victim;
    logic [27:0] keys [6];
    outcome_t    outcome;
    int          tid;
    int          set;
    longint      bis_before;
    logic [27:0] keys_all [$];

    // two RDS of one line back to back, then an EVC
    line    = open_line_in_set(8'h5A, 0);
    keys[0] = send_line(96, OP_RDS, line);
    keys[1] = send_line(97, OP_RDS, line);
    expect_outcome(keys[0], OUTCOME_FORWARD, "first of two RDS of one line");
    expect_outcome(keys[1], REJ_RETRY, "second of two RDS of one line");
    wait_quiet();
    request_until_forwarded(97, OP_RDS, line, outcome);
    wait_quiet();
    snoop_check(SNP_QUERY, line, SNR_HIT_S, 7, 2, 0, "line of two sharers");
    void'(send_give_up(96, OP_EVC, line));
    wait_quiet();
    snoop_check(SNP_QUERY, line, SNR_HIT_S, 7, 1, 0, "line of two sharers after one EVC");

    // six lines of one set back to back, so updates meet pending writes
    set = 8'h5B;
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      keys[i] = send_line(96 + i, (i % 2 == 0) ? OP_RDS : OP_RDO, open_line_in_set(set, i));
    end
    wait_quiet();
    filter_check(set);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      issue_snoop(SNP_QUERY, open_line_in_set(set, i));
    end
    wait_snoops();
    void'(send_give_up(100, OP_EVC, open_line_in_set(set, 4)));
    wait_quiet();
    filter_check(set);

    // no back-invalidate overtakes the read data of its line (DR-16)
    set  = 8'h5D;
    line = open_line_in_set(set, 0);
    hold_completion(send_line(96, OP_RDS, line), tid, "RDS whose completion waits");
    watch_line = line;
    watch_seen = 0;
    /* verilator unroll_disable */
    for (int i = 1; i < 7; i++) begin
      request_until_forwarded(97 + i % 4, OP_RDS, open_line_in_set(set, i), outcome);
      wait_completed(outcome.tid);
    end
    wait_cycles(40);
    if (watch_seen) begin
      fail("back-invalidate of a line whose RDS had not completed");
    end
    complete_now(tid);
    wait_quiet();
    watch_line = '1;
    snoop_check(SNP_QUERY, line, SNR_HIT_S, 7, 1, 0, "line allocated after the victims of its set");
    filter_check(set);

    // a victim's line answers HIT_E with conflict while its back-invalidate is open
    set = 8'h5E;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      request_until_forwarded(96, OP_RDS, open_line_in_set(set, i), outcome);
    end
    wait_quiet();
    hold_back_invalidates = 1;
    bis_before = count_bis;
    request_until_forwarded(97, OP_RDS, open_line_in_set(set, 4), outcome);
    while (count_bis == bis_before && cycle - outcome.at < 2000) begin
      @(posedge clk);
    end
    tid = open_back_invalidate_in_set(set);
    if (tid < 0) begin
      fail("no victim back-invalidate for an allocation into a full set");
    end else begin
      victim = fabric[tid].line;
      snoop_check(SNP_QUERY, victim, SNR_HIT_E, 7, 0, 1, "victim line with its back-invalidate open");
      snoop_check(SNP_SHARE, victim, SNR_HIT_E, 7, 0, 1, "sharing snoop of a victim line");
    end
    hold_back_invalidates = 0;
    wait_quiet();
    if (tid >= 0) begin
      snoop_check(SNP_QUERY, victim, SNR_MISS, 0, 0, 0, "victim line after its back-invalidate");
    end
    filter_check(set);

    // twelve victims of mixed domains held open at once
    set = 8'h35;
    hold_back_invalidates = 1;
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      request_until_forwarded(64 + (i * 5) % 32, (i % 3 == 0) ? OP_RDO : OP_RDS, open_line_in_set(set, i), outcome);
      wait_completed(outcome.tid);
      wait_cycles(30);
    end
    hold_back_invalidates = 0;
    wait_quiet();
    filter_check(set);

    // updates of one set while a snoop comes every cycle, so that reads meet
    // queued writes
    set             = 8'h59;
    f1_snoops       = 0;
    snoop_model_off = 1;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 6; i++) begin
        if (round == 0) begin
          void'(send_line(96 + i, (i % 2 == 0) ? OP_RDS : OP_RDO, open_line_in_set(set, i)));
        end else if (holds(96 + i, open_line_in_set(set, i))) begin
          void'(send_give_up(96 + i, (i % 2 == 0) ? OP_EVC : OP_WB, open_line_in_set(set, i)));
        end
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 160; k++) begin
        issue_snoop(SNP_QUERY, open_line_in_set(set, k % 8));
      end
      wait_quiet();
      snoop_model_off = 0;
      filter_check(set);
      snoop_model_off = 1;
    end
    snoop_model_off = 0;

    // coherent updates from every part of the tracker, in domains 8 and 7
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      int          below;
      int          tids [$];
      logic [39:0] lines [$];
      completion_latency = 1_000_000_000;
      below = (round == 0) ? REQ_ENTRIES - 2 - ALLOC_QUEUE_DEPTH : (REQ_ENTRIES - 2 - ALLOC_QUEUE_DEPTH) / 2;
      if (round == 0) begin
        void'(send_line(96, OP_EVC, open_line_in_set(8'h3A, 0)));
        void'(send_line(96, OP_EVC, open_line_in_set(8'h3B, 0)));
      end
      /* verilator unroll_disable */
      for (int i = 0; i < below; i++) begin
        void'(send(1, OP_RD, data_address(1)));
      end
      /* verilator unroll_disable */
      for (int i = 0; i < ALLOC_QUEUE_DEPTH; i++) begin
        lines.push_back(open_line_in_set(8'h60 + i, round + 1));
        keys_all.push_back(send_line((i % 2 == 0) ? 65 : 96, (i % 4 < 2) ? OP_RDS : OP_RDO, lines[i]));
      end
      foreach (keys_all[i]) begin
        wait_outcome(keys_all[i], outcome);
        if (outcome.reason != OUTCOME_FORWARD) begin
          fail($sformatf("coherent request %0d of a full tracker: outcome %0d", i, outcome.reason));
        end
      end
      keys_all.delete();
      completion_latency = TRACKER_ENTRIES;
      /* verilator unroll_disable */
      for (int other = 0; other < REQ_ENTRIES; other++) begin
        if (fabric[other].valid && !fabric[other].completed) begin
          fabric[other].due = cycle;
        end
      end
      wait_quiet();
      foreach (lines[i]) begin
        issue_snoop(SNP_QUERY, lines[i]);
      end
      wait_snoops();
    end
    f1_snoops = 1;
  endtask

  task automatic test_filter();
    logic [39:0] line;
    logic [39:0] other;
    logic [27:0] keys [2];
    outcome_t    outcome;
    int          set;
    int          tid;
    logic [39:0] victim;
    logic [3:0]  victim_domain;
    logic [1:0]  result;
    bring_up();
    exact = 1;

    // allocation and join
    line = coherent_line(7, 3);
    request_until_forwarded(7, OP_RDS, line, outcome);
    wait_quiet();
    snoop_expect(SNP_QUERY, line, SNR_HIT_S, "allocated line");
    request_until_forwarded(23, OP_RDS, line, outcome);
    wait_quiet();
    request_until_forwarded(39, OP_RDS, line, outcome);
    wait_quiet();
    void'(send_release(23, line, 0));
    wait_quiet();
    snoop_expect(SNP_QUERY, line, SNR_HIT_S, "joined line");
    filter_check(line[7:0]);

    // a completion with its error bit set makes no update
    error_completions = 1;
    other = coherent_line(7, 4);
    request_until_forwarded(55, OP_RDS, other, outcome);
    wait_quiet();
    snoop_expect(SNP_QUERY, other, SNR_MISS, "line whose completion carried an error");

    // another domain takes a line
    line = open_line_in_set(8'h21, 0);
    request_until_forwarded(7, OP_RDS, line, outcome);
    wait_quiet();
    request_until_forwarded(8, OP_RDS, line, outcome);
    wait_quiet();
    if (holds(7, line)) begin
      fail("the first domain still holds a line that another domain took");
    end
    snoop_expect(SNP_QUERY, line, SNR_HIT_S, "line that changed domain");
    filter_check(8'h21);

    // an overfilled set evicts a victim for every allocation
    set = 8'h33;
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      request_until_forwarded(64 + random_below(32), chance(50) ? OP_RDS : OP_RDO, open_line_in_set(set, i), outcome);
      wait_quiet();
      filter_check(set);
    end
    if (count_victims < 8) begin
      fail($sformatf("12 allocations into one set gave %0d victims", count_victims));
    end

    filter_model_cases();

    // a snoop of a victim around its removing write never misses
    // The filter model takes the update at its completion, a few cycles ahead
    // of the block, so the exact snoop check is off across the sweep.
    f1_snoops       = 0;
    snoop_model_off = 1;
    /* verilator unroll_disable */
    for (int offset = -6; offset <= 10; offset++) begin
      set = 8'h80 + offset;
      /* verilator unroll_disable */
      for (int i = 0; i < SF_WAYS; i++) begin
        request_until_forwarded(64 + i, OP_RDS, open_line_in_set(set, i), outcome);
        wait_quiet();
      end
      victim        = {filter.ways[set][filter.pointer].tag, 8'(set)};
      victim_domain = filter.ways[set][filter.pointer].domain;
      back_invalidate_latency = 1_000_000_000;
      hold_completion(send_line(68 + (offset & 7), OP_RDS, open_line_in_set(set, SF_WAYS)), tid,
                      "allocation into a full set");
      wait_cycles(20);
      if (offset < 0) begin
        issue_snoop(SNP_QUERY, victim);
        wait_cycles(-offset);
        fabric[tid].due = cycle;
      end else begin
        fabric[tid].due = cycle;
        wait_cycles(offset);
        issue_snoop(SNP_QUERY, victim);
      end
      wait_snoops();
      result = last_snoop_data[RSP_RESULT_MSB:RSP_RESULT_LSB];
      if (result == SNR_MISS || result == SNR_UNCORRECTABLE ||
          last_snoop_data[RSP_DOMAIN_MSB:RSP_DOMAIN_LSB] != victim_domain ||
          (last_snoop_data[RSP_COUNT_MSB:RSP_COUNT_LSB] == 0 &&
           (result != SNR_HIT_E || !last_snoop_data[RSP_CONFLICT]))) begin
        fail($sformatf("snoop of victim %010h at offset %0d from its eviction: result %0d domain %0d count %0d conflict %0d, expected a hit in domain %0d",
                       victim, offset, result, last_snoop_data[RSP_DOMAIN_MSB:RSP_DOMAIN_LSB],
                       last_snoop_data[RSP_COUNT_MSB:RSP_COUNT_LSB], last_snoop_data[RSP_CONFLICT], victim_domain));
      end
      back_invalidate_latency = TRACKER_ENTRIES;
      release_back_invalidates();
      wait_quiet();
    end
    f1_snoops       = 1;
    snoop_model_off = 0;

    // a dirty victim's write-back passes a waiting RDS (DR-2)
    dirty_percent = 100;
    set  = 8'h44;
    line = open_line_in_set(set, 0);
    request_until_forwarded(9, OP_RDO, line, outcome);
    wait_quiet();
    dirty_percent = 0;
    /* verilator unroll_disable */
    for (int i = 1; i < 4; i++) begin
      request_until_forwarded(70 + i, OP_RDS, open_line_in_set(set, i), outcome);
      wait_quiet();
    end
    owed_delay = 6;
    watch_line = line;
    watch_seen = 0;
    /* verilator unroll_disable */
    for (int i = 4; i < 16 && !watch_seen; i++) begin
      keys[0] = send_line(75 + (i % 8), OP_RDS, open_line_in_set(set, i));
      while (!watch_seen && !(outcomes.exists(keys[0]) && fabric_quiet() && pending.num() == 0)) begin
        @(posedge clk);
      end
      if (watch_seen) begin
        keys[1] = send_line(10, OP_RDS, line);
        rp_queue.push_front(rp_queue.pop_back());
        expect_outcome(keys[1], REJ_RETRY, "B RDS X while X's back-invalidate waits for A's write-back");
      end
      wait_quiet();
    end
    if (!watch_seen) begin
      fail("the dirty line was never chosen as a victim");
    end
    if (holds(9, line)) begin
      fail("device A still holds its evicted dirty line");
    end
    watch_line = '1;
    owed_delay = 2;
    request_until_forwarded(10, OP_RDS, line, outcome);
    wait_quiet();
    filter_check(set);
    dirty_percent = 50;

    // the sharer count sticks at 7
    line = coherent_line(7, 20);
    /* verilator unroll_disable */
    for (int device = 96; device < 104; device++) begin
      request_until_forwarded(device, OP_RDS, line, outcome);
      wait_quiet();
    end
    snoop_check(SNP_QUERY, line, SNR_HIT_S, 7, 7, 0, "line of eight sharers");
    /* verilator unroll_disable */
    for (int device = 96; device < 103; device++) begin
      void'(send_release(device, line, 0));
      wait_quiet();
    end
    snoop_check(SNP_QUERY, line, SNR_HIT_S, 7, 7, 0, "line of a sticky count after seven EVCs");
    snoop_expect(SNP_INVALIDATE, line, SNR_HIT_S, "invalidating snoop of a sticky line");
    if (holds(103, line)) begin
      fail("the last sharer kept a line that an invalidating snoop hit");
    end
    snoop_expect(SNP_QUERY, line, SNR_MISS, "line after the invalidating snoop");
    audit();
    check_counters();
    check_clean_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Moves
  // ---------------------------------------------------------------------------

  // A snoop during the walk's open back-invalidate, and a write-back still on
  // the link when the move rewrites the table
  task automatic move_model_cases();
    logic [31:0] status;
    logic [39:0] line;
    logic [39:0] shared;
    logic [27:0] key;
    outcome_t    outcome;
    int          tid;
    int          waited;
    longint      walk_bis;
    f1_snoops = 0;

    // Device 0 (domain 0) shares ten lines ahead of L in the walk. Their held
    // back-invalidates stop the walk, so that device 1 (domain 1) can ask to own
    // L after the tracker drain and before the walk reaches L.
    back_invalidate_latency = 1_000_000_000;
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      request_until_forwarded(0, OP_RDS, open_line_in_set((i < 4) ? 8'h10 : 8'h0D + i, i), outcome);
    end
    line = open_line_in_set(8'hF0, 1);
    request_until_forwarded(0, OP_RDS, line, outcome);
    wait_quiet();
    watch_line = line;
    watch_seen = 0;
    start_move(0, 2);
    waited = 0;
    do begin
      walk_bis = count_walk_bis;
      wait_cycles(200);
      waited++;
    end while ((count_walk_bis == 0 || count_walk_bis != walk_bis) && waited < 20);
    reg_read(CSR_MOVE_STATUS, status);
    if (status[1:0] != MOVE_RUNNING || status[6:4] != 4 || status[19:8] >= 8'hF0 || watch_seen) begin
      fail($sformatf("walk held by %0d open back-invalidates: MOVE_STATUS %08h", count_walk_bis, status));
    end
    hold_completion(send_line(1, OP_RDO, line), tid, "RDO of another domain during the walk");
    release_back_invalidates();
    wait_back_invalidate();
    if (watch_seen && open_back_invalidate_in_set(line[7:0]) >= 0 &&
        fabric[open_back_invalidate_in_set(line[7:0])].domain != 0) begin
      fail($sformatf("walk back-invalidate of line %010h in domain %0d", line,
                     fabric[open_back_invalidate_in_set(line[7:0])].domain));
    end
    snoop_check(SNP_INVALIDATE, line, SNR_HIT_E, 0, 0, 1, "home's invalidate during the walk's back-invalidate");
    waited = 0;
    do begin
      reg_read(CSR_MOVE_STATUS, status);
      waited++;
    end while (status[19:8] != SF_SETS && status[1:0] == MOVE_RUNNING && waited < 100);
    if (status[1:0] != MOVE_RUNNING || status[6:4] != 5 || status[19:8] != SF_SETS || status[31:20] != 11) begin
      fail($sformatf("move after its walk, with one back-invalidate open: %08h, expected phase 5", status));
    end

    // other devices keep R0 busy while the move ends
    /* verilator unroll_disable */
    for (int i = 0; i < 600; i++) begin
      void'(send(5 + 16 * (i % 4), OP_RD, data_address(5)));
    end
    wait_cycles(40);
    back_invalidate_latency = TRACKER_ENTRIES;
    release_back_invalidates();
    waited = 0;
    do begin
      reg_read(CSR_MOVE_STATUS, status);
      waited++;
    end while (status[1:0] == MOVE_RUNNING && waited < 100);
    if (rp_queue.size() == 0) begin
      fail($sformatf("the move ended only once other devices' requests stopped: %08h", status));
    end
    finish_move(status);
    if (status[1:0] != MOVE_DONE || status[31:20] != 11 || held_lines[0].size() != 0) begin
      fail($sformatf("move of a device sharing eleven lines: status %08h, %0d lines still held", status,
                     held_lines[0].size()));
    end
    complete_now(tid);
    wait_quiet();
    watch_line = '1;
    snoop_check(SNP_QUERY, line, SNR_HIT_E, 1, 1, 0, "line owned by the other domain after the move");

    // device 2 holds L dirty in a granule that only domain 2 reaches
    line   = coherent_line(2, 30);
    shared = coherent_line(2, 31);
    request_until_forwarded(2, OP_RDS, shared, outcome);
    dirty_percent = 100;
    request_until_forwarded(2, OP_RDO, line, outcome);
    wait_quiet();
    dirty_percent = 0;
    owed_delay = 1_000_000_000;
    snoop_check(SNP_INVALIDATE, line, SNR_HIT_E, 2, 1, 0, "other agent's invalidate of a dirty line");
    snoop_check(SNP_INVALIDATE, shared, SNR_HIT_S, 2, 1, 0, "other agent's invalidate of a shared line");
    owed_delay = 2;
    start_move(2, 9);
    finish_move(status);
    if (status[1:0] != MOVE_DONE || status[19:8] != SF_SETS || status[31:20] != 0) begin
      fail($sformatf("move of a device with nothing in the filter: status %08h", status));
    end
    owed_outcome.delete();
    foreach (owed_queue[i]) begin
      if (owed_queue[i].line == line) begin
        owed_queue[i].ready = cycle;
      end
    end
    waited = 0;
    while (!owed_outcome.exists(line) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!owed_outcome.exists(line)) begin
      fail("the moved device's write-back was never forwarded");
    end else if (owed_outcome[line].reason != OUTCOME_FORWARD || owed_outcome[line].domain != 2) begin
      fail($sformatf("the moved device's write-back from the link: outcome %0d domain %0d, expected a forward in 2",
                     owed_outcome[line].reason, owed_outcome[line].domain));
    end
    key = send_line(2, OP_EVC, shared);
    wait_outcome(key, outcome);
    if (outcome.reason != OUTCOME_FORWARD || outcome.domain != 2) begin
      fail($sformatf("the moved device's EVC from the link: outcome %0d domain %0d, expected a forward in 2",
                     outcome.reason, outcome.domain));
    end
    expect_outcome(send_line(2, OP_RD, shared), REJ_NO_READ, "RD of the moved device in its old domain's granule");
    expect_outcome(send_line(2, OP_RDO, line), REJ_NO_WRITE, "RDO of the moved device in its old domain's granule");
    wait_quiet();
    f1_snoops = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Back-invalidates of the old domain after the walk
  // ---------------------------------------------------------------------------

  localparam int STREAM_MOVER  = 40;
  localparam int STREAM_OWNER  = 56;
  localparam int STREAM_READER = 31;
  localparam int STREAM_PERIOD = 40;
  localparam int STREAM_AFTER  = 400;

  // Shared with the stream's processes, which see no later write to a local
  // of the task that forked them.
  bit          stream_on;
  bit          stream_reading;
  bit          stream_watching;
  logic [3:0]  stream_domain;
  int          stream_bis;
  logic [39:0] stream_lines [$];
  bit          stream_line [logic [39:0]];
  logic [27:0] stream_owner_keys [$];
  logic [27:0] stream_reader_keys [$];
  longint      stream_idle [$];

  function automatic bit domain_bi_open(logic [3:0] domain);
    /* verilator unroll_disable */
    for (int tid = BI_TID_BASE; tid < FABRIC_IDS; tid++) begin
      if (fabric[tid].valid && fabric[tid].back_invalidate && !fabric[tid].completed && fabric[tid].domain == domain) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Device 40 of domain 8 moves to domain 1. Device 56 of domain 8 takes a new
  // line by RDO every 40 cycles, and device 31 of domain 15 reads each one by
  // RDS once the RDO's update is written. Each RDS then sends a back-invalidate
  // to domain 8, so two are busy most of the time. Ten lines of domain 8 in sets
  // 80h to 82h, whose back-invalidates are held, stop the walk at set 83h until
  // the stream runs. The stream's lines lie in sets 0 to 3Fh, which the walk has
  // passed, so none of them is walked.
  task automatic move_bi_stream();
    logic [31:0]  status;
    logic [31:0]  running_status;
    logic [39:0]  stoppers [$];
    logic [27:0]  keys [$];
    logic [27:0]  held_keys [$];
    outcome_t     outcome;
    logic [3:0]   reader_domain;
    longint       walk_seen;
    longint       after_walk;
    longint       last_running;
    int           saved_dirty;
    int           waited;
    int           bound;
    int           gaps;
    saved_dirty   = dirty_percent;
    dirty_percent = 0;
    reader_domain = domain_of_device(STREAM_READER);

    // lines of the old domain that will stop the walk
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      stoppers.push_back(open_line_in_set(8'h80 + i / 4, 16'h400 + i));
      keys.push_back(send_line(STREAM_OWNER, OP_RDS, stoppers[i]));
    end
    foreach (keys[i]) begin
      wait_outcome(keys[i], outcome);
      if (outcome.reason == REJ_RETRY) begin
        request_until_forwarded(STREAM_OWNER, OP_RDS, stoppers[i], outcome);
      end
      if (outcome.reason != OUTCOME_FORWARD) begin
        fail($sformatf("RDS of a line to stop the walk: outcome %0d", outcome.reason));
      end
    end
    keys.delete();
    wait_quiet();

    // walk stopped at set 83h by its ten held back-invalidates
    back_invalidate_latency = 1_000_000_000;
    start_move(STREAM_MOVER, 1);
    stream_domain = move_old;
    waited        = 0;
    do begin
      reg_read(CSR_MOVE_STATUS, status);
      waited++;
    end while (status[1:0] == MOVE_RUNNING && (status[6:4] < 4 || status[19:8] < 12'h083) && waited < 40);
    reg_read(CSR_MOVE_STATUS, status);
    back_invalidate_latency = TRACKER_ENTRIES;
    if (status[1:0] != MOVE_RUNNING || status[6:4] != 4 || status[19:8] != 12'h083 ||
        status[31:20] != stoppers.size()) begin
      fail($sformatf("walk held by %0d back-invalidates: MOVE_STATUS %08h, expected the walk at set 83h",
                     stoppers.size(), status));
    end

    // the stream, and the old domain's busy back-invalidates cycle by cycle
    stream_on       = 1;
    stream_reading  = 1;
    stream_watching = 1;
    stream_bis      = 0;
    fork
      begin
        while (stream_on) begin
          stream_lines.push_back(open_line_in_set(stream_lines.size() % 64, 16'h500 + stream_lines.size()));
          stream_line[stream_lines[stream_lines.size() - 1]] = 1;
          stream_owner_keys.push_back(send_line(STREAM_OWNER, OP_RDO, stream_lines[stream_lines.size() - 1]));
          wait_cycles(STREAM_PERIOD);
        end
      end
      begin
        outcome_t granted;
        int       next;
        next = 0;
        while (stream_on || next < stream_owner_keys.size()) begin
          if (next >= stream_owner_keys.size()) begin
            @(posedge clk);
            continue;
          end
          wait_outcome(stream_owner_keys[next], granted);
          if (granted.reason == OUTCOME_FORWARD) begin
            while (fabric[granted.tid].sampled == granted.at && !fabric[granted.tid].completed) begin
              @(posedge clk);
            end
            wait_cycles(24);
            stream_reader_keys.push_back(send_line(STREAM_READER, OP_RDS, stream_lines[next]));
          end
          next++;
        end
        stream_reading = 0;
      end
      begin
        longint seen [BI_ENTRIES];
        seen = '{default: -1};
        while (stream_watching) begin
          @(posedge clk);
          if (!domain_bi_open(stream_domain)) begin
            stream_idle.push_back(cycle);
          end
          /* verilator unroll_disable */
          for (int k = 0; k < BI_ENTRIES; k++) begin
            int tid;
            tid = BI_TID_BASE + k;
            if (fabric[tid].valid && fabric[tid].back_invalidate && fabric[tid].sampled != seen[k]) begin
              seen[k] = fabric[tid].sampled;
              if (fabric[tid].domain == stream_domain && stream_line.exists(fabric[tid].line)) begin
                stream_bis++;
              end
            end
          end
        end
      end
    join_none

    // release the walk once the stream's back-invalidates run
    waited = 0;
    while (stream_bis < 2 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    /* verilator unroll_disable */
    for (int tid = BI_TID_BASE; tid < FABRIC_IDS; tid++) begin
      if (fabric[tid].valid && !fabric[tid].completed && fabric[tid].due > cycle + 1_000_000) begin
        fabric[tid].due = cycle + 1;
      end
    end

    // the last poll in the walk and the first after it
    walk_seen  = -1;
    after_walk = -1;
    waited     = 0;
    do begin
      reg_read(CSR_MOVE_STATUS, status);
      waited++;
      if (status[1:0] == MOVE_RUNNING && status[6:4] == 4) begin
        walk_seen = ring_last_sent;
      end else begin
        after_walk = ring_last_sent;
      end
    end while (after_walk < 0 && waited < 40);
    last_running   = (status[1:0] == MOVE_RUNNING) ? after_walk : walk_seen;
    running_status = status;

    // the mover's requests wait in the hold buffer
    /* verilator unroll_disable */
    for (int i = 0; i < HOLD_DEPTH; i++) begin
      held_keys.push_back(send(STREAM_MOVER, OP_RD, special_address(LANE_OPEN)));
    end

    // polls while the stream keeps going
    while (status[1:0] == MOVE_RUNNING && cycle < after_walk + STREAM_AFTER) begin
      reg_read(CSR_MOVE_STATUS, status);
      if (status[1:0] == MOVE_RUNNING) begin
        last_running   = ring_last_sent;
        running_status = status;
      end
    end
    while (cycle < after_walk + STREAM_AFTER) begin
      @(posedge clk);
    end
    stream_on = 0;
    while (stream_reading) begin
      @(posedge clk);
    end
    finish_move(status);
    if (status[1:0] != MOVE_DONE || status[31:20] != stoppers.size()) begin
      fail($sformatf("move during a stream of back-invalidates: status %08h, expected done with %0d from the walk",
                     status, stoppers.size()));
    end

    // Steps 5 to 7 take at most B + 4, 6 and 5 cycles. The margin of 8 covers
    // the snapshot register, the release and a completion that waits a few
    // cycles behind others at the fabric.
    bound = back_invalidate_latency + 4 + 6 + 5 + 8;
    $display("stream: walk ended between cycles %0d and %0d, move last seen running at %0d, %0d cycles later (bound %0d)",
             walk_seen, after_walk, last_running, last_running - after_walk, bound);
    if (last_running - after_walk > bound) begin
      fail($sformatf("move still running %0d cycles after the walk, MOVE_STATUS %08h, under a stream of back-invalidates of domain %0d",
                     last_running - after_walk, running_status, stream_domain));
    end

    // every request of the stream and of the mover as predicted
    foreach (stream_owner_keys[i]) begin
      wait_outcome(stream_owner_keys[i], outcome);
      if (outcome.reason != OUTCOME_FORWARD || outcome.domain != stream_domain) begin
        fail($sformatf("RDO %0d of the stream: outcome %0d domain %0d, expected a forward in %0d", i,
                       outcome.reason, outcome.domain, stream_domain));
      end
    end
    foreach (stream_reader_keys[i]) begin
      wait_outcome(stream_reader_keys[i], outcome);
      if (outcome.reason != OUTCOME_FORWARD || outcome.domain != reader_domain) begin
        fail($sformatf("RDS %0d of the stream: outcome %0d domain %0d, expected a forward in %0d", i,
                       outcome.reason, outcome.domain, reader_domain));
      end
    end
    foreach (held_keys[i]) begin
      wait_outcome(held_keys[i], outcome);
      if (outcome.reason != OUTCOME_FORWARD || outcome.domain != 1) begin
        fail($sformatf("held request %0d of the mover: outcome %0d domain %0d, expected a forward in 1", i,
                       outcome.reason, outcome.domain));
      end
    end
    wait_quiet();
    stream_watching = 0;

    // one back-invalidate for each RDS, and never a gap in the stream
    gaps = 0;
    foreach (stream_idle[i]) begin
      if (stream_idle[i] >= walk_seen && stream_idle[i] < after_walk + STREAM_AFTER) begin
        gaps++;
      end
    end
    $display("stream: %0d RDO, %0d RDS, %0d back-invalidates of domain %0d, %0d cycles without one from %0d to %0d",
             stream_owner_keys.size(), stream_reader_keys.size(), stream_bis, stream_domain, gaps, walk_seen,
             after_walk + STREAM_AFTER);
    if (stream_reader_keys.size() != stream_owner_keys.size() || stream_bis != stream_reader_keys.size()) begin
      fail($sformatf("stream of %0d RDO and %0d RDS sent %0d back-invalidates to domain %0d", stream_owner_keys.size(),
                     stream_reader_keys.size(), stream_bis, stream_domain));
    end
    if (gaps > 0) begin
      fail($sformatf("the stream left %0d cycles without a busy back-invalidate of domain %0d", gaps, stream_domain));
    end
    snoop_check(SNP_QUERY, stream_lines[0], SNR_HIT_S, reader_domain, 1, 0, "line of the stream");
    snoop_check(SNP_QUERY, stoppers[0], SNR_MISS, 0, 0, 0, "walked line of the old domain");
    dirty_percent = saved_dirty;
  endtask

  task automatic test_move();
    logic [31:0]  status;
    logic [127:0] row;
    logic [39:0]  line;
    logic [27:0]  keys [$];
    outcome_t     outcome;
    longint       bis_before;
    int           retries;
    int           held;
    int           waited;
    bring_up();
    watch_phases = 1;
    move_model_cases();

    // a move to the device's own domain (DR-17)
    bis_before = count_bis;
    start_move(5, 5);
    finish_move(status);
    if (status[1:0] != MOVE_DONE || status[19:8] != 0 || status[31:20] != 0 || count_bis != bis_before) begin
      fail($sformatf("move to its own domain: status %08h, %0d back-invalidates", status, count_bis - bis_before));
    end
    table_check(0, 8'h10);

    // the move ends what the last moved device kept
    expect_outcome(send_line(2, OP_WB, coherent_line(2, 30)), REJ_NO_WRITE,
                   "WB of a device moved before the last move");

    // a move that flushes the mover's dirty line; a second move and a row write meanwhile (DR-2, DR-13)
    dirty_percent = 100;
    request_until_forwarded(3, OP_RDO, coherent_line(3, 7), outcome);
    request_until_forwarded(3, OP_RDS, coherent_line(3, 8), outcome);
    request_until_forwarded(19, OP_RDS, coherent_line(3, 9), outcome);
    wait_quiet();
    dirty_percent = 0;
    if (!holds(3, coherent_line(3, 7)) || hold_state[hold_key(3, coherent_line(3, 7))] != HOLD_M) begin
      fail("the mover does not hold its line dirty before the move");
    end
    bis_before = count_walk_bis;
    row        = tables.rows[0][8'h10];
    start_move(3, 11);
    reg_write(CSR_MOVE, {12'h0, 4'd2, 3'b0, 5'd4, 8'h10}, RSTAT_BUSY);
    table_write(0, 8'h10, ~row, RSTAT_BUSY);
    /* verilator unroll_disable */
    for (int i = 0; i < HOLD_DEPTH + 2; i++) begin
      keys.push_back(send(3, OP_RD, special_address(LANE_OPEN)));
    end
    finish_move(status);
    if (status[1:0] != MOVE_DONE) begin
      fail($sformatf("move with a dirty line ended with status %08h", status));
    end
    if (status[19:8] != SF_SETS) begin
      fail($sformatf("move walked %0d sets", status[19:8]));
    end
    if (status[31:20] != count_walk_bis - bis_before) begin
      fail($sformatf("MOVE_STATUS counts %0d walk back-invalidates, the fabric saw %0d", status[31:20],
                     count_walk_bis - bis_before));
    end
    if (held_lines[3].size() != 0 || held_lines[19].size() != 0) begin
      fail("devices of the old domain still hold lines after the move");
    end
    table_check(0, 8'h10);
    retries = 0;
    held    = 0;
    foreach (keys[i]) begin
      wait_outcome(keys[i], outcome);
      if (outcome.reason == REJ_RETRY) begin
        retries++;
      end else if (outcome.reason == OUTCOME_FORWARD && outcome.domain == 11) begin
        held++;
      end else begin
        fail($sformatf("held request of the mover: outcome %0d domain %0d", outcome.reason, outcome.domain));
      end
    end
    if (held != HOLD_DEPTH || retries != 2) begin
      fail($sformatf("mover's requests: %0d replayed in the new domain, %0d retried", held, retries));
    end
    keys.delete();
    wait_quiet();

    // a move that starts while the mover's requests wait behind a credit stall
    credit_hold = 1;
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int i = 0; i < int'(credits_granted - credits_spent) + 1; i++) begin
      void'(send(1, OP_RD, data_address(1)));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      keys.push_back(send(23, OP_RD, special_address(LANE_OPEN)));
    end
    wait_cycles(20);
    start_move(23, 13);
    reg_read(CSR_MOVE_STATUS, status);
    if (status[1:0] != MOVE_RUNNING || status[6:4] != 2 || status[19:8] != 0) begin
      fail($sformatf("move of a device whose requests wait for credits: %08h, expected phase 2", status));
    end
    credit_hold = 0;
    finish_move(status);
    if (status[1:0] != MOVE_DONE) begin
      fail($sformatf("move of a device whose requests waited for credits: status %08h", status));
    end
    foreach (keys[i]) begin
      wait_outcome(keys[i], outcome);
      if (outcome.reason != OUTCOME_FORWARD) begin
        fail($sformatf("request of a mover that waited for credits: outcome %0d", outcome.reason));
      end
    end
    keys.delete();
    wait_quiet();

    // another device's requests wait at R0 behind a credit stall, and the
    // move of an idle device passes phase 2 at once
    credit_hold = 1;
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int i = 0; i < int'(credits_granted - credits_spent) + 8; i++) begin
      keys.push_back(send(1, OP_RD, data_address(1)));
    end
    wait_cycles(40);
    start_move(24, 10);
    waited = 0;
    do begin
      reg_read(CSR_MOVE_STATUS, status);
      waited++;
    end while (status[1:0] == MOVE_RUNNING && status[6:4] == 2 && waited < 20);
    if (status[1:0] == MOVE_RUNNING && status[6:4] == 2) begin
      fail($sformatf("move of an idle device held by another device's requests at R0: MOVE_STATUS %08h", status));
    end
    credit_hold = 0;
    finish_move(status);
    if (status[1:0] != MOVE_DONE) begin
      fail($sformatf("move of an idle device during a credit stall: status %08h", status));
    end
    foreach (keys[i]) begin
      wait_outcome(keys[i], outcome);
      if (outcome.reason != OUTCOME_FORWARD) begin
        fail($sformatf("request held behind the credit stall: outcome %0d", outcome.reason));
      end
    end
    keys.delete();
    wait_quiet();

    // the mover's write-back, stalled for a credit, is judged in the old domain
    dirty_percent = 100;
    line = coherent_line(4, 9);
    request_until_forwarded(20, OP_RDO, line, outcome);
    wait_quiet();
    dirty_percent = 50;
    owed_delay = 400;
    watch_line = line;
    watch_seen = 0;
    owed_outcome.delete();
    stall_release = 64'h7FFF_FFFF_FFFF;
    start_move(20, 12);
    fork
      begin
        int ahead;
        wait (watch_seen);
        credit_hold = 1;
        ahead       = int'(credits_granted - credits_spent) + 2;
        /* verilator unroll_disable */
        for (int i = 0; i < ahead; i++) begin
          void'(send(1, OP_RD, data_address(1)));
        end
        foreach (owed_queue[i]) begin
          if (owed_queue[i].line == line) begin
            owed_queue[i].ready = cycle + ahead + 1;
          end
        end
        wait_cycles(ahead + 60);
        stall_release = cycle;
        credit_hold   = 0;
      end
    join_none
    finish_move(status);
    if (status[1:0] != MOVE_DONE) begin
      fail($sformatf("move of a device holding a dirty line in a granule only its old domain writes: %08h", status));
    end
    if (!owed_outcome.exists(line)) begin
      fail("the mover's write-back was never forwarded");
    end else if (owed_outcome[line].reason != OUTCOME_FORWARD || owed_outcome[line].domain != 4) begin
      fail($sformatf("the mover's write-back: outcome %0d domain %0d", owed_outcome[line].reason,
                     owed_outcome[line].domain));
    end else if (owed_outcome[line].at < stall_release) begin
      fail("the mover's write-back did not wait at R3 for a credit");
    end
    owed_delay = 2;
    watch_line = '1;
    wait_quiet();

    // the walk flushes a line whose allocation waits in the queue
    hold_back_invalidates = 1;
    /* verilator unroll_disable */
    for (int i = 0; i < 4 + BI_ENTRIES; i++) begin
      request_until_forwarded(22 + 16 * (i % 3), OP_RDS, coherent_line_in_set(6, 8'h66, i), outcome);
      wait_cycles(120);
    end
    line = coherent_line(6, 10);
    request_until_forwarded(6, OP_RDS, line, outcome);
    while (!fabric[outcome.tid].completed) begin
      @(posedge clk);
    end
    start_move(6, 14);
    wait_cycles(300);
    reg_read(CSR_MOVE_STATUS, status);
    if (status[1:0] != MOVE_RUNNING || status[6:4] != 4 || status[19:8] != 0) begin
      fail($sformatf("move while an allocation waits for a back-invalidate entry: %08h, expected phase 4", status));
    end
    hold_back_invalidates = 0;
    finish_move(status);
    if (status[1:0] != MOVE_DONE) begin
      fail($sformatf("move after a queued allocation: status %08h", status));
    end
    if (holds(6, line)) begin
      fail("the walk did not flush the mover's line whose allocation was queued");
    end
    wait_quiet();
    snoop_expect(SNP_QUERY, line, SNR_MISS, "mover's flushed line");

    // a stream of back-invalidates of the old domain after the walk
    move_bi_stream();

    // a move under the workload (DR-4)
    snoop_mode   = SNOOP_QUARTER;
    workload_on  = 1;
    mover_share  = 6;
    window_start = cycle + 2000;
    window_end   = window_start + 2000;
    wait (cycle >= window_end);
    move_outcomes.delete();
    move_window_open = 1;
    start_move(7, 13);
    finish_move(status);
    move_window_open = 0;
    if (status[1:0] != MOVE_DONE) begin
      fail($sformatf("move under the workload: status %08h", status));
    end

    // outcomes between the MOVE write and the end of the move
    move_window_other   = 0;
    move_window_retries = 0;
    foreach (move_outcomes[i]) begin
      if (move_outcomes[i].at >= move_sent && move_outcomes[i].at < move_end) begin
        move_window_retries += move_outcomes[i].retry;
        move_window_other   += !move_outcomes[i].retry && move_outcomes[i].other;
      end
    end
    $display("move: before it, %0d lookups per kcycle; during its %0d cycles, others %0d per kcycle, %0d retries",
             window_lookups * 1000 / 2000, move_length, move_window_other * 1000 / move_length, move_window_retries);
    $display("FIGURE move_cycles %0d", move_length);
    $display("FIGURE move_other_lookups_per_kcycle %0d", move_window_other * 1000 / move_length);
    $display("FIGURE move_retries %0d", move_window_retries);
    if (move_window_other * 1000 / move_length < 850) begin
      fail("the move held up the other devices");
    end
    if (!phases_seen[4]) begin
      fail("MOVE_STATUS never showed the walk's phase");
    end
    wait_cycles(1000);
    workload_on = 0;
    snoop_mode  = SNOOP_QUEUED;
    audit();
    check_counters();
    check_clean_counters();
  endtask

  // ---------------------------------------------------------------------------
  // A snoop every cycle
  // ---------------------------------------------------------------------------

  task automatic test_snoop_storm();
    logic [31:0] status;
    longint      started;
    longint      forwarded_before;
    int          rate;
    bring_up();
    coherent_only            = 1;
    snoop_mode               = SNOOP_EVERY;
    snoop_invalidate_percent = 15;
    workload_on              = 1;
    mover_share              = 4;
    retry_window             = 2000;
    started                  = cycle;
    forwarded_before         = count_forwarded;
    wait_cycles(3000);
    start_move(9, 2);
    finish_move(status, 40000);
    if (status[1:0] != MOVE_DONE) begin
      fail($sformatf("move during a snoop every cycle: status %08h", status));
    end
    wait_cycles(2000);
    workload_on = 0;
    snoop_mode  = SNOOP_QUEUED;
    rate = int'((count_forwarded - forwarded_before) * 1000 / (cycle - started));
    audit();
    $display("storm: %0d coherent requests forwarded per kcycle, %0d retries, %0d snoops answered, move of %0d cycles",
             rate, count_rejected[REJ_RETRY], csr.snoops, move_length);

    // Updates earn one slot in eight, so coherent requests keep about that rate
    if (rate < 100) begin
      fail($sformatf("coherent requests fell to %0d per kcycle during the snoop storm", rate));
    end
    check_counters();
    check_clean_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Injected errors
  // ---------------------------------------------------------------------------

  task automatic read_set(input int set, output logic [63:0] words [4]);
    logic [127:0] data;
    /* verilator unroll_disable */
    for (int way = 0; way < SF_WAYS; way++) begin
      table_read(TABLE_SF_WAY0 + way, set, data);
      words[way] = data[63:0];
    end
  endtask

  task automatic test_errors();
    logic [39:0]   line;
    logic [39:0]   second;
    logic [63:0]   words [4];
    logic [56:0]   data;
    logic [31:0]   value;
    logic [31:0]   status;
    logic [27:0]   keys [$];
    filter_entry_t entry;
    outcome_t      outcome;
    int            bad_way;
    logic [127:0]  data_row;
    int            planted_bits [20] = '{0, 1, 2, 3, 4, 7, 10, 14, 21, 25, 31, 32, 33, 36, 37, 38, 40, 57, 60, 63};
    bring_up();
    exact = 1;

    // single error: corrected, answered and written back
    line = coherent_line(10, 4);
    reg_write(CSR_INJECT_MASK_LO, 32'h0000_0020);
    reg_write(CSR_INJECT_MASK_HI, 32'h0);
    reg_write(CSR_INJECT_CTRL, 32'h1);
    request_until_forwarded(10, OP_RDS, line, outcome);
    wait_quiet();
    reg_read(CSR_INJECT_CTRL, value);
    if (value[0]) begin
      fail("injection still armed after a filter write");
    end
    read_set(line[7:0], words);
    bad_way = -1;
    foreach (words[way]) begin
      if (secded::decode(words[way], data) == SECDED_CORRECTED) begin
        bad_way = way;
        entry   = filter_unpack(data);
        if (entry.tag != line[39:8] || entry.domain != 10 || entry.state != SF_STATE_S) begin
          fail($sformatf("corrected word of the injected way: %s", entry_text(entry)));
        end
      end
    end
    if (bad_way < 0) begin
      fail("no way holds the injected single error");
    end
    snoop_expect(SNP_QUERY, line, SNR_HIT_S, "line with a single error");
    wait_cycles(20);
    read_set(line[7:0], words);
    foreach (words[way]) begin
      if (secded::decode(words[way], data) != SECDED_CLEAN) begin
        fail($sformatf("way %0d of set %02h not written back clean: %016h", way, line[7:0], words[way]));
      end
    end
    reg_read(CSR_ERROR_LOG, value);
    if (!value[1] || value[9:2] != line[7:0] || value[11:10] != 2'(bad_way)) begin
      fail($sformatf("ERROR_LOG %08h after a single error in set %02h way %0d", value, line[7:0], bad_way));
    end
    reg_write(CSR_ERROR_LOG, 32'h2);
    reg_read(CSR_ERROR_LOG, value);
    if (value[1:0] != 0) begin
      fail($sformatf("ERROR_LOG %08h after clearing", value));
    end
    reg_read(CSR_CNT_CORRECTED, value);
    if (value != 1) begin
      fail($sformatf("CNT_CORRECTED reads %0d after one read of one corrected word", value));
    end

    // a single error in a check bit, planted over the ring
    read_set(line[7:0], words);
    foreach (words[way]) begin
      if (words[way] == secded::encode(filter_data('{tag: line[39:8], domain: 4'd10, state: SF_STATE_S, count: 3'd1}))) begin
        table_write(TABLE_SF_WAY0 + way, line[7:0], {64'h0, words[way] ^ (64'h1 << 60)});
      end
    end
    snoop_expect(SNP_QUERY, line, SNR_HIT_S, "line with a check-bit error");
    wait_cycles(20);
    filter_check(line[7:0]);
    reg_read(CSR_CNT_CORRECTED, value);
    if (value != 2) begin
      fail($sformatf("CNT_CORRECTED reads %0d after a second corrected read", value));
    end
    reg_write(CSR_ERROR_LOG, 32'h1);
    reg_read(CSR_ERROR_LOG, value);
    if (!value[1]) begin
      fail($sformatf("ERROR_LOG %08h after writing 1 to the uncorrectable bit alone", value));
    end
    reg_write(CSR_ERROR_LOG, 32'h2);

    // device 12 moves, so that a failed move later clears what it kept
    start_move(12, 13);
    finish_move(status);
    if (status[1:0] != MOVE_DONE) begin
      fail($sformatf("move of device 12 ended with status %08h", status));
    end

    // double error: uncorrectable, never free nor a victim
    second = coherent_line(10, 5);
    reg_write(CSR_INJECT_MASK_LO, 32'h0000_0006);
    reg_write(CSR_INJECT_CTRL, 32'h1);
    request_until_forwarded(10, OP_RDS, second, outcome);
    wait_quiet();
    bad_set[second[7:0]] = 1;
    read_set(second[7:0], words);
    bad_way = -1;
    foreach (words[way]) begin
      if (secded::decode(words[way], data) == SECDED_UNCORRECTABLE) begin
        bad_way = way;
        filter.bad[second[7:0]][way] = 1;
      end
    end
    if (bad_way < 0) begin
      fail("no way holds the injected double error");
    end
    snoop_expect(SNP_QUERY, second, SNR_UNCORRECTABLE, "line with a double error");
    reg_read(CSR_ERROR_LOG, value);
    if (!value[0] || value[9:2] != second[7:0]) begin
      fail($sformatf("ERROR_LOG %08h after a double error in set %02h", value, second[7:0]));
    end
    reg_read(CSR_CNT_UNCORRECTABLE, value);
    if (value == 0) begin
      fail("CNT_UNCORRECTABLE did not count the double error");
    end
    reg_read(CSR_CNT_UNCORRECTABLE, status);
    snoop_expect(SNP_QUERY, second, SNR_UNCORRECTABLE, "line with a double error, again");
    reg_read(CSR_CNT_UNCORRECTABLE, value);
    if (value != status + 1) begin
      fail($sformatf("CNT_UNCORRECTABLE went from %0d to %0d over one snoop read", status, value));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      request_until_forwarded(26, OP_RDS, coherent_line_in_set(10, second[7:0], i), outcome);
      wait_quiet();
    end
    filter_check(second[7:0]);

    // single errors planted in each way, at data, check and parity bits
    /* verilator unroll_disable */
    for (int i = 0; i < SF_WAYS; i++) begin
      request_until_forwarded(10, OP_RDS, coherent_line_in_set(10, 8'h78, i), outcome);
    end
    wait_quiet();
    /* verilator unroll_disable */
    for (int way = 0; way < SF_WAYS; way++) begin
      entry = filter.ways[8'h78][way];
      foreach (planted_bits[b]) begin
        table_write(TABLE_SF_WAY0 + way, 8'h78, {64'h0, secded::encode(filter_data(entry)) ^ (64'h1 << planted_bits[b])});
        snoop_check(SNP_QUERY, {entry.tag, 8'h78}, SNR_HIT_S, 4'd10, 3'd1, 0,
                    $sformatf("line with bit %0d of way %0d flipped", planted_bits[b], way));
      end
    end

    // every bit of one way, read back once written back corrected
    entry = filter.ways[8'h78][1];
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      table_write(TABLE_SF_WAY0 + 1, 8'h78, {64'h0, secded::encode(filter_data(entry)) ^ (64'h1 << bit_index)});
      snoop_check(SNP_QUERY, {entry.tag, 8'h78}, SNR_HIT_S, 4'd10, 3'd1, 0,
                  $sformatf("line with bit %0d of way 1 flipped", bit_index));
      wait_cycles(8);
      table_read(TABLE_SF_WAY0 + 1, 8'h78, data_row);
      if (data_row[63:0] !== secded::encode(filter_data(entry))) begin
        fail($sformatf("way 1 with bit %0d flipped was written back as %016h", bit_index, data_row[63:0]));
      end
    end
    wait_cycles(20);
    filter_check(8'h78);
    reg_write(CSR_ERROR_LOG, 32'h3);

    // an allocation into a set of four uncorrectable ways is dropped and counted
    f1_snoops = 0;
    /* verilator unroll_disable */
    for (int way = 0; way < SF_WAYS; way++) begin
      entry = '{tag: 32'h00C0_FFEE + 32'(way), domain: 4'd10, state: SF_STATE_S, count: 3'd1};
      table_write(TABLE_SF_WAY0 + way, 8'h77, {64'h0, secded::encode(filter_data(entry)) ^ (64'h3 << (way * 9))});
      filter.bad[8'h77][way] = 1;
    end
    bad_set[8'h77] = 1;
    reg_write(CSR_ERROR_LOG, 32'h3);
    reg_read(CSR_CNT_DROPPED, value);
    reg_read(CSR_CNT_UNCORRECTABLE, status);
    request_until_forwarded(10, OP_RDS, coherent_line_in_set(10, 8'h77, 7), outcome);
    wait_quiet();
    expect_counter(CSR_CNT_DROPPED, value + 1, "allocation into a set of uncorrectable ways");
    expect_counter(CSR_CNT_UNCORRECTABLE, status + 1, "update read of a set of uncorrectable ways");
    reg_read(CSR_ERROR_LOG, value);
    if (value[11:0] != {2'd0, 8'h77, 2'b01}) begin
      fail($sformatf("ERROR_LOG %08h after reading a set of uncorrectable ways, expected way 0 of set 77", value));
    end
    snoop_check(SNP_QUERY, coherent_line_in_set(10, 8'h77, 7), SNR_UNCORRECTABLE, 0, 0, 0,
                "line of a set of uncorrectable ways");

    // the device gives up the line that the filter could not take
    void'(send_give_up(10, OP_EVC, coherent_line_in_set(10, 8'h77, 7)));
    wait_quiet();
    /* verilator unroll_disable */
    for (int way = 0; way < SF_WAYS; way++) begin
      table_write(TABLE_SF_WAY0 + way, 8'h77, '0);
      filter.bad[8'h77][way] = 0;
    end
    bad_set[8'h77] = 0;
    snoop_check(SNP_QUERY, coherent_line_in_set(10, 8'h77, 7), SNR_MISS, 0, 0, 0, "line of a repaired set");
    reg_write(CSR_ERROR_LOG, 32'h3);
    f1_snoops = 1;

    // a move that meets the double error stops and replays in the old domain
    request_until_forwarded(11, OP_RDS, coherent_line(11, 3), outcome);
    wait_quiet();
    start_move(11, 1);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      keys.push_back(send(11, OP_RD, special_address(LANE_OPEN)));
    end
    finish_move(status);
    if (status[1:0] != MOVE_ERROR) begin
      fail($sformatf("move over an uncorrectable way ended with status %08h", status));
    end
    table_check(0, 8'h10);
    foreach (keys[i]) begin
      wait_outcome(keys[i], outcome);
      if (outcome.reason != OUTCOME_FORWARD || outcome.domain != 11) begin
        fail($sformatf("request held by a failed move: outcome %0d domain %0d", outcome.reason, outcome.domain));
      end
    end
    expect_outcome(send_line(12, OP_WB, coherent_line(12, 6)), REJ_NO_WRITE,
                   "WB of a device moved before a failed move, in its previous domain's granule");

    // the ring repairs the way
    entry = '{tag: second[39:8], domain: 4'd10, state: SF_STATE_S, count: 3'd1};
    table_write(TABLE_SF_WAY0 + bad_way, second[7:0], {64'h0, secded::encode(filter_data(entry))});
    bad_set[second[7:0]] = 0;
    filter.bad[second[7:0]][bad_way] = 0;
    filter.ways[second[7:0]][bad_way] = entry;
    snoop_expect(SNP_QUERY, second, SNR_HIT_S, "repaired line");
    filter_check(second[7:0]);
    reg_write(CSR_ERROR_LOG, 32'h3);
    audit();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // R3 stalls between domains and granules
  // ---------------------------------------------------------------------------

  task automatic test_stalls();
    int          device;
    int          lane;
    logic [3:0]  opcode;
    logic [27:0] keys [$];
    logic [27:0] key;
    logic [39:0] line;
    logic [31:0] status;
    int          waited;
    outcome_t    outcome;
    bring_up();

    // an RDS stalled at R3 for credit sees the walk's back-invalidate of its line
    f1_snoops       = 0;
    request_timeout = 20000;
    line = open_line_in_set(8'hE0, 0);
    request_until_forwarded(5, OP_RDO, line, outcome);
    wait_quiet();
    credit_hold = 1;
    wait_cycles(20);
    /* verilator unroll_disable */
    for (int i = 0; i < int'(credits_granted - credits_spent); i++) begin
      void'(send(1, OP_RD, data_address(1)));
    end
    wait_cycles(100);
    key = send_line(6, OP_RDS, line);
    wait_cycles(40);
    if (outcomes.exists(key) || credits_granted != credits_spent) begin
      fail($sformatf("RDS with no credit left the pipeline, %0d credits", credits_granted - credits_spent));
    end
    start_move(5, 9);

    // The bench sees the walk's back-invalidate only when it leaves, and the
    // RDS may be rejected before that, so the line counts as touched meanwhile.
    line_touched[line] = cycle;
    retry_window       = 8000;
    waited = 0;
    do begin
      reg_read(CSR_MOVE_STATUS, status);
      waited++;
    end while (status[19:8] != SF_SETS && status[1:0] == MOVE_RUNNING && waited < 400);
    if (status[1:0] != MOVE_RUNNING || status[19:8] != SF_SETS) begin
      fail($sformatf("walk under a credit stall: MOVE_STATUS %08h", status));
    end
    credit_hold = 0;
    expect_outcome(key, REJ_RETRY, "RDS stalled for credit while the walk back-invalidated its line");
    retry_window = 160;
    finish_move(status);
    if (status[1:0] != MOVE_DONE || status[31:20] != 1) begin
      fail($sformatf("move of the line's owner under a credit stall: status %08h", status));
    end
    wait_quiet();
    snoop_check(SNP_QUERY, line, SNR_MISS, 0, 0, 0, "line after the walk and the retried RDS");
    request_timeout = 3000;
    f1_snoops       = 1;

    credit_hold = 1;
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      void'(send(i % 64, OP_RD, data_address(i % 16)));
    end
    wait_cycles(200);
    /* verilator unroll_disable */
    for (int gap = 1; gap <= 3; gap++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 60; i++) begin
        device = (i % 2 == 0) ? 64 + random_below(32) : random_below(64);
        lane   = random_below(8);
        opcode = (i % 4 == 3) ? (chance(50) ? OP_RDS : OP_RDO) : 4'(random_below(2));
        if (chance(50)) begin
          keys.push_back(send(device, opcode, special_address(lane)));
        end else begin
          keys.push_back(send(device, opcode, data_address(domain_of_device(device))));
        end
      end
      while (keys.size() > 0) begin
        manual_credits = 1;
        wait_cycles(1 + random_below(gap));
        while (keys.size() > 0 && outcomes.exists(keys[0])) begin
          void'(keys.pop_front());
        end
      end
      wait_cycles(100);
    end

    // a request goes at every credit count that is a power of two
    /* verilator unroll_disable */
    for (int i = 0; i < int'(credits_granted - credits_spent); i++) begin
      void'(send(1, OP_RD, data_address(1)));
    end
    wait_cycles(100);
    /* verilator unroll_disable */
    for (int target = 1; target <= 32; target *= 2) begin
      manual_credits = target - int'(credits_granted - credits_spent);
      wait_cycles(target + 20);
      key = send(1, OP_RD, data_address(1));
      wait_outcome(key, outcome, 40);
      if (outcome.reason != OUTCOME_FORWARD) begin
        fail($sformatf("RD with %0d credits: outcome %0d", target, outcome.reason));
      end
    end
    credit_hold = 0;
    audit();
    check_counters();
    check_clean_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic ring_probe(input bit expect_core_reset);
    logic [3:0]   status;
    logic [127:0] data;
    bit           answered;
    ring_command(RCMD_REG_READ, 0, CSR_ID, '0, status, data, answered);
    if (expect_core_reset && (!answered || status != RSTAT_CORE_RESET)) begin
      fail($sformatf("ring command during a core reset: answered %0d, status %0d", answered, status));
    end
    if (answered && status == RSTAT_OK && data[31:0] != {DAP_ID_CODE, 8'h00, 8'(TRACKER_ENTRIES)}) begin
      fail($sformatf("ID register reads %08h", data[31:0]));
    end
  endtask

  task automatic traffic(input int length);
    snoop_mode  = SNOOP_QUARTER;
    workload_on = 1;
    wait_cycles(length);
  endtask

  task automatic after_core_reset();
    longint disabled_before;
    disabled_before = count_rejected[REJ_DISABLED];
    wait (!in_reset);
    wait_ready();
    wait_cycles(30);
    if (count_rejected[REJ_DISABLED] == disabled_before) begin
      fail("no request was rejected DISABLED after a core reset");
    end
    enable_block(1);
  endtask

  task automatic test_resets();
    bring_up();

    // core reset alone, at its minimum length, in mid-traffic
    traffic(3000);
    ring_tolerant = 1;
    fork
      ring_probe(0);
      begin
        wait_cycles(random_below(40));
        core_reset(RESET_NS);
      end
    join
    ring_tolerant = 0;
    after_core_reset();
    traffic(2000);

    // ring reads of the filter wait for slots that the traffic leaves
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      filter_check(random_below(SF_SETS));
    end

    // ring reset alone, at its minimum length, in mid-traffic
    ring_tolerant = 1;
    fork
      ring_probe(0);
      begin
        /* verilator unroll_disable */
        repeat (1 + random_below(12)) @(posedge ring_clk);
        ring_reset(RESET_NS);
      end
    join
    ring_probe(0);
    ring_tolerant = 0;
    wait_cycles(200);
    reg_check(CSR_CONTROL);
    traffic(1000);

    // a ring command while the core is in reset
    fork
      core_reset(400.0);
      begin
        wait (in_reset);
        wait_cycles(40);
        ring_probe(1);
      end
    join
    after_core_reset();
    traffic(1500);

    // both resets together
    ring_tolerant = 1;
    fork
      core_reset(RESET_NS);
      ring_reset(RESET_NS);
    join
    wait_cycles(4);
    ring_tolerant = 0;
    after_core_reset();
    traffic(2000);
    workload_on = 0;
    snoop_mode  = SNOOP_QUEUED;
    audit();
    check_counters();
    check_clean_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in each cycle of a ring-to-core table write (DR-7)
  // ---------------------------------------------------------------------------

  task automatic test_ring_resets();
    logic [127:0] old_row;
    logic [127:0] new_row;
    logic [127:0] data;
    logic [127:0] took_data;
    logic [3:0]   status;
    bit           answered;
    int           took [2];
    bring_up();
    old_row = {random32(), random32(), random32(), random32()};
    table_write(0, 8'h30, old_row);
    took = '{0, 0};
    /* verilator unroll_disable */
    for (int core = 0; core < 2; core++) begin
      /* verilator unroll_disable */
      for (int offset = 0; offset < 28; offset++) begin
        new_row = {random32(), random32(), random32(), random32()};
        ring_tolerant = 1;
        fork
          ring_command(RCMD_TABLE_WRITE, 0, 8'h30, new_row, status, data, answered, RING_NODE_ID_DEFAULT, 80);
          begin
            /* verilator unroll_disable */
            repeat (offset) @(posedge ring_clk);
            if (core == 1) begin
              #(real'(random_below(5000)) / 1000.0);
              core_reset(RESET_NS);
            end else begin
              ring_reset(RESET_NS);
            end
          end
        join
        if (core == 1) begin
          wait (!in_reset);
          wait_ready();
          if (!answered) begin
            fail($sformatf("table write met by a core reset %0d ring cycles in was never answered", offset));
          end
        end
        /* verilator unroll_disable */
        repeat (4) @(posedge ring_clk);
        ring_frames.delete();
        ring_tolerant = 0;
        table_read(0, 8'h30, data);
        if (core == 1 && answered && status == RSTAT_OK && data !== new_row) begin
          fail($sformatf("table write answered OK across a core reset, but the row reads %032h", data));
        end
        if (answered && !(status inside {RSTAT_OK, RSTAT_CORE_RESET})) begin
          fail($sformatf("table write across a reset answered status %0d", status));
        end
        if (data === new_row) begin
          took[1]++;
          old_row = new_row;
        end else if (data === old_row) begin
          took[0]++;
        end else begin
          fail($sformatf("reset %0d ring cycles into a table write left row %032h, neither old %032h nor new %032h",
                         offset, data, old_row, new_row));
          old_row = data;
        end
        tables.write_row(0, 8'h30, old_row);
      end
      $display("%s reset sweep: %0d writes kept the old row, %0d wrote the new one", core ? "core" : "ring",
               took[0], took[1]);
      took = '{0, 0};
    end
    enable_block(1);

    // a filter write that waits behind snoops keeps its own data across a ring reset
    old_row = '0;
    new_row = {64'h0, secded::encode(filter_data('{tag: random32(), domain: 4'd3, state: SF_STATE_S, count: 3'd1}))};
    data    = {64'h0, secded::encode(filter_data('{tag: random32(), domain: 4'd5, state: SF_STATE_E, count: 3'd1}))};
    /* verilator unroll_disable */
    for (int k = 0; k < 400; k++) begin
      issue_snoop(SNP_QUERY, coherent_line(random_below(16), random_below(64)));
    end
    wait_cycles(8);
    ring_tolerant = 1;
    fork
      ring_command(RCMD_TABLE_WRITE, TABLE_SF_WAY0, 8'h42, new_row, status, took_data, answered, RING_NODE_ID_DEFAULT, 80);
      begin
        /* verilator unroll_disable */
        repeat (12) @(posedge ring_clk);
        ring_reset(RESET_NS);
      end
    join
    /* verilator unroll_disable */
    repeat (4) @(posedge ring_clk);
    ring_frames.delete();
    ring_tolerant = 0;
    table_write(TABLE_SF_WAY0 + 1, 8'h43, data);
    wait_snoops();
    table_read(TABLE_SF_WAY0, 8'h42, took_data);
    if (took_data !== new_row && took_data !== old_row) begin
      fail($sformatf("filter write across a ring reset left %016h, neither %016h nor %016h", took_data[63:0],
                     new_row[63:0], old_row[63:0]));
    end
    table_write(TABLE_SF_WAY0, 8'h42, '0);
    table_write(TABLE_SF_WAY0 + 1, 8'h43, '0);

    /* verilator unroll_disable */
    for (int i = 0; i < 200; i++) begin
      void'(send(random_below(64), OP_RD, data_address(random_below(16))));
    end
    audit();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // One process a run keeps each compiled coroutine small

  initial begin : run_workload
    #1;
    if (test_name == "workload") begin
      cycle_limit = 60000;
      test_workload();
      finish_run();
    end
  end

  initial begin : run_snoop_latency
    #1;
    if (test_name == "snoop_latency") begin
      cycle_limit = 60000;
      test_snoop_latency();
      finish_run();
    end
  end

  initial begin : run_permissions
    #1;
    if (test_name == "permissions") begin
      cycle_limit = 60000;
      test_permissions();
      finish_run();
    end
  end

  initial begin : run_conflicts
    #1;
    if (test_name == "conflicts") begin
      cycle_limit = 80000;
      test_conflicts();
      finish_run();
    end
  end

  initial begin : run_filter
    #1;
    if (test_name == "filter") begin
      cycle_limit = 80000;
      test_filter();
      finish_run();
    end
  end

  initial begin : run_move
    #1;
    if (test_name == "move") begin
      cycle_limit = 120000;
      test_move();
      finish_run();
    end
  end

  initial begin : run_snoop_storm
    #1;
    if (test_name == "snoop_storm") begin
      cycle_limit = 80000;
      test_snoop_storm();
      finish_run();
    end
  end

  initial begin : run_errors
    #1;
    if (test_name == "errors") begin
      cycle_limit = 120000;
      test_errors();
      finish_run();
    end
  end

  initial begin : run_stalls
    #1;
    if (test_name == "stalls") begin
      cycle_limit = 40000;
      test_stalls();
      finish_run();
    end
  end

  initial begin : run_resets
    #1;
    if (test_name == "resets") begin
      cycle_limit = 60000;
      test_resets();
      finish_run();
    end
  end

  initial begin : run_ring_resets
    #1;
    if (test_name == "ring_resets") begin
      cycle_limit = 80000;
      test_ring_resets();
      finish_run();
    end
  end
