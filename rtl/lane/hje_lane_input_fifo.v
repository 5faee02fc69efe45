// Input FIFO of the scatter lane. Each accepted entry of up to two rows is hashed and its
// present rows are packed into a ring of thirty-two row slots, so the fill-count loop can take
// any one or two rows in order. Credits are returned per entry: we keep two row slots
// reserved for every entry the sender may still send and return a credit once two more
// slots are free.
module hje_lane_input_fifo #(
  parameter PARTS = 32
) (
  input clk,
  input scan_en,
  input rst_n,
  input clear,
  input [1:0] pass,
  input in_valid,
  input [1:0] in_keep,
  input [127:0] in_rows,
  input in_last,
  output reg in_credit,
  input [1:0] consume_count,
  output [23:0] candidate_part,
  output [3:0] candidate_valid,
  output [63:0] first_row,
  output [63:0] second_row,
  output empty,
  output reg last_seen
);

  // Boundary register
  reg entry_valid;
  reg [1:0] entry_keep;
  reg [127:0] entry_rows;
  reg entry_last;

  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= in_valid;
    entry_keep <= in_keep;
    entry_rows <= in_rows;
    entry_last <= in_last;
  end

  // Hash
  wire [5:0] row0_part;
  wire [5:0] row1_part;

  hje_lane_hash #(.PARTS(PARTS)) u_hash0 (
    .key(entry_rows[31:0]),
    .pass(pass),
    .partition(row0_part)
  );

  hje_lane_hash #(.PARTS(PARTS)) u_hash1 (
    .key(entry_rows[95:64]),
    .pass(pass),
    .partition(row1_part)
  );

  // Packing
  wire [1:0] keep = entry_valid ? entry_keep : 2'b00;
  wire [1:0] row_count = {1'b0, keep[0]} + {1'b0, keep[1]};
  wire [63:0] pack_row0 = keep[0] ? entry_rows[63:0] : entry_rows[127:64];
  wire [5:0] pack_part0 = keep[0] ? row0_part : row1_part;
  wire [63:0] pack_row1 = entry_rows[127:64];
  wire [5:0] pack_part1 = row1_part;

  // Row slots, one clock gate each
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;
  wire [4:0] write_next = write_pointer[4:0] + 5'd1;
  wire [32*64-1:0] slot_row;
  wire [32*6-1:0] slot_part;
  genvar i;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_slot
      wire first_here = row_count != 2'd0 && write_pointer[4:0] == i;
      wire second_here = row_count == 2'd2 && write_next == i;
      wire slot_clk;
      reg [63:0] row;
      reg [5:0] part;

      hje_clock_gate u_gate_slot (
        .clk(clk),
        .enable(first_here | second_here),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always @(posedge slot_clk) begin
        row <= first_here ? pack_row0 : pack_row1;
        part <= first_here ? pack_part0 : pack_part1;
      end

      assign slot_row[64*i+:64] = row;
      assign slot_part[6*i+:6] = part;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      write_pointer <= write_pointer + {4'd0, row_count};
      read_pointer <= read_pointer + {4'd0, consume_count};
    end
  end

  // Candidates for the loop
  wire [5:0] occupancy = write_pointer - read_pointer;
  wire [4:0] read1 = read_pointer[4:0] + 5'd1;
  wire [4:0] read2 = read_pointer[4:0] + 5'd2;
  wire [4:0] read3 = read_pointer[4:0] + 5'd3;

  assign candidate_part = {slot_part[6*read3+:6], slot_part[6*read2+:6], slot_part[6*read1+:6], slot_part[6*read_pointer[4:0]+:6]};
  assign candidate_valid[0] = occupancy != 6'd0;
  assign candidate_valid[1] = occupancy > 6'd1;
  assign candidate_valid[2] = occupancy > 6'd2;
  assign candidate_valid[3] = occupancy > 6'd3;
  assign first_row = slot_row[64*read_pointer[4:0]+:64];
  assign second_row = slot_row[64*read1+:64];
  assign empty = occupancy == 6'd0;

  // End of input
  always @(posedge clk) begin
    if (!rst_n)
      last_seen <= 1'b0;
    else if (entry_valid && entry_last)
      last_seen <= 1'b1;
    else if (clear)
      last_seen <= 1'b0;
  end

  // Credit return
  reg [4:0] free_slots;
  reg [1:0] consumed;
  wire credit_due = free_slots > 5'd1;
  wire [4:0] entry_release = entry_valid ? {3'd0, 2'd2 - row_count} : 5'd0;
  wire [4:0] credit_reserve = credit_due ? 5'd2 : 5'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= 5'd0;
      consumed <= 2'd0;
      in_credit <= 1'b0;
    end else begin
      free_slots <= free_slots + entry_release + {3'd0, consumed} - credit_reserve;
      consumed <= consume_count;
      in_credit <= credit_due;
    end
  end

endmodule
