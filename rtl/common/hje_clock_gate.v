// Clock gate: the kit's integrated clock gate, with the enable latched while clk is low
module hje_clock_gate (
  input clk,
  input enable,
  input test_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
