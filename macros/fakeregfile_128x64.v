// Behavioural model of the kit's fakeregfile_128x64 register file
module fakeregfile_128x64 (
  rclk,
  wclk,
  rdata_out,
  wen_in,
  ren_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input rclk;
  input wclk;
  output reg [63:0] rdata_out;
  input wen_in;
  input ren_in;
  input [6:0] raddr_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] memory [0:127];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Registered read
  // A read of the word written on the same edge returns the old word, and the output holds
  // while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
