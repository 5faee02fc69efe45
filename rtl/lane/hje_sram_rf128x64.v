// Wrapper of the 128x64 two-port register file
module hje_sram_rf128x64 (
  input clk,
  input scan_en,
  input write_enable,
  input [6:0] write_address,
  input [63:0] write_data,
  input read_enable,
  input [6:0] read_address,
  output [63:0] read_data
);

  wire write_clk;
  wire read_clk;

  hje_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  hje_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
