// wr_awvalid takes its reset only two cycles after rst_n rises, as the write port of release 1.0
// took its reset only at a bound counted from the release, so it is unknown in the first cycles
// after reset and must fail. wr_wvalid takes its reset once rst_n has been low for four cycles,
// so it is known when rst_n rises after the stated power-up reset, and unknown after a shorter one.
module hje_top (clk, rst_n, scan_en, wr_awvalid, wr_wvalid);
 input clk;
 input rst_n;
 input scan_en;
 output wr_awvalid;
 output wr_wvalid;
 wire release_1_qn, release_2_qn, awvalid_next, awvalid_qn;
 wire held_1, held_2, held_3, held_4, held_1_n, held_2_n, held_3_n, long_reset, wvalid_next, wvalid_qn;
 SDFHx1_ASAP7_75t_R release_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(release_1_qn), .QN(release_1_qn));
 SDFHx1_ASAP7_75t_R release_2 (.CLK(clk), .D(release_1_qn), .SE(scan_en), .SI(release_2_qn), .QN(release_2_qn));
 NOR2x1_ASAP7_75t_R awvalid_reset (.A(awvalid_qn), .B(release_2_qn), .Y(awvalid_next));
 SDFHx1_ASAP7_75t_R awvalid_flop (.CLK(clk), .D(awvalid_next), .SE(scan_en), .SI(awvalid_qn), .QN(awvalid_qn));
 INVx1_ASAP7_75t_R awvalid_out (.A(awvalid_qn), .Y(wr_awvalid));
 SDFHx1_ASAP7_75t_R held_flop_1 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(held_1), .QN(held_1));
 INVx1_ASAP7_75t_R held_inv_1 (.A(held_1), .Y(held_1_n));
 SDFHx1_ASAP7_75t_R held_flop_2 (.CLK(clk), .D(held_1_n), .SE(scan_en), .SI(held_2), .QN(held_2));
 INVx1_ASAP7_75t_R held_inv_2 (.A(held_2), .Y(held_2_n));
 SDFHx1_ASAP7_75t_R held_flop_3 (.CLK(clk), .D(held_2_n), .SE(scan_en), .SI(held_3), .QN(held_3));
 INVx1_ASAP7_75t_R held_inv_3 (.A(held_3), .Y(held_3_n));
 SDFHx1_ASAP7_75t_R held_flop_4 (.CLK(clk), .D(held_3_n), .SE(scan_en), .SI(held_4), .QN(held_4));
 AND4x1_ASAP7_75t_R held_all (.A(held_1), .B(held_2), .C(held_3), .D(held_4), .Y(long_reset));
 NOR2x1_ASAP7_75t_R wvalid_reset (.A(wvalid_qn), .B(long_reset), .Y(wvalid_next));
 SDFHx1_ASAP7_75t_R wvalid_flop (.CLK(clk), .D(wvalid_next), .SE(scan_en), .SI(wvalid_qn), .QN(wvalid_qn));
 INVx1_ASAP7_75t_R wvalid_out (.A(wvalid_qn), .Y(wr_wvalid));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
