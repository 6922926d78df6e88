// =============================================================================
// dap_snoop_filter_write_queue.sv
// Snoop-filter write queue with read bypass
// =============================================================================

module dap_snoop_filter_write_queue
  import dap_pkg::*;
#(
  parameter int WORD_WIDTH = 41
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // Decided writes
  input  logic                      push,
  input  logic [7:0]                push_set,
  input  logic [3:0]                push_mask,
  input  logic [3:0][WORD_WIDTH-1:0] push_word,
  input  logic                      push_free,
  input  logic                      push_free_release,
  input  logic [3:0]                push_free_index,

  // Write slot
  input  logic                      pop,
  output logic [2:0]                count,
  output logic [7:0]                head_set,
  output logic [3:0]                head_mask,
  output logic [3:0][WORD_WIDTH-1:0] head_word,
  output logic                      head_free,
  output logic                      head_free_release,
  output logic [3:0]                head_free_index,

  // Bypass of every queued write, for the read in decode
  input  logic [7:0]                lookup_set,
  output logic [3:0]                lookup_hit,
  output logic [3:0][WORD_WIDTH-1:0] lookup_word,

  // Set held by any queued write
  input  logic [7:0]                probe_set,
  output logic                      probe_match
);

  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [7:0]                 entry_set          [DEPTH];
  logic [3:0]                 entry_mask         [DEPTH];
  logic [3:0][WORD_WIDTH-1:0] entry_word         [DEPTH];
  logic                       entry_free         [DEPTH];
  logic                       entry_free_release [DEPTH];
  logic [3:0]                 entry_free_index   [DEPTH];

  logic [1:0] head;
  logic [1:0] tail;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (push & (tail == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]                 set_q;
    logic [3:0]                 mask_q;
    logic [3:0][WORD_WIDTH-1:0] word_q;
    logic                       free_q;
    logic                       free_release_q;
    logic [3:0]                 free_index_q;

    always_ff @(posedge entry_clk) begin
      set_q          <= push_set;
      mask_q         <= push_mask;
      word_q         <= push_word;
      free_q         <= push_free;
      free_release_q <= push_free_release;
      free_index_q   <= push_free_index;
    end

    assign entry_set[i]          = set_q;
    assign entry_mask[i]         = mask_q;
    assign entry_word[i]         = word_q;
    assign entry_free[i]         = free_q;
    assign entry_free_release[i] = free_release_q;
    assign entry_free_index[i]   = free_index_q;
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      head  <= head + 2'(pop);
      tail  <= tail + 2'(push);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------

  assign head_set          = entry_set[head];
  assign head_mask         = entry_mask[head];
  assign head_word         = entry_word[head];
  assign head_free         = entry_free[head];
  assign head_free_release = entry_free_release[head];
  assign head_free_index   = entry_free_index[head];

  // ---------------------------------------------------------------------------
  // Bypass
  // ---------------------------------------------------------------------------

  // Entries are walked from the oldest, so the youngest write of a way wins.
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] set_hit;
  logic [DEPTH-1:0] probe_hit;

  for (genvar i = 0; i < DEPTH; i++) begin : g_occupied
    logic [1:0] age;
    assign age          = 2'(i) - head;
    assign occupied[i]  = {1'b0, age} < count;
    assign set_hit[i]   = occupied[i] & (entry_set[i] == lookup_set);
    assign probe_hit[i] = occupied[i] & (entry_set[i] == probe_set);
  end

  always_comb begin
    lookup_hit  = '0;
    lookup_word = '0;
    for (int age = 0; age < DEPTH; age++) begin
      for (int way = 0; way < 4; way++) begin
        if (set_hit[2'(head + 2'(age))] & entry_mask[2'(head + 2'(age))][way]) begin
          lookup_hit[way]  = 1'b1;
          lookup_word[way] = entry_word[2'(head + 2'(age))][way];
        end
      end
    end
  end

  assign probe_match = |probe_hit;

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

  a_push_room : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    push |-> (count != 3'(DEPTH)) || pop);
  a_pop_valid : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    pop |-> (count != 3'd0));
  a_push_mask : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    push |-> (push_mask != 4'd0));
`endif

endmodule
