// Histogram, head and tail reads for the ring. A histogram read sets the
// lane's counter address and takes the answer four cycles later from that
// lane's boundary register. Head and tail reads wait for a cycle in which the page
// writer leaves the macro free and take the word in the next cycle.
module hje_read_path (
  input clk,
  input rst_n,
  input scan_en,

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

  wire [127:0] hist_capture;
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
  // A lane's word is taken only while a read of that lane waits for it.
  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      reg [31:0] capture;
      wire capture_clk;

      hje_clock_gate u_gate_histogram (
        .clk(clk),
        .enable(hist_active & (lane == k)),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
      );

      always @(posedge capture_clk) begin
        capture <= hist_data[32*k +: 32];
      end

      assign hist_capture[32*k +: 32] = capture;
    end
  endgenerate

  // Access address
  wire address_clk;

  hje_clock_gate u_gate_address (
    .clk(clk),
    .enable(access_start & mapped),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always @(posedge address_clk) begin
    address <= access_address[7:0];
  end

  // One address register per lane, written by constant selects
  wire hist_access = access_start & mapped & (access_address[9:8] == 2'b00);
  wire hist_address_clk;

  hje_clock_gate u_gate_histogram_address (
    .clk(clk),
    .enable(!rst_n | hist_access),
    .test_enable(scan_en),
    .gated_clk(hist_address_clk)
  );

  always @(posedge hist_address_clk) begin
    if (!rst_n) begin
      hist_address <= 24'd0;
    end else begin
      case (access_address[7:6])
        2'd0: hist_address[5:0] <= access_address[5:0];
        2'd1: hist_address[11:6] <= access_address[5:0];
        2'd2: hist_address[17:12] <= access_address[5:0];
        default: hist_address[23:18] <= access_address[5:0];
      endcase
    end
  end

  // Answer data
  // Held through reset, as it is read only with done.
  wire write_answer = access_start & mapped & access_write;
  wire hist_answer = hist_active & (hist_wait == 3'd4);
  wire answer_clk;

  hje_clock_gate u_gate_answer (
    .clk(clk),
    .enable(rst_n & (write_answer | hist_answer | head_read | tail_read)),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always @(posedge answer_clk) begin
    if (tail_read) begin
      read_data <= {4'd0, tail_read_data[27:0]};
    end else if (head_read) begin
      read_data <= head_read_data;
    end else if (hist_answer) begin
      read_data <= hist_capture[32*lane +: 32];
    end else begin
      read_data <= 32'd0;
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
      end
      if (tail_read) begin
        done <= 1'b1;
        error <= 1'b0;
        tail_slot <= tail_read_data[33:28];
      end
    end
  end

endmodule
