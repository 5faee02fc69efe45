// Results output. The pin register is the top-side register of the join
// unit's result path, so a result beat goes straight to it when it is free,
// and otherwise waits in a three-beat buffer. A credit goes back to the join
// unit for each beat that leaves on the pins.
module hje_result_buffer (
  input clk,
  input rst_n,
  input early_rst_n,

  input res_valid,
  input [255:0] res_data,
  input [3:0] res_keep,
  input res_last,
  output reg res_credit,

  output reg [255:0] res_tdata,
  output [31:0] res_tkeep,
  output reg res_tlast,
  output reg res_tvalid,
  input res_tready,

  output empty
);

  reg [3:0] keep_out;
  reg [260:0] buffer [0:2];
  reg [1:0] write_pointer;
  reg [1:0] read_pointer;
  reg [1:0] count;

  wire [260:0] incoming = {res_last, res_keep, res_data};
  wire [260:0] buffer_head = buffer[read_pointer];
  wire out_free = !res_tvalid | res_tready;
  wire buffer_empty = (count == 2'd0);
  wire direct = out_free & buffer_empty;
  wire pop = out_free & !buffer_empty;
  wire advance = res_valid & !direct;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_keep
      assign res_tkeep[8*i+7:8*i] = {8{keep_out[i]}};
    end
  endgenerate

  always @(posedge clk) begin
    if (res_valid) begin
      buffer[write_pointer] <= incoming;
    end
  end

  always @(posedge clk) begin
    if (out_free) begin
      res_tdata <= buffer_empty ? incoming[255:0] : buffer_head[255:0];
      keep_out <= buffer_empty ? incoming[259:256] : buffer_head[259:256];
      res_tlast <= buffer_empty ? incoming[260] : buffer_head[260];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_tvalid <= 1'b0;
      res_credit <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (!early_rst_n) begin
        res_tvalid <= 1'b0;
      end else if (out_free) begin
        res_tvalid <= !buffer_empty | res_valid;
      end
      res_credit <= res_tvalid & res_tready;
      if (advance) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, advance} - {1'b0, pop};
    end
  end

  assign empty = buffer_empty & !res_tvalid;

endmodule
