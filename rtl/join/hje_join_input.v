// Join input buffer of eight half beats, written straight from the boundary
module hje_join_input #(
  parameter DEPTH = 8
) (
  input clk,
  input rst_n,

  input in_valid,
  input [3:0] in_keep,
  input [255:0] in_rows,
  input in_last,
  output reg in_credit,

  output head_valid,
  output reg [3:0] head_keep,
  output reg [255:0] head_rows,
  output reg head_last,
  input head_take
);

  reg [3:0] buffer_keep [0:DEPTH-1];
  reg [255:0] buffer_rows [0:DEPTH-1];
  reg buffer_last [0:DEPTH-1];
  reg [DEPTH-1:0] read_select;
  reg [DEPTH-1:0] write_select;
  reg [4:0] count;
  integer i;

  // The entries are the boundary register, so the credits cover all of them
  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (in_valid && write_select[i]) begin
        buffer_keep[i] <= in_keep;
        buffer_rows[i] <= in_rows;
        buffer_last[i] <= in_last;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 5'd0;
    end else begin
      if (in_valid)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (head_take)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count + {4'd0, in_valid} - {4'd0, head_take};
    end
  end

  assign head_valid = (count != 5'd0);

  // Head read through a one-hot pointer
  always @(*) begin
    head_keep = 4'd0;
    head_rows = 256'd0;
    head_last = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head_keep = head_keep | ({4{read_select[i]}} & buffer_keep[i]);
      head_rows = head_rows | ({256{read_select[i]}} & buffer_rows[i]);
      head_last = head_last | (read_select[i] & buffer_last[i]);
    end
  end

  // One credit per half beat that leaves
  always @(posedge clk) begin
    if (!rst_n)
      in_credit <= 1'b0;
    else
      in_credit <= head_take;
  end

endmodule
