// Wrapper of the 256x34 single-port macro
module hje_sram_256x34 (
  input clk,
  input scan_en,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [33:0] wd_in,
  output [33:0] rd_out
);

  wire macro_clk;

  hje_clock_gate u_gate (
    .clk(clk),
    .enable(ce_in),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram7_256x34 u_macro (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(macro_clk),
    .ce_in(ce_in)
  );

endmodule
