// Reset sequencing of the clk domain. The synchronized reset is stretched to
// at least 16 cycles, and the core is in reset from its first cycle to the end
// of the stretch. The write port drains from the first cycle of reset until it
// owes nothing or a bound runs out, and only then takes its own reset. The ring
// sees the domain in reset until both are over.
module hje_reset_control (
  input clk,
  input rst_n,
  input port_drained,
  input job_start,
  output reg core_rst_n,
  output early_rst_n,
  output port_rst_n,
  output reg port_drain,
  output reg [4:0] partition_rst_n,
  output reg clk_in_reset
);

  wire sync_rst_n;
  reg [4:0] stretch_count;
  reg [10:0] drain_timer;
  reg port_in_reset;
  reg job_seen;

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

  // Core reset
  always @(posedge clk) begin
    core_rst_n <= sync_rst_n & stretch_done;
  end

  // Drain bound
  // The timer depends on the synchronized reset alone, so its count is known
  // even where the port's state is not, as at power-up.
  wire [10:0] timer_next = drain_timer + 11'd1;
  wire bound_reached = (timer_next == 11'h7ff);

  always @(posedge clk) begin
    if (!sync_rst_n) begin
      drain_timer <= 11'd0;
    end else if (drain_timer != 11'h7ff) begin
      drain_timer <= timer_next;
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      job_seen <= 1'b0;
    end else if (job_start) begin
      job_seen <= 1'b1;
    end
  end

  // Port drain and reset
  // At the bound we reset the port whether or not it is still draining,
  // unless a job has started since the reset. An idle port loses nothing by
  // it, and a power-up state that no reset has reached becomes known there.
  wire bound_reset = bound_reached & (port_drain | !job_seen);
  wire drain_end = (port_drain & port_drained) | bound_reset;

  always @(posedge clk) begin
    port_drain <= (!sync_rst_n & !port_in_reset) | (port_drain & !drain_end);
    port_in_reset <= drain_end | (port_in_reset & !(sync_rst_n & stretch_done));
  end

  assign port_rst_n = !port_in_reset;

  // Partition reset and ring-side view
  always @(posedge clk) begin
    partition_rst_n <= {5{core_rst_n}};
    clk_in_reset <= !core_rst_n | port_drain;
  end

endmodule
