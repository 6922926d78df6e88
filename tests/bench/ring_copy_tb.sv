// =============================================================================
// ring_copy_tb.sv
// Ring command copy held across a ring reset
// =============================================================================

`timescale 1ns/1ps

module ring_copy_tb;

  import dap_pkg::*;

  localparam real RESET_NS      = 40.0;
  localparam int  ANSWER_CYCLES = 200;
  localparam int  CASES         = 4;

  real period_ns;
  real ring_period_ns;
  int  seed;
  int  errors;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
  logic         rp_req_ready;
  logic         rp_rej_valid;
  logic [31:0]  rp_rej_data;
  logic         fab_req_valid;
  logic [127:0] fab_req_hdr;
  logic [3:0]   fab_req_domain;
  logic [6:0]   fab_req_tid;
  logic         snp_req_ready;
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
    .rp_req_valid   (1'b0),
    .rp_req_ready   (rp_req_ready),
    .rp_req_hdr     (128'h0),
    .rp_rej_valid   (rp_rej_valid),
    .rp_rej_data    (rp_rej_data),
    .fab_req_valid  (fab_req_valid),
    .fab_req_hdr    (fab_req_hdr),
    .fab_req_domain (fab_req_domain),
    .fab_req_tid    (fab_req_tid),
    .fab_req_credit (1'b0),
    .fab_cpl_valid  (1'b0),
    .fab_cpl_data   (16'h0),
    .snp_req_valid  (1'b0),
    .snp_req_ready  (snp_req_ready),
    .snp_req_data   (64'h0),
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

  initial begin
    period_ns      = 1.25;
    ring_period_ns = 5.0;
    seed           = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    clk      = 1'b0;
    ring_clk = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.3);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  function automatic void fail(string text);
    errors++;
    $error("ring_copy_tb: %0.3f ns: %s", $realtime, text);
  endfunction

  int unsigned random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin : watchdog
    #(200000.0);
    fail("watchdog: the run passed 200 us");
    $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  end

  // ===========================================================================
  // Ring master
  // ===========================================================================

  logic [7:0]   sequence_number;
  logic [31:0]  answer_words [$];
  logic [159:0] answers [$];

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

  task automatic send_frame(input logic [2:0] command, input logic [3:0] table_select, input logic [7:0] address,
                            input logic [127:0] data, output logic [31:0] header);
    sequence_number++;
    header = {RING_NODE_ID_DEFAULT, 1'b0, command, 4'h0, table_select, address, sequence_number};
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
  endtask

  task automatic wait_answer(input logic [31:0] header, output logic [3:0] status, output logic [127:0] data);
    int waited;
    waited = 0;
    while (answers.size() == 0 && waited < ANSWER_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    status = 4'hF;
    data   = '0;
    if (answers.size() == 0) begin
      fail($sformatf("no answer to ring command %08h", header));
      return;
    end
    if (answers[0][31:28] != header[31:28] || !answers[0][RF_ANSWER] || answers[0][26:24] != header[26:24]
        || answers[0][19:0] != header[19:0]) begin
      fail($sformatf("ring answer %08h does not match command %08h", answers[0][31:0], header));
    end
    status = answers[0][RF_STATUS_MSB:RF_STATUS_LSB];
    data   = answers[0][159:32];
    void'(answers.pop_front());
  endtask

  task automatic command(input logic [2:0] code, input logic [3:0] table_select, input logic [7:0] address,
                         input logic [127:0] data, output logic [127:0] read_data);
    logic [31:0] header;
    logic [3:0]  status;
    send_frame(code, table_select, address, data, header);
    wait_answer(header, status, read_data);
    if (status != RSTAT_OK) begin
      fail($sformatf("ring command %08h answered status %0d", header, status));
    end
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // A way write taken by the core just after a core reset waits for the
  // filter's initialization, 256 cycles. A ring reset at its minimum length
  // and the next frame for this node then refill the node's staging while
  // the write still waits, and the write must keep the words that the core
  // took with it.
  task automatic held_write(input int index);
    logic [7:0]   row;
    logic [7:0]   other_row;
    logic [3:0]   way;
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] read_data;
    logic [31:0]  header;
    row       = 8'(random32());
    other_row = row ^ 8'h01;
    way       = 4'(random32() % 4);
    first     = {64'h0, random32(), random32()};
    second    = {64'h0, ~first[63:32], ~first[31:0]};

    // core reset alone, then the write as soon as the core is out of it
    @(posedge clk);
    rst_n = 1'b0;
    #(RESET_NS + 2.0);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    send_frame(RCMD_TABLE_WRITE, TABLE_SF_WAY0 + way, row, first, header);

    // ring reset while the write waits, and the next command at once
    repeat (3) @(posedge ring_clk);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    answers.delete();
    command(RCMD_TABLE_WRITE, TABLE_SF_WAY0 + ((way + 1) % 4), other_row, second, read_data);

    command(RCMD_TABLE_READ, TABLE_SF_WAY0 + way, row, '0, read_data);
    if (read_data[63:0] !== first[63:0]) begin
      fail($sformatf("case %0d: way %0d row %02h reads %016h, written %016h before the ring reset", index, way, row,
                     read_data[63:0], first[63:0]));
    end
    command(RCMD_TABLE_READ, TABLE_SF_WAY0 + ((way + 1) % 4), other_row, '0, read_data);
    if (read_data[63:0] !== second[63:0]) begin
      fail($sformatf("case %0d: way %0d row %02h reads %016h, written %016h after the ring reset", index,
                     (way + 1) % 4, other_row, read_data[63:0], second[63:0]));
    end
  endtask

  initial begin : run
    errors          = 0;
    sequence_number = 0;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    #1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    #(RESET_NS + 5.0);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;
    repeat (8) @(posedge ring_clk);
    for (int index = 0; index < CASES; index++) begin
      held_write(index);
    end
    if (errors == 0) begin
      $display("ring_copy_tb: %0d way writes kept their words across a ring reset", CASES);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failed checks)", errors);
    end
    $finish;
  end

endmodule
