// =============================================================================
// write_queue_harness.sv
// Formal harness of the grade's write queue
// =============================================================================

module write_queue_harness
  import dap_pkg::*;
#(
  parameter int WORD_WIDTH = 41
) (
  input  logic                       clk,
  input  logic                       core_reset,
  input  logic                       push,
  input  logic [7:0]                 push_set,
  input  logic [3:0]                 push_mask,
  input  logic [3:0][WORD_WIDTH-1:0] push_word,
  input  logic                       push_free,
  input  logic                       push_free_release,
  input  logic [3:0]                 push_free_index,
  input  logic                       pop,
  input  logic [7:0]                 lookup_set,
  input  logic [7:0]                 probe_set
);

  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  logic [2:0]                 count;
  logic [7:0]                 head_set;
  logic [3:0]                 head_mask;
  logic [3:0][WORD_WIDTH-1:0] head_word;
  logic                       head_free;
  logic                       head_free_release;
  logic [3:0]                 head_free_index;
  logic [7:0]                 next_set;
  logic [3:0]                 next_mask;
  logic [3:0]                 lookup_hit;
  logic [3:0][WORD_WIDTH-1:0] lookup_word;
  logic                       probe_match;

  dap_snoop_filter_write_queue #(.WORD_WIDTH(WORD_WIDTH)) u_queue (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .push              (push),
    .push_set          (push_set),
    .push_mask         (push_mask),
    .push_word         (push_word),
    .push_free         (push_free),
    .push_free_release (push_free_release),
    .push_free_index   (push_free_index),
    .pop               (pop),
    .count             (count),
    .head_set          (head_set),
    .head_mask         (head_mask),
    .head_word         (head_word),
    .head_free         (head_free),
    .head_free_release (head_free_release),
    .head_free_index   (head_free_index),
    .next_set          (next_set),
    .next_mask         (next_mask),
    .lookup_set        (lookup_set),
    .lookup_hit        (lookup_hit),
    .lookup_word       (lookup_word),
    .probe_set         (probe_set),
    .probe_match       (probe_match)
  );

  // ---------------------------------------------------------------------------
  // Port rules of the filter
  // ---------------------------------------------------------------------------

  // The first cycle is a reset. The filter pushes a write with a way to
  // write, pops only a queued write, and pushes into a full queue only in a
  // cycle in which it pops.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started | core_reset);
    assume (~push | (push_mask != 4'd0));
    assume (~pop | (count != 3'd0));
    assume (~push | (count != 3'(DEPTH)) | pop);
  end

  // ---------------------------------------------------------------------------
  // Reference bypass
  // ---------------------------------------------------------------------------

  // The queued writes are walked from the oldest, so the youngest write of
  // each way gives its word. The places are counted modulo the depth.
  logic [3:0]                 expect_hit;
  logic [3:0][WORD_WIDTH-1:0] expect_word;
  logic                       expect_probe;

  always_comb begin
    int place;
    expect_hit   = '0;
    expect_word  = '0;
    expect_probe = 1'b0;
    for (int age = 0; age < DEPTH; age++) begin
      place = (int'(u_queue.head) + age) % DEPTH;
      if (age < int'(count)) begin
        if (u_queue.entry_set[place] == probe_set) begin
          expect_probe = 1'b1;
        end
        for (int way = 0; way < 4; way++) begin
          if ((u_queue.entry_set[place] == lookup_set) && u_queue.entry_mask[place][way]) begin
            expect_hit[way]  = 1'b1;
            expect_word[way] = u_queue.entry_word[place][way];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always_comb begin
    if (~core_reset) begin
      assert (u_queue.head < 3'(DEPTH));
      assert (u_queue.tail < 3'(DEPTH));
      assert (count <= 3'(DEPTH));
      assert (32'(u_queue.tail) == (int'(u_queue.head) + int'(count)) % DEPTH);
      assert (lookup_hit == expect_hit);
      assert (lookup_word == expect_word);
      assert (probe_match == expect_probe);
    end
  end

endmodule
