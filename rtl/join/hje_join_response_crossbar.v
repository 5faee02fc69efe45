// Response crossbar from the eight banks back to the four issue lanes
module hje_join_response_crossbar (
  input [7:0] bank_valid,
  input [15:0] bank_lane,
  input [23:0] bank_tag,
  input [15:0] bank_match,
  input [7:0] bank_spill,
  input [223:0] bank_row_id_0,
  input [223:0] bank_row_id_1,

  output [3:0] lane_valid,
  output [11:0] lane_tag,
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
      wire [7:0] select;
      wire [61:0] term [0:8];

      assign term[0] = 62'd0;

      for (b = 0; b < 8; b = b + 1) begin : gen_bank
        assign select[b] = bank_valid[b] & (bank_lane[2 * b + 1:2 * b] == k);
        assign term[b + 1] = term[b] | ({62{select[b]}} & {bank_tag[3 * b + 2:3 * b], bank_match[2 * b + 1:2 * b], bank_spill[b], bank_row_id_0[28 * b + 27:28 * b], bank_row_id_1[28 * b + 27:28 * b]});
      end

      assign lane_valid[k] = |select;
      assign lane_tag[3 * k + 2:3 * k] = term[8][61:59];
      assign lane_match[2 * k + 1:2 * k] = term[8][58:57];
      assign lane_spill[k] = term[8][56];
      assign lane_row_id_0[28 * k + 27:28 * k] = term[8][55:28];
      assign lane_row_id_1[28 * k + 27:28 * k] = term[8][27:0];
    end
  endgenerate

endmodule
