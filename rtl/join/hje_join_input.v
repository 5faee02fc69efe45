// Join input buffer of four half beats, written straight from the boundary
module hje_join_input (
  input clk,
  input rst_n,

  input in_valid,
  input [3:0] in_keep,
  input [255:0] in_rows,
  input in_last,
  output reg in_credit,

  output head_valid,
  output [3:0] head_keep,
  output [255:0] head_rows,
  output head_last,
  input head_take
);

  reg [3:0] buffer_keep [0:3];
  reg [255:0] buffer_rows [0:3];
  reg buffer_last [0:3];
  reg [3:0] read_select;
  reg [1:0] write_pointer;
  reg [2:0] count;

  // The entries are the boundary register, so the credits cover all four
  always @(posedge clk) begin
    if (in_valid) begin
      buffer_keep[write_pointer] <= in_keep;
      buffer_rows[write_pointer] <= in_rows;
      buffer_last[write_pointer] <= in_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 4'b0001;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_take) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      count <= count + {2'b00, in_valid} - {2'b00, head_take};
    end
  end

  assign head_valid = (count != 3'd0);
  // Head read through a one-hot pointer
  assign head_keep = ({4{read_select[0]}} & buffer_keep[0]) | ({4{read_select[1]}} & buffer_keep[1]) | ({4{read_select[2]}} & buffer_keep[2]) | ({4{read_select[3]}} & buffer_keep[3]);
  assign head_rows = ({256{read_select[0]}} & buffer_rows[0]) | ({256{read_select[1]}} & buffer_rows[1]) | ({256{read_select[2]}} & buffer_rows[2]) | ({256{read_select[3]}} & buffer_rows[3]);
  assign head_last = (read_select[0] & buffer_last[0]) | (read_select[1] & buffer_last[1]) | (read_select[2] & buffer_last[2]) | (read_select[3] & buffer_last[3]);

  // One credit per half beat that leaves
  always @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_take;
    end
  end

endmodule
