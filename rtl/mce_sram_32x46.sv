// Wrapper of the fakeram_32x46 macro
module mce_sram_32x46 (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [4:0] address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic macro_clk;

  // The macro's views charge every clock edge, so its clock runs only in access cycles.
  // Read data then holds through idle cycles, where the ungated model gave X.
  mce_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gclk(macro_clk)
  );

  fakeram_32x46 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
