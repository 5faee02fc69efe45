// Join unit. Build rows are inserted into a table of eight single-port banks,
// two entries per bucket, and probe rows look up their bucket and return one
// result per live entry with an equal key, in probe order. Half beats pass an
// input buffer, which hashes them, and an issue window that sends up to four
// rows a cycle from any positions to different banks through four lanes, and
// a reorder buffer restores input order before results are packed four to a
// beat and spilled build rows leave one at a time.
module hje_join (
  input clk,
  input rst_n,

  input scan_en,
  input [3:0] scan_in,
  output [3:0] scan_out,

  input job_start,
  input job_build,

  input in_valid,
  input [3:0] in_keep,
  input [255:0] in_rows,
  input in_last,
  output in_credit,

  output res_valid,
  output [255:0] res_data,
  output [3:0] res_keep,
  output res_last,
  input res_credit,

  output spill_valid,
  output [63:0] spill_row,
  input spill_credit,

  output job_done,
  output ready
);

  // Control
  wire start;
  wire build;
  wire [3:0] epoch_next;
  wire scrub_active;
  wire scrub_next;
  wire [7:0] scrub_address_next;
  wire last_retired;
  wire final_request;
  wire final_sent;

  // Input buffer
  wire head_valid;
  wire [3:0] head_keep;
  wire [255:0] head_rows;
  wire head_last;
  wire head_take;
  wire [11:0] head_bank;
  wire [31:0] head_address;

  // Issue window
  wire load_enable;
  wire half_offered;

  // Issue lanes
  wire [3:0] lane_valid;
  wire [31:0] lane_bank;
  wire [31:0] lane_address;
  wire [127:0] lane_key;
  wire [111:0] lane_row_id;
  wire [11:0] lane_tag;
  wire [7:0] lane_position;

  // Bank requests and responses
  wire [7:0] request_valid;
  wire [63:0] request_address;
  wire [255:0] request_key;
  wire [223:0] request_row_id;
  wire [23:0] request_tag;
  wire [15:0] request_lane;
  wire [15:0] request_position;
  wire [31:0] response_route;
  wire [31:0] response_notice;
  wire [63:0] response_half;
  wire [15:0] response_position;
  wire [15:0] response_match;
  wire [7:0] response_spill;
  wire [223:0] response_row_id_0;
  wire [223:0] response_row_id_1;

  // Responses per lane
  wire [31:0] answer_half;
  wire [7:0] answer_position;
  wire [7:0] answer_match;
  wire [3:0] answer_spill;
  wire [111:0] answer_row_id_0;
  wire [111:0] answer_row_id_1;

  // Reorder buffer
  wire [2:0] allocate_tag;
  wire reorder_space;
  wire [3:0] retire;
  wire [11:0] retire_base;
  wire [127:0] retire_payload;
  wire [111:0] retire_row_id_0;
  wire [111:0] retire_row_id_1;
  wire [7:0] retire_match;
  wire [2:0] result_held;
  wire spill_ready;
  wire spill_take;
  wire [63:0] spill_take_row;

  genvar b;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Reset registers
  // The reset arrives late in the cycle like every boundary input, so we
  // capture it first and give each unit and bank a copy of its own. The
  // whole unit enters and leaves reset one cycle after its input.
  reg [13:0] unit_rst_n;

  always @(posedge clk) begin
    unit_rst_n <= {14{rst_n}};
  end

  hje_join_control u_control (
    .clk(clk),
    .rst_n(unit_rst_n[0]),
    .input_rst_n(rst_n),
    .job_start(job_start),
    .job_build(job_build),
    .start(start),
    .build(build),
    .epoch_next(epoch_next),
    .scrub_active(scrub_active),
    .scrub_next(scrub_next),
    .scrub_address_next(scrub_address_next),
    .ready(ready),
    .last_retired(last_retired),
    .final_sent(final_sent),
    .final_request(final_request),
    .job_done(job_done)
  );

  hje_join_input u_input (
    .clk(clk),
    .rst_n(unit_rst_n[1]),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_keep(in_keep),
    .in_rows(in_rows),
    .in_last(in_last),
    .in_credit(in_credit),
    .head_valid(head_valid),
    .head_keep(head_keep),
    .head_rows(head_rows),
    .head_bank(head_bank),
    .head_address(head_address),
    .head_last(head_last),
    .head_take(head_take)
  );

  // Rows wait during a scrub, which may start one cycle after job_start
  assign load_enable = !scrub_active & !start & reorder_space;
  assign half_offered = load_enable & head_valid;

  hje_join_window u_window (
    .clk(clk),
    .rst_n(unit_rst_n[2]),
    .scan_en(scan_en),
    .build(build),
    .load_enable(load_enable),
    .source_valid(head_valid),
    .source_keep(head_keep),
    .source_rows(head_rows),
    .source_bank(head_bank),
    .source_address(head_address),
    .source_tag(allocate_tag),
    .load(head_take),
    .lane_valid(lane_valid),
    .lane_bank(lane_bank),
    .lane_address(lane_address),
    .lane_key(lane_key),
    .lane_row_id(lane_row_id),
    .lane_tag(lane_tag),
    .lane_position(lane_position)
  );

  hje_join_request_crossbar u_request_crossbar (
    .lane_valid(lane_valid),
    .lane_bank(lane_bank),
    .lane_address(lane_address),
    .lane_key(lane_key),
    .lane_row_id(lane_row_id),
    .lane_tag(lane_tag),
    .lane_position(lane_position),
    .bank_valid(request_valid),
    .bank_address(request_address),
    .bank_key(request_key),
    .bank_row_id(request_row_id),
    .bank_tag(request_tag),
    .bank_lane(request_lane),
    .bank_position(request_position)
  );

  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank
      hje_join_bank u_bank (
        .clk(clk),
        .rst_n(unit_rst_n[6 + b]),
        .scan_en(scan_en),
        .build(build),
        .epoch_next(epoch_next),
        .scrub_next(scrub_next),
        .scrub_address_next(scrub_address_next),
        .request_valid(request_valid[b]),
        .request_address(request_address[8 * b + 7:8 * b]),
        .request_key(request_key[32 * b + 31:32 * b]),
        .request_row_id(request_row_id[28 * b + 27:28 * b]),
        .request_tag(request_tag[3 * b + 2:3 * b]),
        .request_lane(request_lane[2 * b + 1:2 * b]),
        .request_position(request_position[2 * b + 1:2 * b]),
        .response_route(response_route[4 * b + 3:4 * b]),
        .response_notice(response_notice[4 * b + 3:4 * b]),
        .response_half(response_half[8 * b + 7:8 * b]),
        .response_position(response_position[2 * b + 1:2 * b]),
        .response_match(response_match[2 * b + 1:2 * b]),
        .response_spill(response_spill[b]),
        .response_row_id_0(response_row_id_0[28 * b + 27:28 * b]),
        .response_row_id_1(response_row_id_1[28 * b + 27:28 * b])
      );
    end
  endgenerate

  hje_join_response_crossbar u_response_crossbar (
    .bank_route(response_route),
    .bank_notice(response_notice),
    .bank_half(response_half),
    .bank_position(response_position),
    .bank_match(response_match),
    .bank_spill(response_spill),
    .bank_row_id_0(response_row_id_0),
    .bank_row_id_1(response_row_id_1),
    .lane_half(answer_half),
    .lane_position(answer_position),
    .lane_match(answer_match),
    .lane_spill(answer_spill),
    .lane_row_id_0(answer_row_id_0),
    .lane_row_id_1(answer_row_id_1)
  );

  hje_join_reorder u_reorder (
    .clk(clk),
    .rst_n(unit_rst_n[3]),
    .scan_en(scan_en),
    .build(build),
    .allocate(head_take),
    .allocate_offer(half_offered),
    .allocate_keep(head_keep),
    .allocate_payload({head_rows[255:224], head_rows[191:160], head_rows[127:96], head_rows[63:32]}),
    .allocate_last(head_last),
    .allocate_tag(allocate_tag),
    .space(reorder_space),
    .response_half(answer_half),
    .response_position(answer_position),
    .response_match(answer_match),
    .response_spill(answer_spill),
    .response_row_id_0(answer_row_id_0),
    .response_row_id_1(answer_row_id_1),
    .result_held(result_held),
    .spill_ready(spill_ready),
    .retire(retire),
    .retire_base(retire_base),
    .retire_payload(retire_payload),
    .retire_row_id_0(retire_row_id_0),
    .retire_row_id_1(retire_row_id_1),
    .retire_match(retire_match),
    .spill_take(spill_take),
    .spill_row(spill_take_row),
    .last_retired(last_retired)
  );

  hje_join_packer u_packer (
    .clk(clk),
    .rst_n(unit_rst_n[4]),
    .retire(retire),
    .retire_base(retire_base),
    .retire_payload(retire_payload),
    .retire_row_id_0(retire_row_id_0),
    .retire_row_id_1(retire_row_id_1),
    .retire_match(retire_match),
    .final_request(final_request),
    .result_held(result_held),
    .final_sent(final_sent),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_keep(res_keep),
    .res_last(res_last),
    .res_credit(res_credit)
  );

  hje_join_spill u_spill (
    .clk(clk),
    .rst_n(unit_rst_n[5]),
    .scan_en(scan_en),
    .build(build),
    .spill_take(spill_take),
    .spill_take_row(spill_take_row),
    .spill_ready(spill_ready),
    .spill_valid(spill_valid),
    .spill_row(spill_row),
    .spill_credit(spill_credit)
  );

endmodule
