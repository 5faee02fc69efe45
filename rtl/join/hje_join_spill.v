// Spill row boundary register
module hje_join_spill (
  input clk,
  input rst_n,
  input scan_en,

  input build,

  input spill_take,
  input [63:0] spill_take_row,
  output spill_ready,

  output reg spill_valid,
  output reg [63:0] spill_row,
  input spill_credit
);

  reg credit_return;
  reg [2:0] credits;
  reg credit_left;
  wire [2:0] credits_next;
  wire row_clk;

  // The ready flag is registered to keep the credit count off the retire path
  assign spill_ready = credit_left;
  assign credits_next = credits - {2'b00, spill_take} + {2'b00, credit_return};

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'd5;
      credit_left <= 1'b1;
      spill_valid <= 1'b0;
    end else begin
      credit_return <= spill_credit;
      credits <= credits_next;
      credit_left <= (credits_next != 3'd0);
      spill_valid <= spill_take;
    end
  end

  // Only a build spills, and the take itself comes too late for the gate
  hje_clock_gate u_gate_row (
    .clk(clk),
    .enable(build),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always @(posedge row_clk) begin
    if (spill_take) begin
      spill_row <= spill_take_row;
    end
  end

endmodule
