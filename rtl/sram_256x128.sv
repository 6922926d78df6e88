// =============================================================================
// sram_256x128.sv
// Wrapper of the 256 by 128 table macro
// =============================================================================

module sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Scan capture must not write the macro, so test mode holds it off.
  logic macro_enable;
  logic macro_write;

  assign macro_enable = chip_enable & ~test_mode;
  assign macro_write  = write_enable & ~test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
