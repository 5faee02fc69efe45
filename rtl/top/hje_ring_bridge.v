// Clk side of the ring handshake. A new edge of the synchronized request toggle
// starts one register access with the ring side's held fields, and the answer
// is held while the acknowledge toggle follows. In reset, and until the ring
// side shows that it no longer sees the reset, the edge register follows the
// toggle it sees, and any request still owed an answer gets an error answer,
// so a reset never repeats or invents an access.
module hje_ring_bridge (
  input clk,
  input rst_n,
  input scan_en,

  input request_toggle,
  input request_write,
  input [9:0] request_address,
  input [31:0] request_data,
  input clk_reset_held,

  output reg acknowledge_toggle,
  output reg answer_error,
  output reg [31:0] answer_data,

  output reg access_start,
  output reg access_write,
  output reg [9:0] access_address,
  output reg [31:0] access_data,
  input access_done,
  input access_error,
  input [31:0] access_read_data
);

  wire request_sync;
  wire reset_held_sync;
  reg request_seen;
  reg active;

  hje_sync u_request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_sync)
  );

  hje_sync u_reset_held_sync (
    .clk(clk),
    .data_in(clk_reset_held),
    .data_out(reset_held_sync)
  );

  // The ring side may still reset the toggle after our reset ends
  wire following = !rst_n | reset_held_sync;
  wire edge_seen = (request_sync != request_seen);
  wire take = !following & edge_seen & !active;
  wire answer = !following & active & access_done;
  wire refuse = following & (acknowledge_toggle != request_sync);

  always @(posedge clk) begin
    if (following) begin
      request_seen <= request_sync;
      acknowledge_toggle <= request_sync;
      active <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= edge_seen & !active;
      if (edge_seen & !active) begin
        request_seen <= request_sync;
        active <= 1'b1;
      end else if (active & access_done) begin
        active <= 1'b0;
        acknowledge_toggle <= request_seen;
      end
    end
  end

  // Request fields, loaded on a new request edge
  wire access_clk;

  hje_clock_gate u_gate_access (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // Answer, held while the acknowledge toggle crosses
  wire answer_clk;

  hje_clock_gate u_gate_answer (
    .clk(clk),
    .enable(answer | refuse),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always @(posedge answer_clk) begin
    if (following) begin
      answer_error <= 1'b1;
      answer_data <= 32'd0;
    end else begin
      answer_error <= access_error;
      answer_data <= access_read_data;
    end
  end

endmodule
