// Histogram, head and tail reads for the ring. A histogram read sets the
// lane's counter address and takes the answer four cycles later from that
// lane's boundary register. Head and tail reads wait for a cycle in which the page
// writer leaves the macro free and take the word in the next cycle.
module hje_read_path (
  input clk,
  input rst_n,

  input access_start,
  input access_write,
  input [9:0] access_address,
  output reg done,
  output reg error,
  output reg [31:0] read_data,

  output reg [23:0] hist_address,
  input [127:0] hist_data,

  output reg tail_request,
  output [7:0] tail_address,
  input tail_grant,
  input [33:0] tail_read_data,
  output reg head_request,
  output [7:0] head_address,
  input head_grant,
  input [31:0] head_read_data,

  output reg [5:0] tail_slot
);

  reg [127:0] hist_capture;
  reg [7:0] address;
  reg [2:0] hist_wait;
  reg hist_active;
  reg tail_read;
  reg head_read;

  assign tail_address = address;
  assign head_address = address;

  wire mapped = (access_address[9:8] != 2'b11);
  wire [1:0] lane = address[7:6];

  // Histogram boundary registers
  always @(posedge clk) begin
    hist_capture <= hist_data;
  end

  always @(posedge clk) begin
    if (access_start & mapped) begin
      address <= access_address[7:0];
    end
  end

  // One address register per lane, written by constant selects
  wire hist_access = access_start & mapped & (access_address[9:8] == 2'b00);

  always @(posedge clk) begin
    if (!rst_n) begin
      hist_address <= 24'd0;
    end else if (hist_access) begin
      case (access_address[7:6])
        2'd0: hist_address[5:0] <= access_address[5:0];
        2'd1: hist_address[11:6] <= access_address[5:0];
        2'd2: hist_address[17:12] <= access_address[5:0];
        default: hist_address[23:18] <= access_address[5:0];
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      error <= 1'b0;
      hist_active <= 1'b0;
      hist_wait <= 3'd0;
      tail_request <= 1'b0;
      head_request <= 1'b0;
      tail_read <= 1'b0;
      head_read <= 1'b0;
      tail_slot <= 6'd0;
    end else begin
      done <= 1'b0;
      tail_read <= tail_grant;
      head_read <= head_grant;

      if (access_start & mapped) begin
        if (access_write) begin
          done <= 1'b1;
          error <= 1'b1;
          read_data <= 32'd0;
        end else if (access_address[9:8] == 2'b00) begin
          hist_active <= 1'b1;
          hist_wait <= 3'd0;
        end else if (access_address[9:8] == 2'b01) begin
          head_request <= 1'b1;
        end else begin
          tail_request <= 1'b1;
        end
      end

      if (hist_active) begin
        hist_wait <= hist_wait + 3'd1;
        if (hist_wait == 3'd4) begin
          hist_active <= 1'b0;
          done <= 1'b1;
          error <= 1'b0;
          read_data <= hist_capture[32*lane +: 32];
        end
      end

      if (head_grant) begin
        head_request <= 1'b0;
      end
      if (tail_grant) begin
        tail_request <= 1'b0;
      end

      if (head_read) begin
        done <= 1'b1;
        error <= 1'b0;
        read_data <= head_read_data;
      end
      if (tail_read) begin
        done <= 1'b1;
        error <= 1'b0;
        read_data <= {4'd0, tail_read_data[27:0]};
        tail_slot <= tail_read_data[33:28];
      end
    end
  end

endmodule
