// Four chains of three scan flops. Chains 1 and 2 sit behind clock gates whose enable is low:
// chain 1's gate has its test enable on scan_en and must shift, chain 2's has it tied low and
// must fail.
module hje_lane (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 wire low;
 wire gated_clk1, gated_clk2;
 wire chain0_q0, chain0_q1, chain0_q2;
 wire chain1_q0, chain1_q1, chain1_q2;
 wire chain2_q0, chain2_q1, chain2_q2;
 wire chain3_q0, chain3_q1, chain3_q2;
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 ICGx1_ASAP7_75t_R chain1_gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk1));
 ICGx2_ASAP7_75t_R chain2_gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk2));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(gated_clk1), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(gated_clk1), .D(low), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(gated_clk1), .D(low), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(gated_clk2), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(gated_clk2), .D(low), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(gated_clk2), .D(low), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q2), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_q2), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q2), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_q2), .Y(scan_out[3]));
endmodule
