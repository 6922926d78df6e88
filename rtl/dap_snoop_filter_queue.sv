// =============================================================================
// dap_snoop_filter_queue.sv
// Pending snoop-filter update queue with line match
// =============================================================================

module dap_snoop_filter_queue
  import dap_pkg::*;
#(
  parameter int DEPTH       = 16,
  parameter int INDEX_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // Place reservation
  input  logic                   place_take,
  output logic                   place_free,

  // Retired requests
  input  logic                   push_valid,
  input  logic                   push_drop,
  input  logic                   push_opcode,
  input  logic [LINE_WIDTH-1:0]  push_line,
  input  logic [3:0]             push_domain,

  // Issue into the filter pipeline
  output logic                   issue_valid,
  output logic [INDEX_WIDTH-1:0] issue_index,
  output logic                   issue_opcode,
  output logic [LINE_WIDTH-1:0]  issue_line,
  output logic [3:0]             issue_domain,
  input  logic                   issue_take,

  // Release of an entry, at its decision or at its write
  input  logic                   decide_free,
  input  logic [INDEX_WIDTH-1:0] decide_free_index,
  input  logic                   write_free,
  input  logic [INDEX_WIDTH-1:0] write_free_index,

  // Line match
  input  logic [LINE_WIDTH-1:0]  request_line,
  output logic                   request_match,
  input  logic [LINE_WIDTH-1:0]  snoop_line,
  output logic                   snoop_match,

  // Wait for the entries held now
  input  logic                   mark,
  output logic                   marked_busy
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [LINE_WIDTH-1:0]  entry_line   [DEPTH];
  logic [3:0]             entry_domain [DEPTH];
  logic                   entry_opcode [DEPTH];
  logic [DEPTH-1:0]       live;

  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] issue_pointer;
  logic [INDEX_WIDTH-1:0] tail;
  logic [INDEX_WIDTH:0]   occupancy;
  logic [INDEX_WIDTH:0]   unissued;
  logic [INDEX_WIDTH:0]   reserved;
  logic [INDEX_WIDTH:0]   marked;

  logic push_store;
  logic advance;

  assign push_store = push_valid & ~push_drop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (push_store & (tail == INDEX_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [LINE_WIDTH-1:0] line_q;
    logic [3:0]            domain_q;
    logic                  opcode_q;

    always_ff @(posedge entry_clk) begin
      line_q   <= push_line;
      domain_q <= push_domain;
      opcode_q <= push_opcode;
    end

    assign entry_line[i]   = line_q;
    assign entry_domain[i] = domain_q;
    assign entry_opcode[i] = opcode_q;
  end

  // ---------------------------------------------------------------------------
  // Live bits
  // ---------------------------------------------------------------------------

  // An entry stays live from its completion until its write is performed,
  // or until its decision when it writes nothing.
  logic [DEPTH-1:0] live_next;

  always_comb begin
    live_next = live;
    if (decide_free) begin
      live_next[decide_free_index] = 1'b0;
    end
    if (write_free) begin
      live_next[write_free_index] = 1'b0;
    end
    if (push_store) begin
      live_next[tail] = 1'b1;
    end
  end

  // The head steps over entries that were freed out of order.
  assign advance = (occupancy != '0) & ~live[head];

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  logic [INDEX_WIDTH:0] occupancy_next;
  logic [INDEX_WIDTH:0] reserved_next;
  logic [INDEX_WIDTH:0] used_next;

  assign occupancy_next = occupancy + {{INDEX_WIDTH{1'b0}}, push_store} - {{INDEX_WIDTH{1'b0}}, advance};
  assign reserved_next  = reserved + {{INDEX_WIDTH{1'b0}}, place_take} - {{INDEX_WIDTH{1'b0}}, push_valid};
  assign used_next      = occupancy_next + reserved_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      live          <= '0;
      head          <= '0;
      issue_pointer <= '0;
      tail          <= '0;
      occupancy     <= '0;
      unissued      <= '0;
      reserved      <= '0;
      marked        <= '0;
      place_free    <= 1'b0;
    end else begin
      live          <= live_next;
      head          <= head + INDEX_WIDTH'(advance);
      issue_pointer <= issue_pointer + INDEX_WIDTH'(issue_take);
      tail          <= tail + INDEX_WIDTH'(push_store);
      occupancy     <= occupancy_next;
      unissued      <= unissued + {{INDEX_WIDTH{1'b0}}, push_store} - {{INDEX_WIDTH{1'b0}}, issue_take};
      reserved      <= reserved_next;
      place_free    <= used_next < (INDEX_WIDTH + 1)'(DEPTH);
      if (mark) begin
        marked <= occupancy - {{INDEX_WIDTH{1'b0}}, advance};
      end else if (advance & (marked != '0)) begin
        marked <= marked - 1'b1;
      end
    end
  end

  assign marked_busy = marked != '0;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  assign issue_valid  = unissued != '0;
  assign issue_index  = issue_pointer;
  assign issue_line   = entry_line[issue_pointer];
  assign issue_domain = entry_domain[issue_pointer];
  assign issue_opcode = entry_opcode[issue_pointer];

  // ---------------------------------------------------------------------------
  // Line match
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] request_hit;
  logic [DEPTH-1:0] snoop_hit;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign request_hit[i] = live[i] & (entry_line[i] == request_line);
    assign snoop_hit[i]   = live[i] & (entry_line[i] == snoop_line);
  end

  assign request_match = |request_hit;
  assign snoop_match   = |snoop_hit;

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
    push_store |-> (occupancy != (INDEX_WIDTH + 1)'(DEPTH)));
  a_push_reserved : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    push_valid |-> (reserved != '0));
  a_take_free : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    place_take |-> place_free);
  a_issue_valid : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    issue_take |-> issue_valid);
  a_decide_live : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    decide_free |-> live[decide_free_index]);
  a_write_live : assert property (@(posedge clk) disable iff (core_reset || checks_on !== 1'b1)
    write_free |-> live[write_free_index]);
`endif

endmodule
