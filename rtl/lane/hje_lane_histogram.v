// Row counters of the scatter lane. The low four bits of a partition's count are its fill
// count, kept by the fill-count loop; here we keep the upper 28 bits, which step one cycle
// after the fill count wraps, and mark the partitions that received rows. A read takes the
// upper bits as they leave the step, so it always gives the exact count.
module hje_lane_histogram #(
  parameter PARTS = 32
) (
  input clk,
  input scan_en,
  input rst_n,
  input clear,
  input [PARTS*4-1:0] fill_counts,
  input first_valid,
  input [5:0] first_part,
  input second_valid,
  input [5:0] second_part,
  input wrap_valid,
  input [5:0] wrap_part,
  input [5:0] read_address,
  output reg [31:0] read_data,
  output [PARTS*28-1:0] upper_counts,
  output reg [PARTS-1:0] touched
);

  // Upper counts
  // A partition's clock gate opens only when its count steps, and at reset and job start.
  wire [PARTS*28-1:0] upper;
  reg [PARTS*28-1:0] upper_next;
  integer p;
  genvar g;

  always @(*) begin
    for (p = 0; p < PARTS; p = p + 1) begin
      if (wrap_valid && wrap_part == p[5:0])
        upper_next[28*p+:28] = upper[28*p+:28] + 28'd1;
      else
        upper_next[28*p+:28] = upper[28*p+:28];
    end
  end

  generate
    for (g = 0; g < PARTS; g = g + 1) begin : g_count
      wire count_clk;
      reg [27:0] count;

      hje_clock_gate u_gate_count (
        .clk(clk),
        .enable(!rst_n || clear || (wrap_valid && wrap_part == g)),
        .test_enable(scan_en),
        .gated_clk(count_clk)
      );

      always @(posedge count_clk) begin
        if (!rst_n || clear)
          count <= 28'd0;
        else
          count <= upper_next[28*g+:28];
      end

      assign upper[28*g+:28] = count;
    end
  endgenerate

  assign upper_counts = upper;

  // Partitions with rows
  // The gate opens only when a row marks a partition for the first time in the job.
  reg first_new;
  reg second_new;
  wire touched_clk;
  integer n;
  integer q;

  always @(*) begin
    first_new = 1'b0;
    second_new = 1'b0;
    for (n = 0; n < PARTS; n = n + 1) begin
      first_new = first_new | (first_valid && first_part == n[5:0] && !touched[n]);
      second_new = second_new | (second_valid && second_part == n[5:0] && !touched[n]);
    end
  end

  hje_clock_gate u_gate_touched (
    .clk(clk),
    .enable(!rst_n || clear || first_new || second_new),
    .test_enable(scan_en),
    .gated_clk(touched_clk)
  );

  always @(posedge touched_clk) begin
    for (q = 0; q < PARTS; q = q + 1) begin
      if (!rst_n || clear)
        touched[q] <= 1'b0;
      else if ((first_valid && first_part == q[5:0]) || (second_valid && second_part == q[5:0]))
        touched[q] <= 1'b1;
    end
  end

  // Marks check
  // Simulation only, because synthesis keeps every register it reads. We keep marks of our own
  // from the row inputs, so a partition's first row that fails to open the gate shows here in
  // its cycle, even where a later row marks the partition before the flush reads the flags.
`ifndef SYNTHESIS
  reg check_armed;
  reg [PARTS-1:0] check_marks;
  integer c;

  initial check_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      check_armed <= check_armed | !rst_n;
      check_marks <= {PARTS{1'b0}};
    end else begin
      for (c = 0; c < PARTS; c = c + 1) begin
        if ((first_valid && first_part == c[5:0]) || (second_valid && second_part == c[5:0]))
          check_marks[c] <= 1'b1;
      end
    end
  end

  // Sampled on the falling edge, as the lane's other checks are, so that every term is settled.
  always @(negedge clk) begin
    if (rst_n && check_armed) begin
      rows_marked: assert (touched == check_marks);
    end
  end
`endif

  // Read port
  // We read the counts as they will be after this edge, so a step still in the write stage is
  // already in the value.
  reg [PARTS-1:0] address_select;
  reg [31:0] count_read;
  integer r;
  integer s;

  always @(*) begin
    count_read = 32'd0;
    for (r = 0; r < PARTS; r = r + 1)
      count_read = count_read | ({32{address_select[r]}} & {upper_next[28*r+:28], fill_counts[4*r+:4]});
  end

  always @(posedge clk) begin
    for (s = 0; s < PARTS; s = s + 1) begin
      if (!rst_n)
        address_select[s] <= 1'b0;
      else
        address_select[s] <= read_address == s[5:0];
    end
    read_data <= count_read;
  end

endmodule
