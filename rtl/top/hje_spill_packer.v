// Spill packer. Spilled build rows arrive one at a time from the join unit into
// a four-row buffer and are packed eight to a beat of chain 0. At the end of a
// build that spilled, one beat with last set follows, holding the rows left
// over or none.
module hje_spill_packer (
  input clk,
  input rst_n,

  input build_start,
  input build_end,

  input spill_valid,
  input [63:0] spill_row,
  output reg spill_credit,

  output reg entry_valid,
  output reg [511:0] entry_data,
  output [7:0] entry_mask,
  output reg [27:0] entry_seq,
  output reg entry_last,
  input entry_release,

  output reg [31:0] spill_count,
  output reg done
);

  // Row buffer, written from the boundary
  reg [63:0] rows [0:3];
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;
  wire rows_empty = (write_pointer == read_pointer);

  always @(posedge clk) begin
    if (spill_valid) begin
      rows[write_pointer[1:0]] <= spill_row;
    end
  end

  // Packing
  reg [3:0] fill;
  reg end_pending;
  wire take = !rows_empty & !entry_valid;
  wire finish = end_pending & rows_empty & !entry_valid;
  wire [7:0] fill_mask = (8'd1 << fill[2:0]) - 8'd1;

  assign entry_mask = entry_last ? fill_mask : 8'hff;

  integer slot;

  always @(posedge clk) begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (take & (fill[2:0] == slot[2:0])) begin
        entry_data[64*slot +: 64] <= rows[read_pointer[1:0]];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      spill_credit <= 1'b0;
      fill <= 4'd0;
      end_pending <= 1'b0;
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      entry_seq <= 28'd0;
      spill_count <= 32'd0;
      done <= 1'b0;
    end else begin
      if (spill_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      spill_credit <= take;

      if (build_start) begin
        fill <= 4'd0;
        entry_seq <= 28'd0;
        entry_last <= 1'b0;
        spill_count <= 32'd0;
        done <= 1'b0;
        end_pending <= 1'b0;
      end else begin
        if (spill_valid) begin
          spill_count <= spill_count + 32'd1;
        end
        if (take) begin
          fill <= fill + 4'd1;
          entry_valid <= (fill == 4'd7);
        end
        if (build_end) begin
          end_pending <= 1'b1;
        end
        if (finish) begin
          end_pending <= 1'b0;
          if (spill_count != 32'd0) begin
            entry_valid <= 1'b1;
            entry_last <= 1'b1;
          end else begin
            done <= 1'b1;
          end
        end
        if (entry_release) begin
          entry_valid <= 1'b0;
          entry_last <= 1'b0;
          entry_seq <= entry_seq + 28'd1;
          fill <= 4'd0;
          if (entry_last) begin
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
