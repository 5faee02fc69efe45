// Write stage of the scatter lane: steers the cycle's one or two rows to their macros
module hje_lane_write_mux (
  input clk,
  input rst_n,
  input first_write,
  input [5:0] first_part,
  input [3:0] first_position,
  input [63:0] first_row,
  input second_write,
  input [5:0] second_part,
  input [3:0] second_position,
  input [63:0] second_row,
  output [7:0] write_enable,
  output [55:0] write_address,
  output [511:0] write_data,
  output busy,
  output first_valid,
  output [5:0] first_valid_part,
  output second_valid,
  output [5:0] second_valid_part,
  output completion_valid,
  output [5:0] completion_part,
  output completion_half,
  output wrap_valid
);

  // Stage registers
  reg first_valid_q;
  reg [6:0] first_address;
  reg [2:0] first_slot;
  reg [63:0] first_data;
  reg second_valid_q;
  reg [6:0] second_address;
  reg [2:0] second_slot;
  reg [63:0] second_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      first_valid_q <= first_write;
      second_valid_q <= second_write;
    end
    first_address <= {first_part, first_position[3]};
    first_slot <= first_position[2:0];
    first_data <= first_row;
    second_address <= {second_part, second_position[3]};
    second_slot <= second_position[2:0];
    second_data <= second_row;
  end

  // Macro write ports
  genvar m;

  generate
    for (m = 0; m < 8; m = m + 1) begin : g_macro
      wire first_hit = first_valid_q & (first_slot == m);
      wire second_hit = second_valid_q & (second_slot == m);
      assign write_enable[m] = first_hit | second_hit;
      assign write_address[7*m+:7] = second_hit ? second_address : first_address;
      assign write_data[64*m+:64] = second_hit ? second_data : first_data;
    end
  endgenerate

  // Completed halves
  // At most one row of a cycle writes slot 7, because two rows in different partitions never
  // share a macro and a second row in the same partition follows the first.
  wire first_completes = first_valid_q & (&first_slot);
  wire second_completes = second_valid_q & (&second_slot);
  wire [6:0] completion_address = second_completes ? second_address : first_address;

  assign completion_valid = first_completes | second_completes;
  assign completion_part = completion_address[6:1];
  assign completion_half = completion_address[0];
  assign wrap_valid = completion_valid & completion_address[0];

  // Rows written
  assign busy = first_valid_q | second_valid_q;
  assign first_valid = first_valid_q;
  assign first_valid_part = first_address[6:1];
  assign second_valid = second_valid_q;
  assign second_valid_part = second_address[6:1];

endmodule
