// Fill-count loop of the scatter lane. Each cycle it looks up the fill counts {half, slot}
// of the next two rows in order, decides whether the first, both or neither are written,
// and updates the counts, all in one cycle. The second row forwards from the first when
// both go to one partition. The rows sit in registers with one-hot partition selects, so
// the lookup is a single AND-OR tree.
module hje_lane_fill #(
  parameter PARTS = 32
) (
  input clk,
  input scan_en,
  input rst_n,
  input clear,
  input [23:0] candidate_part,
  input [3:0] candidate_valid,
  input queue_room,
  input pending_set,
  input [5:0] pending_set_part,
  input pending_set_half,
  input pending_clear,
  input [5:0] pending_clear_part,
  input pending_clear_half,
  output [1:0] consume_count,
  output first_write,
  output [5:0] first_part,
  output [3:0] first_position,
  output second_write,
  output [5:0] second_part,
  output [3:0] second_position,
  output [PARTS*4-1:0] fill_counts
);

  // Row registers
  reg first_valid;
  reg [5:0] first_part_q;
  reg [PARTS-1:0] first_select;
  reg second_valid;
  reg [5:0] second_part_q;
  reg [PARTS-1:0] second_select;
  reg second_same;

  // Partition state
  wire [PARTS*4-1:0] fill_count;
  reg [PARTS*2-1:0] pending;
  reg [PARTS-1:0] half_waiting;
  integer p;

  always @(*) begin
    for (p = 0; p < PARTS; p = p + 1)
      half_waiting[p] = fill_count[4*p+3] ? pending[2*p+1] : pending[2*p];
  end

  // Lookup
  reg [4:0] first_lookup;
  reg [4:0] second_lookup;
  integer q;

  always @(*) begin
    first_lookup = 5'd0;
    second_lookup = 5'd0;
    for (q = 0; q < PARTS; q = q + 1) begin
      first_lookup = first_lookup | ({5{first_select[q]}} & {half_waiting[q], fill_count[4*q+:4]});
      second_lookup = second_lookup | ({5{second_select[q]}} & {half_waiting[q], fill_count[4*q+:4]});
    end
  end

  // First row
  wire first_slot_last = &first_lookup[2:0];
  wire first_go = first_valid & ~first_lookup[4] & queue_room;

  // Second row
  // When both rows go to one partition and the first fills its half, we stall the second row
  // in this revision.
  wire second_fill_stall = second_same & first_slot_last;
  wire second_same_ready = second_same & ~second_fill_stall;
  wire macro_conflict = second_lookup[2:0] == first_lookup[2:0];
  wire second_other_ready = ~second_same & ~second_lookup[4] & ~macro_conflict;
  wire second_go = first_go & second_valid & (second_same_ready | second_other_ready);

  // Next fill counts
  wire first_step_two = second_valid & second_same_ready;
  wire [3:0] first_next = first_lookup[3:0] + (first_step_two ? 4'd2 : 4'd1);
  wire [3:0] second_next = second_lookup[3:0] + 4'd1;
  wire [PARTS-1:0] fill_enable = (first_select & {PARTS{first_go}}) | (second_select & {PARTS{second_go}});
  genvar r;

  // A partition's clock gate opens whenever a valid row register names the partition, not on
  // the loop's decision, so its enable comes from registers and adds nothing to the loop. The
  // count therefore keeps its exact enable as a hold select.
  generate
    for (r = 0; r < PARTS; r = r + 1) begin : g_count
      wire count_clk;
      reg [3:0] count;

      hje_clock_gate u_gate_count (
        .clk(clk),
        .enable(!rst_n || clear || (first_valid && first_select[r]) || (second_valid && second_select[r])),
        .test_enable(scan_en),
        .gated_clk(count_clk)
      );

      always @(posedge count_clk) begin
        if (!rst_n || clear)
          count <= 4'd0;
        else if (fill_enable[r])
          count <= first_select[r] ? first_next : second_next;
      end

      assign fill_count[4*r+:4] = count;
    end
  endgenerate

  // Halves waiting to be read
  wire pending_clk;
  integer s;

  hje_clock_gate u_gate_pending (
    .clk(clk),
    .enable(!rst_n || clear || pending_set || pending_clear),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always @(posedge pending_clk) begin
    for (s = 0; s < PARTS*2; s = s + 1) begin
      if (!rst_n || clear)
        pending[s] <= 1'b0;
      else if (pending_set && {pending_set_part, pending_set_half} == s[6:0])
        pending[s] <= 1'b1;
      else if (pending_clear && {pending_clear_part, pending_clear_half} == s[6:0])
        pending[s] <= 1'b0;
    end
  end

  // Writes
  assign first_write = first_go;
  assign first_part = first_part_q;
  assign first_position = first_lookup[3:0];
  assign second_write = second_go;
  assign second_part = second_part_q;
  assign second_position = second_same ? first_lookup[3:0] + 4'd1 : second_lookup[3:0];
  assign consume_count = {second_go, first_go & ~second_go};
  assign fill_counts = fill_count;

  // Row window
  wire [5:0] candidate0 = candidate_part[5:0];
  wire [5:0] candidate1 = candidate_part[11:6];
  wire [5:0] candidate2 = candidate_part[17:12];
  wire [5:0] candidate3 = candidate_part[23:18];
  wire same01 = candidate0 == candidate1;
  wire same12 = candidate1 == candidate2;
  wire same23 = candidate2 == candidate3;

  wire [5:0] first_part_next = second_go ? candidate2 : first_go ? candidate1 : candidate0;
  wire [5:0] second_part_next = second_go ? candidate3 : first_go ? candidate2 : candidate1;
  wire first_valid_next = second_go ? candidate_valid[2] : first_go ? candidate_valid[1] : candidate_valid[0];
  wire second_valid_next = second_go ? candidate_valid[3] : first_go ? candidate_valid[2] : candidate_valid[1];
  wire second_same_next = second_go ? same23 : first_go ? same12 : same01;
  integer t;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
      second_valid <= second_valid_next;
    end
    first_part_q <= first_part_next;
    second_part_q <= second_part_next;
    second_same <= second_same_next;
    for (t = 0; t < PARTS; t = t + 1) begin
      first_select[t] <= first_part_next == t[5:0];
      second_select[t] <= (second_part_next == t[5:0]) & ~second_same_next;
    end
  end

  // Pairing check
  // Simulation only, because synthesis keeps every register it reads. We count the rows that
  // the FIFO offered a cycle ago less those taken then, which are the rows the loop holds now,
  // and look up both rows' counts by partition number rather than through the selects.
`ifndef SYNTHESIS
  reg check_armed;
  reg [2:0] check_rows;
  reg [3:0] check_first_count;
  reg check_first_waiting;
  reg [3:0] check_second_count;
  reg check_second_waiting;
  integer c;

  initial check_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
      check_rows <= 3'd0;
    end else begin
      check_rows <= (candidate_valid[3] ? 3'd4 : candidate_valid[2] ? 3'd3 : candidate_valid[1] ? 3'd2 :
                     candidate_valid[0] ? 3'd1 : 3'd0) - {1'b0, consume_count};
    end
  end

  always @(*) begin
    check_first_count = 4'd0;
    check_first_waiting = 1'b0;
    check_second_count = 4'd0;
    check_second_waiting = 1'b0;
    for (c = 0; c < PARTS; c = c + 1) begin
      if (first_part_q == c[5:0]) begin
        check_first_count = fill_count[4*c+:4];
        check_first_waiting = pending[2*c+fill_count[4*c+3]];
      end
      if (second_part_q == c[5:0]) begin
        check_second_count = fill_count[4*c+:4];
        check_second_waiting = pending[2*c+fill_count[4*c+3]];
      end
    end
  end

  wire check_same = first_part_q == second_part_q;
  wire check_same_ready = check_first_count[2:0] != 3'd7;
  wire check_other_ready = ~check_second_waiting & (check_second_count[2:0] != check_first_count[2:0]);
  wire check_pair_due = check_rows >= 3'd2 & queue_room & ~check_first_waiting &
                        (check_same ? check_same_ready : check_other_ready);

  // Sampled on the falling edge, as the page writer's checks are, so that every term is settled.
  always @(negedge clk) begin
    if (rst_n && check_armed) begin
      pair_taken: assert (!check_pair_due || consume_count == 2'd2);
    end
  end
`endif

endmodule
