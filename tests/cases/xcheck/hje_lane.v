// out_valid comes from a flop cleared by the synchronous reset; in_credit comes from a flop
// that reset never reaches, so it stays unknown and must fail.
module hje_lane (clk, rst_n, in_valid, scan_en, in_credit, out_valid);
 input clk;
 input rst_n;
 input in_valid;
 input scan_en;
 output in_credit;
 output out_valid;
 wire valid_next, valid_qn, credit_next, credit_qn;
 AND2x2_ASAP7_75t_R valid_reset (.A(rst_n), .B(in_valid), .Y(valid_next));
 SDFHx1_ASAP7_75t_R valid_flop (.CLK(clk), .D(valid_next), .SE(scan_en), .SI(valid_qn), .QN(valid_qn));
 INVx1_ASAP7_75t_R valid_out (.A(valid_qn), .Y(out_valid));
 XOR2x2_ASAP7_75t_R credit_toggle (.A(in_valid), .B(credit_qn), .Y(credit_next));
 SDFHx1_ASAP7_75t_R credit_flop (.CLK(clk), .D(credit_next), .SE(scan_en), .SI(credit_qn), .QN(credit_qn));
 INVx1_ASAP7_75t_R credit_out (.A(credit_qn), .Y(in_credit));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
