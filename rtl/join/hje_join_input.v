// Join input register and its four-entry half-beat buffer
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

  reg input_valid;
  reg [3:0] input_keep;
  reg [255:0] input_rows;
  reg input_last;

  reg [3:0] buffer_keep [0:3];
  reg [255:0] buffer_rows [0:3];
  reg buffer_last [0:3];
  reg [1:0] read_pointer;
  reg [1:0] write_pointer;
  reg [2:0] count;

  wire buffer_empty;
  wire bypass;
  wire push;
  wire pop;

  // Boundary register
  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      input_keep <= in_keep;
      input_rows <= in_rows;
      input_last <= in_last;
    end
  end

  // The boundary register feeds the window directly when the buffer is empty
  assign buffer_empty = (count == 3'd0);
  assign bypass = buffer_empty & head_take;
  assign push = input_valid & !bypass;
  assign pop = !buffer_empty & head_take;

  assign head_valid = input_valid | !buffer_empty;
  assign head_keep = buffer_empty ? input_keep : buffer_keep[read_pointer];
  assign head_rows = buffer_empty ? input_rows : buffer_rows[read_pointer];
  assign head_last = buffer_empty ? input_last : buffer_last[read_pointer];

  // Buffer
  always @(posedge clk) begin
    if (push) begin
      buffer_keep[write_pointer] <= input_keep;
      buffer_rows[write_pointer] <= input_rows;
      buffer_last[write_pointer] <= input_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // One credit per half beat that leaves
  always @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_take;
    end
  end

endmodule
