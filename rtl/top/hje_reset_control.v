// Reset sequencing of the clk domain. The synchronized reset is stretched to
// at least 16 cycles and resets the core at once, while the write port keeps
// running until it has drained and only then takes the reset. The partitions
// get a registered copy of the core reset.
module hje_reset_control (
  input clk,
  input rst_n,
  input port_drained,
  output reg core_rst_n,
  output early_rst_n,
  output port_rst_n,
  output reg [4:0] partition_rst_n,
  output reg clk_in_reset
);

  wire sync_rst_n;
  reg [4:0] stretch_count;
  reg [10:0] drain_timer;
  reg drain_over;

  hje_reset_sync u_rst_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(sync_rst_n)
  );

  // The synchronizer's output falls as rst_n does, so the handshake outputs
  // that must be low from the first cycle of a reset take it directly
  assign early_rst_n = sync_rst_n;

  // Stretch
  wire stretch_done = (stretch_count == 5'd16);

  always @(posedge clk) begin
    if (!sync_rst_n) begin
      stretch_count <= 5'd0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 5'd1;
    end
  end

  // Drain bound
  // We give up on the drain after 2047 cycles so that a power-up with a random
  // port state, whose responses never come, still leaves reset.
  wire drain_timeout = (drain_timer == 11'h7ff);

  always @(posedge clk) begin
    if (core_rst_n | !stretch_done) begin
      drain_timer <= 11'd0;
    end else if (!drain_timeout) begin
      drain_timer <= drain_timer + 11'd1;
    end
  end

  always @(posedge clk) begin
    drain_over <= !core_rst_n & (drain_over | port_drained | drain_timeout);
  end

  // Core and port reset
  always @(posedge clk) begin
    core_rst_n <= sync_rst_n & stretch_done & (core_rst_n | drain_over);
  end

  assign port_rst_n = core_rst_n | !drain_over;

  // Partition reset and ring-side view
  always @(posedge clk) begin
    partition_rst_n <= {5{core_rst_n}};
    clk_in_reset <= !core_rst_n;
  end

endmodule
