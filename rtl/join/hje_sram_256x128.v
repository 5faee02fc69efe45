// Wrapper of one 256x128 table bank macro
module hje_sram_256x128 (
  input clk,
  input scan_en,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output [127:0] rd_out
);

  wire macro_clk;

  // The macro's Liberty charges every clock edge, access or not
  hje_clock_gate u_gate (
    .clk(clk),
    .enable(ce_in),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(macro_clk),
    .ce_in(ce_in)
  );

endmodule
