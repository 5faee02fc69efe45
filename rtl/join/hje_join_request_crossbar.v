// Request crossbar from the four issue lanes to the eight banks, for all but
// the bank address
module hje_join_request_crossbar (
  input [3:0] lane_valid,
  input [31:0] lane_bank,
  input [127:0] lane_key,
  input [111:0] lane_row_id,
  input [11:0] lane_tag,

  output [255:0] bank_key,
  output [223:0] bank_row_id,
  output [23:0] bank_tag,
  output [15:0] bank_lane
);

  genvar b;
  genvar k;

  // Issued lanes never share a bank, so an AND-OR selection is enough
  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank
      wire [3:0] select;
      wire [31:0] key_term [0:3];
      wire [27:0] row_id_term [0:3];
      wire [2:0] tag_term [0:3];

      for (k = 0; k < 4; k = k + 1) begin : gen_lane
        assign select[k] = lane_valid[k] & lane_bank[8 * k + b];
        assign key_term[k] = {32{select[k]}} & lane_key[32 * k + 31:32 * k];
        assign row_id_term[k] = {28{select[k]}} & lane_row_id[28 * k + 27:28 * k];
        assign tag_term[k] = {3{select[k]}} & lane_tag[3 * k + 2:3 * k];
      end

      assign bank_key[32 * b + 31:32 * b] = key_term[0] | key_term[1] | key_term[2] | key_term[3];
      assign bank_row_id[28 * b + 27:28 * b] = row_id_term[0] | row_id_term[1] | row_id_term[2] | row_id_term[3];
      assign bank_tag[3 * b + 2:3 * b] = tag_term[0] | tag_term[1] | tag_term[2] | tag_term[3];
      assign bank_lane[2 * b + 1:2 * b] = {select[3] | select[2], select[3] | select[1]};
    end
  endgenerate

endmodule
