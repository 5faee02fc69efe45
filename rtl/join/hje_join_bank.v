// One table bank: its macro and the slice beside it. A probe compares key and
// epoch with both entries of the bucket. A build puts its entry into the first
// entry that is not live and writes the bucket back one cycle after the read
// data returns, holding the bank's port for that cycle. A build's response
// carries its key back in the row ID fields for a possible spill.
module hje_join_bank (
  input clk,
  input rst_n,
  input scan_en,

  input build,
  input [3:0] epoch_next,
  input scrub_next,
  input [7:0] scrub_address_next,

  input request_valid,
  input [7:0] request_address,
  input [31:0] request_key,
  input [27:0] request_row_id,
  input [2:0] request_tag,
  input [1:0] request_lane,
  input [1:0] request_position,

  output reg [3:0] response_route,
  output reg [3:0] response_notice,
  output reg [7:0] response_half,
  output reg [1:0] response_position,
  output reg [1:0] response_match,
  output reg response_spill,
  output reg [27:0] response_row_id_0,
  output reg [27:0] response_row_id_1
);

  // Copies of the control registers, so that no register of the control
  // drives all eight banks
  reg [3:0] epoch;
  reg epoch_valid;
  reg scrub_active;
  reg scrub_write;
  reg [7:0] scrub_address;

  reg read_valid;
  reg [7:0] read_address;
  reg [31:0] read_key;
  reg [27:0] read_row_id;
  reg [2:0] read_tag;
  reg [1:0] read_lane;
  reg [1:0] read_position;
  reg [3:0] forward;

  reg write_valid;
  reg [7:0] write_address;
  reg [127:0] write_word;

  wire read_clk;
  wire write_clk;
  wire response_clk;

  wire macro_enable;
  wire macro_write;
  wire [7:0] macro_address;
  wire [127:0] macro_write_data;
  wire [127:0] macro_read_data;

  wire [127:0] bucket;
  wire live_0;
  wire live_1;
  wire match_0;
  wire match_1;
  wire full;
  wire [63:0] new_entry;
  wire [127:0] new_word;

  genvar q;

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 4'd0;
      epoch_valid <= 1'b0;
      scrub_active <= 1'b1;
      scrub_write <= 1'b1;
      scrub_address <= 8'd0;
    end else begin
      epoch <= epoch_next;
      epoch_valid <= (epoch_next != 4'd0);
      scrub_active <= scrub_next;
      scrub_write <= scrub_next;
      scrub_address <= scrub_address_next;
    end
  end

  // Bank port, scrub first, then the write-back
  // The window never issues into a scrub or into a write-back cycle.
  assign macro_enable = scrub_active | write_valid | request_valid;
  assign macro_write = scrub_active | write_valid;
  assign macro_address = scrub_active ? scrub_address : (write_valid ? write_address : request_address);
  // A scrub clears only the two epoch fields, which is enough to kill both entries
  assign macro_write_data[59:0] = write_word[59:0];
  assign macro_write_data[63:60] = scrub_write ? 4'd0 : write_word[63:60];
  assign macro_write_data[123:64] = write_word[123:64];
  assign macro_write_data[127:124] = scrub_write ? 4'd0 : write_word[127:124];

  hje_sram_256x128 u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_address),
    .wd_in(macro_write_data),
    .rd_out(macro_read_data)
  );

  // Read stage
  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      forward <= 4'd0;
    end else begin
      read_valid <= request_valid;
      forward <= {4{request_valid & build & read_valid & (read_address == request_address)}};
    end
  end

  // Pipeline data
  // Each stage's data loads only with its valid bit, and everything that
  // reads it is qualified by that bit, so the held value is never used.
  hje_clock_gate u_gate_read (
    .clk(clk),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_address <= request_address;
    read_key <= request_key;
    read_row_id <= request_row_id;
    read_tag <= request_tag;
    read_lane <= request_lane;
    read_position <= request_position;
  end

  // A build that reads the bucket of the build just before it gets the old
  // word from the macro, because that write lands at the next edge. We take
  // the bucket from the write-back register instead, through four copies of
  // the select.
  generate
    for (q = 0; q < 4; q = q + 1) begin : gen_forward
      assign bucket[32 * q + 31:32 * q] = forward[q] ? write_word[32 * q + 31:32 * q] : macro_read_data[32 * q + 31:32 * q];
    end
  endgenerate

  // Compare and insert
  assign live_0 = epoch_valid & (bucket[63:60] == epoch);
  assign live_1 = epoch_valid & (bucket[127:124] == epoch);
  assign match_0 = live_0 & (bucket[31:0] == read_key);
  assign match_1 = live_1 & (bucket[95:64] == read_key);
  assign full = live_0 & live_1;
  assign new_entry = {epoch, read_row_id, read_key};
  assign new_word[63:0] = live_0 ? bucket[63:0] : new_entry;
  assign new_word[127:64] = (live_0 & !live_1) ? new_entry : bucket[127:64];

  // Write-back register
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= read_valid & build & !full;
    end
  end

  // The scrub writes the key and row ID fields of this register too, but
  // under epoch 0, so what they hold is never read as an entry.
  hje_clock_gate u_gate_write (
    .clk(clk),
    .enable(read_valid & build),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always @(posedge write_clk) begin
    write_address <= read_address;
    write_word <= new_word;
  end

  // Response register
  // The lane is held one-hot twice, once for the data crossbar and once for
  // the reorder flags, and the half one-hot, to keep decoders and large
  // fanouts off the reorder buffer's write path.
  always @(posedge clk) begin
    if (!rst_n) begin
      response_route <= 4'd0;
      response_notice <= 4'd0;
    end else begin
      response_route <= {4{read_valid}} & (4'd1 << read_lane);
      response_notice <= {4{read_valid}} & (4'd1 << read_lane);
    end
  end

  // The crossbar takes the data only under route and notice
  hje_clock_gate u_gate_response (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always @(posedge response_clk) begin
    response_half <= 8'd1 << read_tag;
    response_position <= read_position;
    response_match <= build ? 2'b00 : {match_1, match_0};
    response_spill <= build & full;
    response_row_id_0 <= build ? read_key[27:0] : bucket[59:32];
    response_row_id_1 <= build ? {24'd0, read_key[31:28]} : bucket[123:96];
  end

endmodule
