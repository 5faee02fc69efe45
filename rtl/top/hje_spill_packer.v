// Spill packer. Spilled build rows arrive one at a time from the join unit,
// pass the boundary register and fill an eight-row beat of chain 0. A full
// beat moves into the entry register that the page writer reads, so the next
// beat fills while it waits. Credits go back only while the rows not yet
// stored cover every credit outstanding. At the end of a build that spilled,
// one beat with last set follows, holding the rows left over or none.
module hje_spill_packer (
  input clk,
  input rst_n,
  input scan_en,

  input build_start,
  input build_end,

  input spill_valid,
  input [63:0] spill_row,
  output reg spill_credit,

  output reg entry_valid,
  output [511:0] entry_data,
  output [7:0] entry_mask,
  output reg [27:0] entry_seq,
  output reg entry_last,
  input entry_release,

  output reg [31:0] spill_count,
  output reg done
);

  localparam CREDITS = 3'd5;

  reg [2:0] fill;
  reg beat_full;
  reg [2:0] entry_fill;
  reg [2:0] held;
  reg end_pending;

  // Boundary registers
  // The row register is read only when the valid register is set, so its
  // gate opens on the join unit's valid alone.
  reg row_new;
  reg [63:0] row_in;
  wire row_clk;

  hje_clock_gate u_gate_row (
    .clk(clk),
    .enable(spill_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always @(posedge row_clk) begin
    row_in <= spill_row;
  end

  // Beat and entry moves
  // The eighth row goes straight into the entry when the entry is free, and
  // otherwise into the last slot, and the whole beat moves once it is.
  wire entry_free = !entry_valid | entry_release;
  wire beat_done = row_new & (fill == 3'd7);
  wire finish = end_pending & !entry_valid & !beat_full;
  wire last_load = finish & (spill_count != 32'd0);
  wire direct_load = beat_done & entry_free;
  wire held_load = beat_full & entry_free;
  wire entry_load = direct_load | held_load | last_load;

  wire [2:0] fill_next = last_load ? 3'd0 : fill + {2'd0, row_new};
  wire beat_full_next = (beat_done & !entry_free) | (beat_full & !entry_free);
  wire entry_valid_next = entry_load | (entry_valid & !entry_release);

  // Credits
  wire [4:0] stored_next = {entry_valid_next & beat_full_next, entry_valid_next ^ beat_full_next, fill_next};
  wire [4:0] free_next = 5'd16 - stored_next;
  wire [2:0] held_next = held + {2'd0, row_new};
  wire [4:0] outstanding = {2'd0, CREDITS - held_next};
  wire give = (held_next != 3'd0) & (free_next > outstanding);
  wire [7:0] last_mask = (8'd1 << entry_fill) - 8'd1;

  // Sequence increment in two halves with a registered carry, so no carry
  // runs through all 28 bits
  reg seq_low_full;
  wire [13:0] seq_low_next = entry_seq[13:0] + 14'd1;
  wire [13:0] seq_high_next = seq_low_full ? entry_seq[27:14] + 14'd1 : entry_seq[27:14];

  assign entry_mask = entry_last ? last_mask : 8'hff;

  // Row count and beat sequence
  wire count_clk;
  wire sequence_clk;

  hje_clock_gate u_gate_count (
    .clk(clk),
    .enable(!rst_n | build_start | row_new),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  hje_clock_gate u_gate_sequence (
    .clk(clk),
    .enable(!rst_n | build_start | entry_release),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n | build_start) begin
      spill_count <= 32'd0;
    end else begin
      spill_count <= spill_count + 32'd1;
    end
  end

  always @(posedge sequence_clk) begin
    if (!rst_n | build_start) begin
      entry_seq <= 28'd0;
      seq_low_full <= 1'b0;
    end else begin
      entry_seq <= {seq_high_next, seq_low_next};
      seq_low_full <= (seq_low_next == 14'h3fff);
    end
  end

  // Rows into the beat, and the beat into the entry
  wire entry_clk;

  hje_clock_gate u_gate_entry (
    .clk(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  genvar slot;

  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
      reg [63:0] row;
      reg [63:0] entry_row;
      wire slot_clk;

      hje_clock_gate u_gate_slot (
        .clk(clk),
        .enable(row_new & (fill == slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always @(posedge slot_clk) begin
        row <= row_in;
      end

      if (slot == 7) begin : g_direct
        always @(posedge entry_clk) begin
          entry_row <= direct_load ? row_in : row;
        end
      end else begin : g_moved
        always @(posedge entry_clk) begin
          entry_row <= row;
        end
      end

      assign entry_data[64*slot +: 64] = entry_row;
    end
  endgenerate

  // Held beat check
  // Simulation only, because synthesis keeps every register it reads. A beat that waits for
  // the page writer must keep its rows, mask, sequence and last flag until it is released.
`ifndef SYNTHESIS
  reg check_armed;
  reg check_waiting;
  reg [511:0] check_data;
  reg [7:0] check_mask;
  reg [27:0] check_seq;
  reg check_last;

  initial check_armed = 1'b0;

  always @(posedge clk) begin
    check_armed <= check_armed | !rst_n;
    check_waiting <= rst_n & entry_valid & !entry_release & !build_start;
    check_data <= entry_data;
    check_mask <= entry_mask;
    check_seq <= entry_seq;
    check_last <= entry_last;
  end

  // Sampled on the falling edge, as the page writer's checks are, so that every term is settled.
  always @(negedge clk) begin
    if (rst_n && check_armed && check_waiting) begin
      beat_held: assert (entry_valid && entry_data == check_data && entry_mask == check_mask &&
                         entry_seq == check_seq && entry_last == check_last);
    end
  end
`endif

  always @(posedge clk) begin
    if (!rst_n) begin
      row_new <= 1'b0;
      spill_credit <= 1'b0;
      fill <= 3'd0;
      beat_full <= 1'b0;
      held <= 3'd0;
      end_pending <= 1'b0;
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      entry_fill <= 3'd0;
      done <= 1'b0;
    end else begin
      row_new <= spill_valid;
      spill_credit <= give;
      held <= held_next - {2'd0, give};
      fill <= fill_next;
      beat_full <= beat_full_next;

      if (build_start) begin
        entry_last <= 1'b0;
        done <= 1'b0;
        end_pending <= 1'b0;
      end else begin
        entry_valid <= entry_valid_next;
        if (entry_release) begin
          entry_last <= 1'b0;
          if (entry_last) begin
            done <= 1'b1;
          end
        end
        if (build_end) begin
          end_pending <= 1'b1;
        end
        if (finish) begin
          end_pending <= 1'b0;
          if (spill_count != 32'd0) begin
            entry_last <= 1'b1;
            entry_fill <= fill;
          end else begin
            done <= 1'b1;
          end
        end
      end
    end
  end

endmodule
