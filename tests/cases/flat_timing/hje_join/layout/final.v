module hje_join (clk, d_in, q_out);
 input clk;
 input d_in;
 output q_out;
 wire low, clk_local, q_n;
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_local));
 wire d_0;
 INVx1_ASAP7_75t_R delay_0 (.A(d_in), .Y(d_0));
 wire d_1;
 INVx1_ASAP7_75t_R delay_1 (.A(d_0), .Y(d_1));
 SDFHx1_ASAP7_75t_R capture (.CLK(clk_local), .D(d_1), .SE(low), .SI(low), .QN(q_n));
 INVx1_ASAP7_75t_R drive_out (.A(q_n), .Y(q_out));
 // A register whose clock never arrives, as behind a clock gate that passes no edge
 wire stopped_n;
 SDFHx1_ASAP7_75t_R stopped (.CLK(low), .D(d_1), .SE(low), .SI(low), .QN(stopped_n));
endmodule
