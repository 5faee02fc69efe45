// Input steering. The pin register takes a beat whenever rows_tready is high,
// and rows_tready is a register computed from credits: one entry in every lane
// for a partition pass, two half beats of the join unit for a build or probe.
// A lane reads its two rows straight from the pin register. The join unit's
// register takes rows 0 to 3 from the pins beside the pin register and rows 4
// to 7 from the pin register one cycle later, so in a join job rows_tready is
// never high in the cycle after a beat is taken.
module hje_steering (
  input clk,
  input rst_n,
  input early_rst_n,
  input scan_en,

  input [511:0] rows_tdata,
  input [63:0] rows_tkeep,
  input rows_tlast,
  input rows_tvalid,
  output reg rows_tready,

  input job_start,
  input job_join,
  input join_ready,
  output reg rows_done,

  output reg [3:0] lane_in_valid,
  output [7:0] lane_in_keep,
  output [511:0] lane_in_rows,
  output reg [3:0] lane_in_last,
  input [3:0] lane_in_credit,

  output reg join_in_valid,
  output reg [3:0] join_in_keep,
  output reg [255:0] join_in_rows,
  output reg join_in_last,
  input join_in_credit
);

  reg rows_open;
  reg rows_load;
  reg first_half;
  reg [3:0] lane_credit_return;
  reg join_credit_return;
  reg [4:0] lane_credits [0:3];
  reg [3:0] join_credits;

  // rows_load is a copy of rows_tready for the logic inside, so the output
  // register drives only its pin
  wire accept = rows_tvalid & rows_load;

  // Pin register
  // Rows 0 to 3 are read only in the cycle after a beat is taken, so they
  // load every cycle. Rows 4 to 7 and tlast hold for the join unit's second
  // half, behind a gate that opens with rows_tready.
  reg [255:0] rows_lower;
  reg [255:0] rows_upper;
  reg [3:0] keep_lower;
  reg [3:0] keep_upper;
  wire upper_clk;

  hje_clock_gate u_gate_upper (
    .clk(clk),
    .enable(rows_load),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always @(posedge clk) begin
    rows_lower <= rows_tdata[255:0];
    keep_lower <= {rows_tkeep[24], rows_tkeep[16], rows_tkeep[8], rows_tkeep[0]};
  end

  always @(posedge upper_clk) begin
    rows_upper <= rows_tdata[511:256];
    keep_upper <= {rows_tkeep[56], rows_tkeep[48], rows_tkeep[40], rows_tkeep[32]};
    lane_in_last <= {4{rows_tlast}};
  end

  assign lane_in_rows = {rows_upper, rows_lower};
  assign lane_in_keep = {keep_upper, keep_lower};

  // Join half beats
  // We load rows 0 to 3 from the pins in every cycle but the one after a beat
  // is taken, so the first half leaves at the edge that takes its beat, one
  // stage earlier than through the pin register. Its select is a register.
  always @(posedge clk) begin
    join_in_rows <= first_half ? lane_in_rows[511:256] : rows_tdata[255:0];
    join_in_keep <= first_half ? lane_in_keep[7:4] : {rows_tkeep[24], rows_tkeep[16], rows_tkeep[8], rows_tkeep[0]};
    join_in_last <= first_half & lane_in_last[0];
  end

  // Credits
  // A beat spends its credits one cycle after it is taken, from the registered
  // valid, so the pins reach only the rows_tready register.
  integer lane;
  reg [3:0] lane_two;
  reg [3:0] lane_one;
  reg [5:0] lane_available;

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_available = {1'b0, lane_credits[lane]} + {5'd0, lane_credit_return[lane]} - {5'd0, lane_in_valid[lane]};
      lane_two[lane] = (lane_available >= 6'd2);
      lane_one[lane] = (lane_available != 6'd0);
    end
  end

  wire [4:0] join_available = {1'b0, join_credits} + {4'd0, join_credit_return} - {3'd0, first_half, 1'b0};
  wire join_two = (join_available >= 5'd2);
  wire lanes_ready = (&lane_two) | (!accept & (&lane_one));
  wire joins_ready = !accept & join_two & join_ready;
  wire open_next = job_start | (rows_open & !(accept & rows_tlast));

  always @(posedge clk) begin
    if (!rst_n) begin
      rows_tready <= 1'b0;
      rows_load <= 1'b0;
      rows_open <= 1'b0;
      rows_done <= 1'b0;
      first_half <= 1'b0;
      lane_in_valid <= 4'd0;
      join_in_valid <= 1'b0;
      lane_credit_return <= 4'd0;
      join_credit_return <= 1'b0;
      join_credits <= 4'd8;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        lane_credits[lane] <= 5'd16;
      end
    end else begin
      rows_open <= open_next;
      rows_tready <= early_rst_n & open_next & !job_start & (job_join ? joins_ready : lanes_ready);
      rows_load <= early_rst_n & open_next & !job_start & (job_join ? joins_ready : lanes_ready);
      rows_done <= accept & rows_tlast;
      lane_in_valid <= {4{accept & !job_join}};
      first_half <= accept & job_join;
      join_in_valid <= (accept & job_join) | first_half;
      lane_credit_return <= lane_in_credit;
      join_credit_return <= join_in_credit;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        lane_credits[lane] <= lane_credits[lane] - {4'd0, lane_in_valid[lane]} + {4'd0, lane_credit_return[lane]};
      end
      join_credits <= join_credits - {2'b0, first_half, 1'b0} + {3'd0, join_credit_return};
    end
  end

endmodule
