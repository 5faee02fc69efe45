// Scatter lane of the hash join engine. It takes up to two rows a cycle from its input FIFO,
// hashes their keys with CRC-32C and appends each row to the page half of its partition,
// one row per 128x64 register file. A full half is read across the eight macros as one
// 512-bit beat, and at the end of a job every partition that received rows gets a last beat.
module hje_lane #(
  parameter PARTS = 32
) (
  input clk,
  input rst_n,
  input scan_en,
  input [3:0] scan_in,
  output [3:0] scan_out,
  input job_start,
  input [1:0] job_pass,
  input in_valid,
  input [1:0] in_keep,
  input [127:0] in_rows,
  input in_last,
  output in_credit,
  output out_valid,
  output [511:0] out_data,
  output [7:0] out_mask,
  output [5:0] out_part,
  output [27:0] out_seq,
  output out_last,
  input out_credit,
  output flush_done,
  input [5:0] hist_addr,
  output [31:0] hist_data
);

  // Scan chains are stitched after placement.
  assign scan_out = 4'd0;

  // Reset and job control
  // We register the reset once more here, so that its tree inside the lane gets a full cycle.
  reg reset_n;
  reg job_clear;
  reg [1:0] pass;

  always @(posedge clk) begin
    reset_n <= rst_n;
    if (!reset_n)
      job_clear <= 1'b0;
    else
      job_clear <= job_start;
    pass <= job_pass;
  end

  // Input FIFO
  wire [1:0] consume_count;
  wire [23:0] candidate_part;
  wire [3:0] candidate_valid;
  wire [63:0] first_row;
  wire [63:0] second_row;
  wire input_empty;
  wire last_seen;

  hje_lane_input_fifo #(.PARTS(PARTS)) u_input (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(reset_n),
    .clear(job_clear),
    .pass(pass),
    .in_valid(in_valid),
    .in_keep(in_keep),
    .in_rows(in_rows),
    .in_last(in_last),
    .in_credit(in_credit),
    .consume_count(consume_count),
    .candidate_part(candidate_part),
    .candidate_valid(candidate_valid),
    .first_row(first_row),
    .second_row(second_row),
    .empty(input_empty),
    .last_seen(last_seen)
  );

  // Fill-count loop
  wire queue_room;
  wire completion_valid;
  wire [5:0] completion_part;
  wire completion_half;
  wire pending_clear;
  wire [5:0] pending_clear_part;
  wire pending_clear_half;
  wire first_write;
  wire [5:0] first_part;
  wire [3:0] first_position;
  wire second_write;
  wire [5:0] second_part;
  wire [3:0] second_position;
  wire [PARTS*4-1:0] fill_counts;

  hje_lane_fill #(.PARTS(PARTS)) u_fill (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(reset_n),
    .clear(job_clear),
    .candidate_part(candidate_part),
    .candidate_valid(candidate_valid),
    .queue_room(queue_room),
    .pending_set(completion_valid),
    .pending_set_part(completion_part),
    .pending_set_half(completion_half),
    .pending_clear(pending_clear),
    .pending_clear_part(pending_clear_part),
    .pending_clear_half(pending_clear_half),
    .consume_count(consume_count),
    .first_write(first_write),
    .first_part(first_part),
    .first_position(first_position),
    .second_write(second_write),
    .second_part(second_part),
    .second_position(second_position),
    .fill_counts(fill_counts)
  );

  // Write stage
  wire [7:0] write_enable;
  wire [55:0] write_address;
  wire [511:0] write_data;
  wire write_busy;
  wire written_first;
  wire [5:0] written_first_part;
  wire written_second;
  wire [5:0] written_second_part;
  wire wrap_valid;

  hje_lane_write_mux u_write (
    .clk(clk),
    .rst_n(reset_n),
    .first_write(first_write),
    .first_part(first_part),
    .first_position(first_position),
    .first_row(first_row),
    .second_write(second_write),
    .second_part(second_part),
    .second_position(second_position),
    .second_row(second_row),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .busy(write_busy),
    .first_valid(written_first),
    .first_valid_part(written_first_part),
    .second_valid(written_second),
    .second_valid_part(written_second_part),
    .completion_valid(completion_valid),
    .completion_part(completion_part),
    .completion_half(completion_half),
    .wrap_valid(wrap_valid)
  );

  // Row counters
  wire [PARTS*28-1:0] upper_counts;
  wire [PARTS-1:0] touched;

  hje_lane_histogram #(.PARTS(PARTS)) u_histogram (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(reset_n),
    .clear(job_clear),
    .fill_counts(fill_counts),
    .first_valid(written_first),
    .first_part(written_first_part),
    .second_valid(written_second),
    .second_part(written_second_part),
    .wrap_valid(wrap_valid),
    .wrap_part(completion_part),
    .read_address(hist_addr),
    .read_data(hist_data),
    .upper_counts(upper_counts),
    .touched(touched)
  );

  // Register files
  wire read_enable;
  wire [6:0] read_address;
  wire [511:0] read_data;
  genvar m;

  generate
    for (m = 0; m < 8; m = m + 1) begin : g_slot
      hje_sram_rf128x64 u_page (
        .clk(clk),
        .scan_en(scan_en),
        .write_enable(write_enable[m]),
        .write_address(write_address[7*m+:7]),
        .write_data(write_data[64*m+:64]),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data[64*m+:64])
      );
    end
  endgenerate

  // Page read path
  wire queue_empty;
  wire flush_active;
  wire flush_valid;
  wire [5:0] flush_part;
  wire flush_half;
  wire flush_take;
  wire read_idle;

  hje_lane_page_read #(.PARTS(PARTS)) u_read (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(reset_n),
    .completion_valid(completion_valid),
    .completion_part(completion_part),
    .completion_half(completion_half),
    .queue_room(queue_room),
    .queue_empty(queue_empty),
    .flush_active(flush_active),
    .flush_valid(flush_valid),
    .flush_part(flush_part),
    .flush_half(flush_half),
    .flush_take(flush_take),
    .pending_clear(pending_clear),
    .pending_clear_part(pending_clear_part),
    .pending_clear_half(pending_clear_half),
    .upper_counts(upper_counts),
    .fill_counts(fill_counts),
    .wrap_valid(wrap_valid),
    .wrap_part(completion_part),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_mask(out_mask),
    .out_part(out_part),
    .out_seq(out_seq),
    .out_last(out_last),
    .out_credit(out_credit),
    .idle(read_idle)
  );

  // End-of-job flush
  hje_lane_flush #(.PARTS(PARTS)) u_flush (
    .clk(clk),
    .rst_n(reset_n),
    .clear(job_clear),
    .last_seen(last_seen),
    .input_empty(input_empty),
    .write_busy(write_busy),
    .queue_empty(queue_empty),
    .read_idle(read_idle),
    .touched(touched),
    .fill_counts(fill_counts),
    .flush_active(flush_active),
    .flush_valid(flush_valid),
    .flush_part(flush_part),
    .flush_half(flush_half),
    .flush_take(flush_take),
    .flush_done(flush_done)
  );

  // Last beat check
  // Simulation only, because synthesis keeps every register it reads. We mark each partition
  // as the loop writes its rows, apart from the histogram's own marks that the flush walks, and
  // every beat marked last must belong to a marked partition.
`ifndef SYNTHESIS
  reg check_armed;
  reg [PARTS-1:0] check_rows_seen;
  integer c;

  initial check_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n || job_clear) begin
      check_armed <= check_armed | !reset_n;
      check_rows_seen <= {PARTS{1'b0}};
    end else begin
      for (c = 0; c < PARTS; c = c + 1) begin
        if ((first_write && first_part == c[5:0]) || (second_write && second_part == c[5:0]))
          check_rows_seen[c] <= 1'b1;
      end
    end
  end

  // Sampled on the falling edge, as the page writer's checks are, so that every term is settled.
  always @(negedge clk) begin
    if (reset_n && check_armed) begin
      last_beat_has_rows: assert (!(out_valid && out_last) || check_rows_seen[out_part]);
    end
  end
`endif

endmodule
