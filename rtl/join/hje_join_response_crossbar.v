// Response crossbar from the eight banks back to the four issue lanes
module hje_join_response_crossbar (
  input [31:0] bank_route,
  input [31:0] bank_notice,
  input [63:0] bank_half,
  input [15:0] bank_position,
  input [15:0] bank_match,
  input [7:0] bank_spill,
  input [223:0] bank_row_id_0,
  input [223:0] bank_row_id_1,

  output [31:0] lane_half,
  output [7:0] lane_position,
  output [7:0] lane_match,
  output [3:0] lane_spill,
  output [111:0] lane_row_id_0,
  output [111:0] lane_row_id_1
);

  genvar b;
  genvar k;

  // All banks answer with the same latency, so a lane hears from one bank at most
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_lane
      wire [60:0] term [0:8];
      wire [7:0] half_term [0:8];

      assign term[0] = 61'd0;
      assign half_term[0] = 8'd0;

      for (b = 0; b < 8; b = b + 1) begin : gen_bank
        assign term[b + 1] = term[b] | ({61{bank_route[4 * b + k]}} & {bank_position[2 * b + 1:2 * b], bank_match[2 * b + 1:2 * b], bank_spill[b], bank_row_id_0[28 * b + 27:28 * b], bank_row_id_1[28 * b + 27:28 * b]});
        assign half_term[b + 1] = half_term[b] | ({8{bank_notice[4 * b + k]}} & bank_half[8 * b + 7:8 * b]);
      end

      // The half is one-hot and zero without an answer
      assign lane_half[8 * k + 7:8 * k] = half_term[8];
      assign lane_position[2 * k + 1:2 * k] = term[8][60:59];
      assign lane_match[2 * k + 1:2 * k] = term[8][58:57];
      assign lane_spill[k] = term[8][56];
      assign lane_row_id_0[28 * k + 27:28 * k] = term[8][55:28];
      assign lane_row_id_1[28 * k + 27:28 * k] = term[8][27:0];
    end
  endgenerate

endmodule
