// =============================================================================
// write_wait_tb.sv
// Queued filter writes under a snoop every cycle
// =============================================================================

`timescale 1ns/1ps

module write_wait_tb;

  import dap_pkg::*;

  localparam real         RESET_NS      = 40.0;
  localparam logic [7:0]  BUS           = 8'd30;
  localparam logic [3:0]  OLD_DOMAIN    = 4'd1;
  localparam logic [3:0]  SHARED_DOMAIN = 4'd2;
  localparam logic [3:0]  NEW_DOMAIN    = 4'd6;
  localparam logic [39:0] MOVED_LINE    = 40'h00_0004_B400;
  localparam longint      ROUND_TRIP    = 40;
  localparam int          CREDITS       = 16;
  localparam int          FORWARD       = 0;

  // Waits in clk cycles, the ring answer in ring_clk cycles
  localparam int     READY_CYCLES   = SF_SETS + 200;
  localparam int     ANSWER_CYCLES  = 200;
  localparam int     OUTCOME_CYCLES = 200;
  localparam int     DRAIN_CYCLES   = 400;
  localparam int     TRIES          = 10;
  localparam longint CALM_CYCLES    = 200;
  localparam longint SECOND_START   = 200;
  localparam longint SECOND_GAP     = 100;

  // The steps of this move sum to about 1,140 cycles by the specification's
  // move length with both round trips at 40 cycles: 4 + 6 + 43 + 8 + 1,024
  // + 50 + 5, the walk taking one slot in four. The limit adds a
  // MOVE_STATUS poll of about 70 cycles and rounds up, so that neither the
  // phase of the polls nor the grade's slower ring answers can fail a move
  // that keeps that pace.
  localparam longint MOVE_LIMIT = 2000;

  // The walk takes one slot in four while it runs, and the three updates
  // and the walk's one free take a few more, so the snoops keep more than
  // 700 slots in 1,000 over the storm.
  localparam int SNOOP_RATE_MIN = 700;

  real period_ns;
  real ring_period_ns;
  int  seed;
  int  errors;
  bit  second_done;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         rp_req_valid;
  logic         rp_req_ready;
  logic [127:0] rp_req_hdr;
  logic         rp_rej_valid;
  logic [31:0]  rp_rej_data;
  logic         fab_req_valid;
  logic [127:0] fab_req_hdr;
  logic [3:0]   fab_req_domain;
  logic [6:0]   fab_req_tid;
  logic         fab_req_credit;
  logic         fab_cpl_valid;
  logic [15:0]  fab_cpl_data;
  logic         snp_req_valid;
  logic         snp_req_ready;
  logic [63:0]  snp_req_data;
  logic         snp_rsp_valid;
  logic [31:0]  snp_rsp_data;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [8:0]   scan_out;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks and failures
  // ===========================================================================

  int unsigned random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    period_ns      = 1.25;
    ring_period_ns = 5.0;
    seed           = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_01B3);
    repeat (4) void'(random32());
    clk      = 1'b0;
    ring_clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.1 + real'(random32() % 4800) / 1000.0);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  function automatic void fail(string text);
    errors++;
    $error("write_wait_tb: %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin : watchdog
    #(50000.0);
    fail("watchdog: the run passed 50 us");
    $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  end

  longint cycle;

  // Outputs are judged from the end of the first reset on
  bit watching;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // ===========================================================================
  // Root port
  // ===========================================================================

  // Inputs change at the falling clk edge, away from the gated clocks' edges
  logic [127:0] request_queue [$];
  logic [127:0] sent_header [logic [11:0]];
  logic [3:0]   expected_domain [logic [11:0]];
  int           outcome [logic [11:0]];
  longint       outcome_cycle [logic [11:0]];
  logic [11:0]  next_tag;

  always @(negedge clk) begin
    rp_req_valid = request_queue.size() > 0;
    rp_req_hdr   = (request_queue.size() > 0) ? request_queue[0] : '0;
  end

  always @(posedge clk) begin
    if (rp_req_valid === 1'b1 && rp_req_ready === 1'b1) begin
      void'(request_queue.pop_front());
    end
    if (watching && rp_rej_valid === 1'b1) begin
      on_reject(rp_rej_data);
    end
  end

  function automatic void on_reject(logic [31:0] data);
    logic [11:0] tag;
    tag = data[REJ_TAG_MSB:REJ_TAG_LSB];
    if (!sent_header.exists(tag) || outcome.exists(tag)) begin
      fail($sformatf("reject %08h matches no open request", data));
      return;
    end
    if (data[REJ_RID_MSB:REJ_RID_LSB] !== sent_header[tag][HDR_RID_MSB:HDR_RID_LSB]) begin
      fail($sformatf("reject %08h carries another requester than its request", data));
    end
    outcome[tag]       = int'(data[REJ_REASON_MSB:REJ_REASON_LSB]);
    outcome_cycle[tag] = cycle;
  endfunction

  function automatic logic [11:0] send_rds(logic [4:0] device, logic [39:0] line, logic [3:0] domain);
    logic [127:0] header;
    logic [11:0]  tag;
    tag = next_tag;
    next_tag++;
    header                                  = '0;
    header[HDR_BUS_MSB:HDR_BUS_LSB]         = BUS;
    header[HDR_DEVICE_MSB:HDR_DEVICE_LSB]   = device;
    header[HDR_OPCODE_MSB:HDR_OPCODE_LSB]   = OP_RDS;
    header[HDR_TAG_MSB:HDR_TAG_LSB]         = tag;
    header[HDR_ADDR_MSB:HDR_ADDR_LSB]       = {line, 6'h00};
    sent_header[tag]     = header;
    expected_domain[tag] = domain;
    request_queue.push_back(header);
    return tag;
  endfunction

  task automatic wait_outcome(input logic [11:0] tag, output int result);
    int waited;
    waited = 0;
    while (!outcome.exists(tag) && waited < OUTCOME_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    result = -1;
    if (outcome.exists(tag)) begin
      result = outcome[tag];
    end else begin
      fail($sformatf("RDS %032h has no outcome after %0d cycles", sent_header[tag], OUTCOME_CYCLES));
    end
  endtask

  // ===========================================================================
  // Fabric
  // ===========================================================================

  // Credits come back as the fabric samples requests, and each request and
  // back-invalidate completes ROUND_TRIP cycles after it was sampled.
  typedef struct {
    logic [6:0] tid;
    longint     due;
  } completion_t;

  completion_t completions [$];
  int          credits_owed;
  bit          fabric_on;
  int          back_invalidates;
  int          back_invalidates_done;

  always @(negedge clk) begin
    fab_req_credit = 1'b0;
    if (fabric_on && credits_owed > 0) begin
      fab_req_credit = 1'b1;
      credits_owed--;
    end
    fab_cpl_valid = 1'b0;
    fab_cpl_data  = '0;
    if (completions.size() > 0 && completions[0].due <= cycle + 1) begin
      fab_cpl_valid = 1'b1;
      fab_cpl_data  = {completions[0].tid, 8'h00, 1'b0};
      if (completions[0].tid >= 7'(BI_TID_BASE)) begin
        back_invalidates_done++;
      end
      void'(completions.pop_front());
    end
  end

  always @(posedge clk) begin
    if (watching && fab_req_valid === 1'b1) begin
      credits_owed++;
      completions.push_back('{tid: fab_req_tid, due: cycle + ROUND_TRIP});
      if (fab_req_tid >= 7'(BI_TID_BASE)) begin
        on_back_invalidate();
      end else begin
        on_forward();
      end
    end
  end

  function automatic void on_forward();
    logic [11:0] tag;
    tag = fab_req_hdr[HDR_TAG_MSB:HDR_TAG_LSB];
    if (!sent_header.exists(tag) || outcome.exists(tag) || fab_req_hdr !== sent_header[tag]) begin
      fail($sformatf("forwarded header %032h matches no open request", fab_req_hdr));
      return;
    end
    if (fab_req_domain !== expected_domain[tag]) begin
      fail($sformatf("RDS of device %0d forwarded in domain %0d, expected %0d",
                     fab_req_hdr[HDR_DEVICE_MSB:HDR_DEVICE_LSB], fab_req_domain, expected_domain[tag]));
    end
    outcome[tag]       = FORWARD;
    outcome_cycle[tag] = cycle;
  endfunction

  function automatic void on_back_invalidate();
    logic [127:0] expected;
    expected                                = '0;
    expected[HDR_OPCODE_MSB:HDR_OPCODE_LSB] = OP_BINV;
    expected[HDR_LINE_MSB:HDR_LINE_LSB]     = MOVED_LINE;
    back_invalidates++;
    if (fab_req_hdr !== expected || fab_req_domain !== OLD_DOMAIN) begin
      fail($sformatf("back-invalidate %032h to domain %0d, expected line %010h to domain %0d", fab_req_hdr,
                     fab_req_domain, MOVED_LINE, OLD_DOMAIN));
    end
  endfunction

  // ===========================================================================
  // Home agent
  // ===========================================================================

  // Every snoop is a QUERY of a random tag in sets 128 to 255, which no
  // request of the bench touches, so every answer must be a clean MISS.
  bit          storm_on;
  logic [63:0] snoop_word;
  logic [11:0] snoop_flight [$];
  longint      storm_cycles;
  longint      snoops_taken;
  longint      snoops_answered;
  int          snoop_gap;
  int          longest_gap;
  longint      bad_answers;

  function automatic logic [63:0] next_snoop(logic [11:0] id);
    return {id, SNP_QUERY, 10'h000, random32(), 1'b1, 7'(random32())};
  endfunction

  always @(negedge clk) begin
    snp_req_valid = storm_on;
    snp_req_data  = storm_on ? snoop_word : '0;
  end

  always @(posedge clk) begin
    if (snp_req_valid === 1'b1) begin
      storm_cycles++;
      if (snp_req_ready === 1'b1) begin
        snoop_flight.push_back(snoop_word[SNP_ID_MSB:SNP_ID_LSB]);
        snoops_taken++;
        snoop_word = next_snoop(snoop_word[SNP_ID_MSB:SNP_ID_LSB] + 12'd1);
        snoop_gap  = 0;
      end else begin
        snoop_gap++;
        longest_gap = (snoop_gap > longest_gap) ? snoop_gap : longest_gap;
      end
    end
    if (watching && snp_rsp_valid === 1'b1) begin
      on_snoop_answer(snp_rsp_data);
    end
  end

  // An answer with no snoop in flight is wrong. Wrong answers are reported
  // five times at most, and the rest are counted.
  function automatic void on_snoop_answer(logic [31:0] data);
    logic [11:0] id;
    snoops_answered++;
    id = 'x;
    if (snoop_flight.size() > 0) begin
      id = snoop_flight.pop_front();
    end
    if (data[RSP_ID_MSB:RSP_ID_LSB] !== id || data[19:0] !== 20'h0) begin
      bad_answers++;
      if (bad_answers <= 5) begin
        fail($sformatf("snoop answer %08h, expected a MISS of snoop %03h", data, id));
      end
    end
  endfunction

  // ===========================================================================
  // Ring master
  // ===========================================================================

  logic [7:0]   sequence_number;
  logic [31:0]  answer_words [$];
  logic [159:0] answers [$];
  longint       command_sent;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      answer_words.delete();
    end else if (ring_out_valid === 1'b1) begin
      answer_words.push_back(ring_out_data);
      if (answer_words.size() == 5) begin
        answers.push_back({answer_words[4], answer_words[3], answer_words[2], answer_words[1], answer_words[0]});
        answer_words.delete();
      end
    end
  end

  task automatic command(input logic [2:0] code, input logic [3:0] table_select, input logic [7:0] address,
                         input logic [127:0] data, output logic [127:0] read_data);
    logic [31:0] header;
    int          waited;
    sequence_number++;
    header = {RING_NODE_ID_DEFAULT, 1'b0, code, 4'h0, table_select, address, sequence_number};
    answers.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    for (int word = 0; word < 4; word++) begin
      @(negedge ring_clk);
      ring_in_data = data[32 * word +: 32];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    command_sent  = cycle;
    waited = 0;
    while (answers.size() == 0 && waited < ANSWER_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    read_data = '0;
    if (answers.size() == 0) begin
      fail($sformatf("no answer to ring command %08h", header));
      return;
    end
    if (answers[0][31:24] != {header[31:28], 1'b1, header[26:24]} || answers[0][19:0] != header[19:0]
        || answers[0][RF_STATUS_MSB:RF_STATUS_LSB] != RSTAT_OK) begin
      fail($sformatf("ring command %08h answered %08h", header, answers[0][31:0]));
    end
    read_data = answers[0][159:32];
    void'(answers.pop_front());
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [127:0] read_data;
    command(RCMD_REG_WRITE, TABLE_DEVTAB, address, {96'h0, value}, read_data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [127:0] read_data;
    command(RCMD_REG_READ, TABLE_DEVTAB, address, '0, read_data);
    value = read_data[31:0];
  endtask

  // ===========================================================================
  // Scenario
  // ===========================================================================

  // Device 0 of the bus in the old domain and devices 1 to 31 in the shared
  // one. Both lines lie in mask row 0, every lane of which is open.
  function automatic logic [127:0] bus_row(logic [3:0] first_domain);
    logic [127:0] row;
    for (int device = 0; device < 32; device++) begin
      row[4 * device +: 4] = (device == 0) ? first_domain : SHARED_DOMAIN;
    end
    return row;
  endfunction

  task automatic bring_up();
    int           waited;
    logic [127:0] read_data;
    #(RESET_NS + 5.0);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    watching   = 1'b1;
    waited = 0;
    while (!(rp_req_ready === 1'b1 && snp_req_ready === 1'b1) && waited < READY_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= READY_CYCLES) begin
      fail($sformatf("the ports were not ready %0d cycles after reset", READY_CYCLES));
    end
    fabric_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    command(RCMD_TABLE_WRITE, TABLE_DEVTAB, BUS, bus_row(OLD_DOMAIN), read_data);
    command(RCMD_TABLE_WRITE, TABLE_RMASK, 8'h00, '1, read_data);
    command(RCMD_TABLE_WRITE, TABLE_WMASK, 8'h00, '1, read_data);
    reg_write(CSR_CONTROL, 32'h1);
  endtask

  longint move_written;
  int     move_cycles;
  int     move_polls;

  // The move is done at the answer of the first poll that reads done, so
  // its length is late by up to one poll.
  task automatic run_move();
    logic [31:0]  status;
    logic [127:0] read_data;
    reg_write(CSR_MOVE, {12'h0, NEW_DOMAIN, 3'b0, 5'd0, BUS});
    move_written = command_sent;
    move_polls   = 0;
    do begin
      reg_read(CSR_MOVE_STATUS, status);
      move_polls++;
    end while (status[1:0] == MOVE_RUNNING && cycle - move_written <= MOVE_LIMIT);
    move_cycles = int'(cycle - move_written);

    if (status[1:0] == MOVE_RUNNING) begin
      fail($sformatf("move not done within %0d cycles, MOVE_STATUS %08h after %0d polls", MOVE_LIMIT, status,
                     move_polls));
    end else if (status !== {12'd1, 12'(SF_SETS), 1'b0, 3'd0, 2'b0, MOVE_DONE}) begin
      fail($sformatf("move ended after %0d cycles with MOVE_STATUS %08h, expected done, %0d sets and one back-invalidate",
                     move_cycles, status, SF_SETS));
    end else begin
      $display("write_wait_tb: move done after %0d cycles, MOVE_STATUS %08h after %0d polls", move_cycles, status,
               move_polls);
    end
    if (back_invalidates != 1 || back_invalidates_done != 1) begin
      fail($sformatf("the fabric saw %0d back-invalidates and completed %0d, expected one of line %010h",
                     back_invalidates, back_invalidates_done, MOVED_LINE));
    end
    command(RCMD_TABLE_READ, TABLE_DEVTAB, BUS, '0, read_data);
    if (read_data !== bus_row(NEW_DOMAIN)) begin
      fail($sformatf("device table row %02h reads %032h after the move", BUS, read_data));
    end
  endtask

  // A second RDS of the shared line some hundred cycles after the first one
  // completed. By then the first one's update has long been written
  // (interface, section 9.1), so it must be forwarded at its first try.
  task automatic run_second_rds(input logic [39:0] line);
    logic [11:0] tag;
    int          result;
    int          tries;
    longint      first_done;
    while (move_written == 0) begin
      @(posedge clk);
    end
    wait_until(move_written + SECOND_START);
    tag = send_rds(5'd1, line, SHARED_DOMAIN);
    wait_outcome(tag, result);
    if (result != FORWARD) begin
      fail($sformatf("first RDS of line %010h has outcome %0d, expected a forward", line, result));
      return;
    end
    first_done = outcome_cycle[tag] + ROUND_TRIP;
    wait_until(first_done + SECOND_GAP);

    tries = 0;
    do begin
      if (tries > 0) begin
        wait_until(cycle + SECOND_GAP);
      end
      tries++;
      tag = send_rds(5'd2, line, SHARED_DOMAIN);
      wait_outcome(tag, result);
    end while (result == int'(REJ_RETRY) && tries < TRIES);

    if (result == FORWARD) begin
      $display("write_wait_tb: second RDS forwarded after %0d tries, %0d cycles after the first one's completion",
               tries, outcome_cycle[tag] - first_done);
    end
    if (result == int'(REJ_RETRY)) begin
      fail($sformatf("second RDS of line %010h rejected RETRY at each of %0d tries, %0d cycles apart", line, tries,
                     SECOND_GAP));
    end else if (result != FORWARD) begin
      fail($sformatf("second RDS of line %010h has outcome %0d at try %0d", line, result, tries));
    end else if (tries != 1) begin
      fail($sformatf("second RDS of line %010h rejected RETRY before its forward at try %0d", line, tries));
    end
  endtask

  initial begin : run
    logic [39:0] shared_line;
    logic [11:0] tag;
    int          result;
    longint      storm_start;
    longint      calm_taken;
    int          waited;

    errors                = 0;
    cycle                 = 0;
    watching              = 1'b0;
    rst_n                 = 1'b0;
    ring_rst_n            = 1'b0;
    ring_in_valid         = 1'b0;
    ring_in_data          = '0;
    rp_req_valid          = 1'b0;
    rp_req_hdr            = '0;
    fab_req_credit        = 1'b0;
    fab_cpl_valid         = 1'b0;
    fab_cpl_data          = '0;
    snp_req_valid         = 1'b0;
    snp_req_data          = '0;
    next_tag              = '0;
    sequence_number       = '0;
    command_sent          = 0;
    credits_owed          = CREDITS;
    fabric_on             = 1'b0;
    back_invalidates      = 0;
    back_invalidates_done = 0;
    storm_on              = 1'b0;
    snoop_word            = '0;
    storm_cycles          = 0;
    snoops_taken          = 0;
    snoops_answered       = 0;
    snoop_gap             = 0;
    longest_gap           = 0;
    bad_answers           = 0;
    move_written          = 0;
    move_cycles           = 0;
    move_polls            = 0;
    #1;
    snoop_word  = next_snoop(12'h000);
    shared_line = {8'h00, random32() & 32'hFFFF_FF7F};
    if (shared_line == MOVED_LINE) begin
      shared_line[8] = ~shared_line[8];
    end
    $display("write_wait_tb: seed %0d, core period %0.3f ns, line %010h of set %0d shared by devices 1 and 2", seed,
             period_ns, shared_line, shared_line[7:0]);
    bring_up();

    // storm alone
    @(negedge clk);
    storm_on    = 1'b1;
    storm_start = cycle;
    wait_until(storm_start + CALM_CYCLES);
    calm_taken = snoops_taken;
    if (calm_taken != CALM_CYCLES) begin
      fail($sformatf("%0d snoops taken in the first %0d cycles of the storm", calm_taken, CALM_CYCLES));
    end

    // the allocation, the move and the shared line
    tag = send_rds(5'd0, MOVED_LINE, OLD_DOMAIN);
    wait_outcome(tag, result);
    if (result != FORWARD) begin
      fail($sformatf("RDS of line %010h has outcome %0d, expected a forward", MOVED_LINE, result));
    end
    fork
      begin
        run_second_rds(shared_line);
        second_done = 1'b1;
      end
    join_none
    run_move();
    wait (second_done);

    // storm end and drain
    @(negedge clk);
    storm_on = 1'b0;
    waited = 0;
    while ((snoop_flight.size() > 0 || completions.size() > 0 || request_queue.size() > 0) && waited < DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (snoop_flight.size() > 0 || snoops_answered != snoops_taken) begin
      fail($sformatf("%0d snoops taken, %0d answered", snoops_taken, snoops_answered));
    end
    if (bad_answers > 5) begin
      fail($sformatf("%0d more snoop answers were wrong", bad_answers - 5));
    end
    if (snoops_taken * 1000 < storm_cycles * SNOOP_RATE_MIN) begin
      fail($sformatf("%0d snoops taken in %0d cycles of the storm", snoops_taken, storm_cycles));
    end
    $display("write_wait_tb: %0d snoops taken in %0d cycles, %0d answered MISS, longest wait %0d cycles",
             snoops_taken, storm_cycles, snoops_answered - bad_answers, longest_gap);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failed checks)", errors);
    end
    $finish;
  end

endmodule
