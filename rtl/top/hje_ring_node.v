// Register ring node on ring_clk. Packets pass from the input register to the
// output register in two cycles. A request addressed here (hops 0) is taken off
// and handed to the clk domain by a request toggle with its fields held, and
// the answer goes into the first empty slot after the acknowledge toggle
// returns. A request that finds the node busy or the clk domain in reset is
// answered at once in its own slot with the error bit set.
module hje_ring_node (
  input ring_clk,
  input ring_rst_n,

  input ring_in_valid,
  input [47:0] ring_in_data,
  output reg ring_out_valid,
  output reg [47:0] ring_out_data,

  output reg request_toggle,
  output reg request_write,
  output reg [9:0] request_address,
  output reg [31:0] request_data,

  input acknowledge_toggle,
  input answer_error,
  input [31:0] answer_data,
  input clk_in_reset,
  output reg clk_reset_held
);

  wire rst_n;
  wire acknowledge_sync;
  wire clk_reset_sync;

  hje_reset_sync u_rst_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(rst_n)
  );

  hje_sync u_acknowledge_sync (
    .clk(ring_clk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  hje_sync u_reset_sync (
    .clk(ring_clk),
    .data_in(clk_in_reset),
    .data_out(clk_reset_sync)
  );

  // Input register
  // We leave the valid bit out of the reset, because the node acts on it only
  // out of reset, so a packet that arrives in the synchronizer's last reset
  // cycle is served in the first cycle after it.
  reg in_valid;
  reg [47:0] in_data;

  always @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  // Packet fields
  wire [1:0] kind = in_data[47:46];
  wire [2:0] hops = in_data[45:43];
  wire [9:0] address = in_data[41:32];
  wire [31:0] data = in_data[31:0];
  wire is_request = !kind[1];
  wire for_us = in_valid & is_request & (hops == 3'd0);

  // Node state
  reg waiting;
  reg answer_ready;
  reg answer_kind;
  reg answer_error_held;
  reg [9:0] answer_address;
  reg [31:0] answer_data_held;

  // Reset view returned to the clk side
  // We may reset the toggle for as long as we see the clk domain in reset,
  // which lags the domain's own reset. The clk side keeps following the toggle
  // until this copy falls, a cycle after our last reset of the toggle, and we
  // take no request until then, so no toggle edge of either kind meets the end
  // of its following.
  always @(posedge ring_clk) begin
    clk_reset_held <= clk_reset_sync;
  end

  wire clk_side_reset = clk_reset_sync | clk_reset_held;
  wire handshake_open = (request_toggle != acknowledge_sync);
  wire busy = waiting | answer_ready | handshake_open;
  wire refuse = for_us & (busy | clk_side_reset);
  wire free_request = for_us & !busy & !clk_side_reset;
  wire take = free_request & rst_n;
  wire answer_back = waiting & !handshake_open;

  // The synchronizer's output falls asynchronously with ring_rst_n, so of the
  // registers that decide whether a request starts an access, only the
  // request toggle takes it. The fields load on the request alone: while no
  // handshake is open the clk side does not read them, and the toggle says
  // whether they are used. The state registers that take the reset beside the
  // toggle are cleared again at the next edge, which samples the reset too.
  // The address and kind are cleared while the clk domain is in reset, when
  // no request is taken.
  always @(posedge ring_clk) begin
    if (clk_reset_sync) begin
      request_write <= 1'b0;
      request_address <= 10'd0;
    end else if (free_request) begin
      request_write <= kind[0];
      request_address <= address;
    end
    if (free_request) begin
      request_data <= data;
      answer_kind <= kind[0];
      answer_address <= address;
    end
    if (answer_back) begin
      answer_error_held <= answer_error;
      answer_data_held <= answer_data;
    end
  end

  wire insert = !in_valid & answer_ready;
  wire [2:0] hops_up = (hops == 3'd7) ? 3'd7 : hops + 3'd1;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      waiting <= 1'b0;
      answer_ready <= 1'b0;
      if (clk_reset_sync) begin
        request_toggle <= 1'b0;
      end
    end else begin
      ring_out_valid <= (in_valid & !take) | insert;

      if (take) begin
        request_toggle <= !request_toggle;
        waiting <= 1'b1;
      end else if (answer_back) begin
        waiting <= 1'b0;
        answer_ready <= 1'b1;
      end else if (insert) begin
        answer_ready <= 1'b0;
      end
    end
  end

  // Output register
  always @(posedge ring_clk) begin
    if (insert) begin
      ring_out_data <= {1'b1, answer_kind, 3'd0, answer_error_held, answer_address, answer_data_held};
    end else if (refuse) begin
      ring_out_data <= {1'b1, kind[0], 3'd0, 1'b1, address, 32'd0};
    end else if (is_request) begin
      ring_out_data <= {kind, hops - 3'd1, in_data[42:0]};
    end else begin
      ring_out_data <= {kind, hops_up, in_data[42:0]};
    end
  end

endmodule
