// =============================================================================
// filter_tb.sv
// Snoop filter alone under random legal traffic
// =============================================================================

`timescale 1ns/1ps

module filter_tb;

  import dap_pkg::*;

  localparam int          RUN_CYCLES    = 400000;
  localparam int          DRAIN_CYCLES  = 2000;
  localparam int          LATENCY_LIMIT = 6;
  localparam int          REPORT_LIMIT  = 10;
  localparam logic [3:0]  OLD_DOMAIN    = 4'd9;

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
  logic                    sf_req_valid;
  logic [1:0]              sf_req_way;
  logic [7:0]              sf_req_row;
  logic                    sf_req_taken;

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
    .walk_error              (),
    .walk_step               (),
    .sf_req_valid            (sf_req_valid),
    .sf_req_write            (1'b0),
    .sf_req_way              (sf_req_way),
    .sf_req_row              (sf_req_row),
    .sf_req_data             (64'd0),
    .sf_req_taken            (sf_req_taken),
    .sf_rsp_valid            (),
    .sf_rsp_data             (),
    .inject_arm              (1'b0),
    .inject_mask             (64'd0),
    .inject_done             (),
    .event_corrected         (),
    .event_uncorrectable     (),
    .event_alloc_dropped     (),
    .error_log_valid         (),
    .error_log_uncorrectable (),
    .error_log_set           (),
    .error_log_way           ()
  );

  // ===========================================================================
  // State of the surroundings
  // ===========================================================================

  typedef struct {
    logic [11:0]           id;
    logic [1:0]            kind;
    logic [LINE_WIDTH-1:0] line;
    longint                accepted;
    bit                    lone;
  } snoop_t;

  typedef struct {
    longint                due;
    bit                    release_op;
    bit                    drop;
    logic [3:0]            opcode;
    logic [3:0]            domain;
    logic [LINE_WIDTH-1:0] line;
  } update_t;

  longint      edge_count;
  bit          running;
  bit          completed;
  int          errors;

  // Snoops in the port queue, then between their slot and response
  snoop_t      port [$];
  snoop_t      flight [$];
  logic [11:0] next_id;
  logic [3:0]  take_history;
  int          burst_left;

  // Back-invalidate entries, as the tracker holds them
  bit          bi_busy [BI_ENTRIES];
  bit          bi_walk [BI_ENTRIES];
  longint      bi_until [BI_ENTRIES];

  update_t     updates [$];

  // Figures
  longint      snoops;
  longint      lone_snoops;
  longint      lone_late;
  longint      lone_worst;
  longint      worst;
  longint      lone_by_latency [LATENCY_LIMIT+2];

  function automatic int below(int bound);
    return (bound <= 1) ? 0 : int'($urandom % unsigned'(bound));
  endfunction

  // Few tags and every set, so lines hit and sets fill
  function automatic logic [LINE_WIDTH-1:0] random_line();
    logic [LINE_WIDTH-1:0] line;
    line       = '0;
    line[39:8] = 32'(below(24));
    line[7:0]  = 8'(below(SF_SETS));
    return line;
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    edge_count   = 0;
    running      = 0;
    completed    = 0;
    errors       = 0;
    next_id      = '0;
    take_history = '0;
    burst_left   = 0;
    snoops       = 0;
    lone_snoops  = 0;
    lone_late    = 0;
    lone_worst   = 0;
    worst        = 0;
    foreach (lone_by_latency[i]) lone_by_latency[i] = 0;
    foreach (bi_busy[i]) begin
      bi_busy[i]  = 0;
      bi_walk[i]  = 0;
      bi_until[i] = 0;
    end

    core_reset         = 1'b1;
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
    sf_req_way         = '0;
    sf_req_row         = '0;

    repeat (5) @(negedge clk);
    core_reset = 1'b0;
    wait (init_done === 1'b1);
    @(negedge clk);
    running = 1;
    repeat (RUN_CYCLES) @(negedge clk);

    running = 0;
    for (int cycle = 0; cycle < DRAIN_CYCLES && (port.size() + flight.size()) > 0; cycle++) begin
      @(negedge clk);
    end
    if ((port.size() + flight.size()) > 0) begin
      $display("filter_tb: %0d snoops unanswered after the drain", port.size() + flight.size());
      errors++;
    end
    completed = 1;
    $finish;
  end

  // The run ends here if the filter stops answering.
  initial begin
    #((RUN_CYCLES + DRAIN_CYCLES + 2 * SF_SETS) * 2.5);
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
    if (!core_reset && init_done) begin

      // Slots and responses
      take_history = {take_history[2:0], snoop_take};
      if (snoop_take) begin
        flight.push_back(port.pop_front());
      end

      if (rsp_valid) begin
        if (flight.size() == 0) begin
          $display("filter_tb: response with no snoop in flight at edge %0d", edge_count);
          errors++;
        end else begin
          snoop_t answered;
          longint latency;
          answered = flight.pop_front();
          latency  = edge_count + 1 - answered.accepted;
          if (rsp_data[31:20] !== answered.id) begin
            $display("filter_tb: response of snoop %0d at edge %0d, expected snoop %0d", rsp_data[31:20],
                     edge_count, answered.id);
            errors++;
          end
          snoops++;
          if (latency > worst) worst = latency;
          if (answered.lone) begin
            lone_snoops++;
            lone_by_latency[latency > LATENCY_LIMIT + 1 ? LATENCY_LIMIT + 1 : latency]++;
            if (latency > lone_worst) lone_worst = latency;
            if (latency > LATENCY_LIMIT) begin
              lone_late++;
              if (lone_late <= REPORT_LIMIT) begin
                $display("filter_tb: lone snoop %0d loaded at edge %0d answered after %0d cycles", answered.id,
                         answered.accepted, latency);
              end
            end
          end
        end
      end

      // Back-invalidate entries. Every allocation needs a free entry, and one
      // entry completes in a cycle without allocations.
      if (bi_alloc_valid != 4'd0) begin
        for (int way = 0; way < SF_WAYS; way++) begin
          if (bi_alloc_valid[way]) begin
            int entry;
            entry = -1;
            foreach (bi_busy[i]) begin
              if (!bi_busy[i] && entry < 0) entry = i;
            end
            if (entry < 0) begin
              $display("filter_tb: back-invalidate with no free entry at edge %0d", edge_count);
              errors++;
            end else begin
              bi_busy[entry]  = 1;
              bi_walk[entry]  = bi_alloc_walk;
              bi_until[entry] = edge_count + 20 + below(100);
            end
          end
        end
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
    int free_entries;
    int walk_entries;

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

    if (running) begin

      // Snoops: bursts now and then, and single snoops in the quiet between.
      // A snoop is lone when the queue is empty and no snoop took a slot in
      // the last four cycles.
      if (burst_left == 0 && below(1000) < 4) begin
        burst_left = 4 + below(28);
      end
      if (port.size() < SNOOP_QUEUE_DEPTH
          && (burst_left > 0 ? below(100) < 70 : below(100) < 10)) begin
        snoop_t arriving;
        arriving.id       = next_id;
        arriving.kind     = 2'(below(3));
        arriving.line     = random_line();
        arriving.accepted = edge_count;
        arriving.lone     = port.size() == 0 && take_history == 4'd0;
        next_id++;
        port.push_back(arriving);
      end
      if (burst_left > 0) begin
        burst_left--;
      end

      // Update places and completed updates
      if (alloc_place_free && below(100) < 20) begin
        update_t update;
        place_take_alloc  = 1'b1;
        update.due        = edge_count + 1 + below(40);
        update.release_op = 0;
        update.drop       = below(20) == 0;
        update.opcode     = below(2) ? OP_RDO : OP_RDS;
        update.domain     = below(3) == 0 ? OLD_DOMAIN : 4'(below(DOMAINS));
        update.line       = random_line();
        updates.push_back(update);
      end
      if (release_place_free && below(100) < 20) begin
        update_t update;
        place_take_release = 1'b1;
        update.due         = edge_count + 1 + below(40);
        update.release_op  = 1;
        update.drop        = below(20) == 0;
        update.opcode      = below(2) ? OP_WB : OP_EVC;
        update.domain      = 4'(below(DOMAINS));
        update.line        = random_line();
        updates.push_back(update);
      end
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

      // Walks, half of them over the domain that most lines carry
      if (!walk_busy && !walk_done && below(100) < 5) begin
        walk_start  = 1'b1;
        walk_domain = below(2) ? OLD_DOMAIN : 4'(below(DOMAINS));
      end

      // Ring reads, held until taken
      if (sf_req_taken) begin
        sf_req_valid = 1'b0;
      end else if (!sf_req_valid && below(100) < 2) begin
        sf_req_valid = 1'b1;
        sf_req_way   = 2'(below(SF_WAYS));
        sf_req_row   = 8'(below(SF_SETS));
      end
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

  // The result is written here, so that a run cut short by the watchdog or
  // by a failed assertion reports FAIL too.
  final begin
    $display("filter_tb: %0d snoops, %0d lone; lone latency 5:%0d 6:%0d over 6:%0d; worst lone %0d, worst %0d",
             snoops, lone_snoops, lone_by_latency[5], lone_by_latency[6], lone_late, lone_worst, worst);
    if (!completed) begin
      $error("FILTER FAIL: run stopped at edge %0d", edge_count);
    end else if (lone_late > 0 || errors > 0 || lone_snoops == 0) begin
      $error("FILTER FAIL: %0d lone snoops answered after %0d cycles, %0d other errors", lone_late,
             LATENCY_LIMIT, errors);
    end else begin
      $display("FILTER PASS");
    end
  end

endmodule
