// One scan hop from a flop on clk into a flop and a register file behind a clock gate
module hje_lane (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 wire low;
 wire gated_clk;
 wire first_q, second_q;
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in), .QN(first_q));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(first_q), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R second (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(first_q), .QN(second_q));
 fakeregfile_128x64 memory (.wclk(gated_clk), .rclk(gated_clk), .wen_in(low), .ren_in(low));
 BUFx2_ASAP7_75t_R out (.A(second_q), .Y(scan_out));
endmodule
