// Bad: the gate takes its clock from a data input
module hje_lane (clk, scan_en, a, b, c, y);
 input clk;
 input scan_en;
 input a;
 input b;
 input c;
 output y;
 wire q0, q1, q2, enable, gated_clk;
 DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(a), .QN(q0));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(b), .QN(q1));
 NOR2x1_ASAP7_75t_R enable_gate (.A(q0), .B(q1), .Y(enable));
 ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(c), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_R r2 (.CLK(gated_clk), .D(c), .QN(q2));
 INVx1_ASAP7_75t_R out (.A(q2), .Y(y));
endmodule
