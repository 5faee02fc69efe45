// Reset sequencing of the clk domain. The synchronized reset is stretched to
// at least 16 cycles, and the core is in reset from its first cycle to the end
// of the stretch. The write port drains from the first cycle of reset until it
// owes nothing, and only then takes its own reset. A reset held for 32 cycles
// ends the drain there, so a power-up reset leaves the port reset and known.
// The ring sees the domain in reset until the core and the drain are both done.
module hje_reset_control (
  input clk,
  input rst_n,
  input port_drained,
  output reg core_rst_n,
  output early_rst_n,
  output port_rst_n,
  output reg port_drain,
  output port_stop,
  output reg [4:0] partition_rst_n,
  output reg clk_in_reset
);

  wire sync_rst_n;
  reg [4:0] stretch_count;
  reg [31:0] reset_held;
  reg port_in_reset;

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

  // Long reset
  // We shift the reset into a 32-stage register rather than count its cycles.
  // From an unknown power-up state a counter stays unknown while its inputs
  // hold still, but each stage here becomes known one cycle after the one
  // before it, so the port's reset below is known after 32 cycles of reset.
  always @(posedge clk) begin
    reset_held <= {reset_held[30:0], !sync_rst_n};
  end

  wire long_reset = &reset_held;

  // Port drain and reset
  wire drain_end = (port_drain & port_drained) | long_reset;

  always @(posedge clk) begin
    port_drain <= (!sync_rst_n & !port_in_reset) | (port_drain & !drain_end);
    port_in_reset <= drain_end | (port_in_reset & !(sync_rst_n & stretch_done));
  end

  assign port_rst_n = !port_in_reset;

  // The drain register is set one edge into the reset. The port's W valid
  // register alone also takes the synchronizer's output, through port_stop,
  // so that no W beat is loaded at the reset's first edge; every other
  // decision of the port takes the drain register.
  assign port_stop = port_drain | !sync_rst_n;

  // Partition reset and ring-side view
  always @(posedge clk) begin
    partition_rst_n <= {5{core_rst_n}};
    clk_in_reset <= !core_rst_n | port_drain;
  end

endmodule
