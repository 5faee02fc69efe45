// End-of-job flush of the scatter lane. Once every row of the job has been written and
// every completed half has been sent to the read path, we walk the partitions and give each
// one that received rows a last beat with the rows of its current half, which may be none.
// flush_done follows when the last of these beats has left.
module hje_lane_flush #(
  parameter PARTS = 32
) (
  input clk,
  input rst_n,
  input clear,
  input last_seen,
  input input_empty,
  input write_busy,
  input queue_empty,
  input read_idle,
  input [PARTS-1:0] touched,
  input [PARTS*4-1:0] fill_counts,
  output flush_active,
  output reg flush_valid,
  output [5:0] flush_part,
  output reg flush_half,
  input flush_take,
  output reg flush_done
);

  localparam STATE_RUN = 2'd0;
  localparam STATE_WALK = 2'd1;
  localparam STATE_DRAIN = 2'd2;
  localparam STATE_DONE = 2'd3;

  reg [1:0] state;
  reg [5:0] part;
  integer p;

  // Partition under the walk
  always @(*) begin
    flush_valid = 1'b0;
    flush_half = 1'b0;
    for (p = 0; p < PARTS; p = p + 1) begin
      if (part == p[5:0]) begin
        flush_valid = touched[p];
        flush_half = fill_counts[4*p+3];
      end
    end
  end

  wire rows_done = last_seen & input_empty & ~write_busy & queue_empty;
  wire advance = ~flush_valid | flush_take;
  wire walk_end = advance & (part == PARTS[5:0] - 6'd1);

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= STATE_RUN;
      part <= 6'd0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        STATE_RUN: begin
          if (rows_done)
            state <= STATE_WALK;
        end
        STATE_WALK: begin
          if (advance)
            part <= part + 6'd1;
          if (walk_end)
            state <= STATE_DRAIN;
        end
        STATE_DRAIN: begin
          if (read_idle) begin
            state <= STATE_DONE;
            flush_done <= 1'b1;
          end
        end
        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  assign flush_active = state == STATE_WALK;
  assign flush_part = part;

endmodule
