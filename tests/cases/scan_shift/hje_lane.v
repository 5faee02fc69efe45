// Four chains of three scan flops. Chain 1 has a flop whose scan enable is tied low,
// and chain 2 leaves from its first flop, so both must fail.
module hje_lane (clk, scan_en, scan_in, scan_out, out_valid);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output out_valid;
 wire low;
 wire chain0_q0, chain0_q1, chain0_q2;
 wire chain1_q0, chain1_q1, chain1_q2;
 wire chain2_q0, chain2_q1, chain2_q2;
 wire chain3_q0, chain3_q1, chain3_q2;
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(low), .SE(low), .SI(chain1_q0), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(low), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q2), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_q2), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q0), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_q2), .Y(scan_out[3]));
 INVx1_ASAP7_75t_R valid_out (.A(chain0_q2), .Y(out_valid));
endmodule
