// Reset synchronizer, asserted asynchronously and released on clk.
// These are the only asynchronous-reset flops of the design.
module hje_reset_sync (
  input clk,
  input reset_in_n,
  output reset_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_out_n = stage2;

endmodule
