// =============================================================================
// reset_sync.sv
// Reset synchronizer for one clock domain
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // Plain flops sample the raw reset as data, so the reset reaches the
  // domain two clock edges after rst_n falls and leaves two after it rises.
  // In scan capture the chain's own contents give the reset.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
