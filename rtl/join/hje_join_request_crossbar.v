// Request crossbar from the four lane registers to the eight banks
module hje_join_request_crossbar (
  input [3:0] lane_valid,
  input [31:0] lane_bank,
  input [31:0] lane_address,
  input [127:0] lane_key,
  input [111:0] lane_row_id,
  input [11:0] lane_tag,
  input [7:0] lane_position,

  output [7:0] bank_valid,
  output [63:0] bank_address,
  output [255:0] bank_key,
  output [223:0] bank_row_id,
  output [23:0] bank_tag,
  output [15:0] bank_lane,
  output [15:0] bank_position
);

  genvar b;
  genvar k;

  // Issued lanes never share a bank, so an AND-OR selection is enough
  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank
      wire [3:0] select;
      wire [7:0] address_term [0:3];
      wire [31:0] key_term [0:3];
      wire [27:0] row_id_term [0:3];
      wire [2:0] tag_term [0:3];
      wire [1:0] position_term [0:3];

      for (k = 0; k < 4; k = k + 1) begin : gen_lane
        assign select[k] = lane_valid[k] & lane_bank[8 * k + b];
        assign address_term[k] = {8{select[k]}} & lane_address[8 * k + 7:8 * k];
        assign key_term[k] = {32{select[k]}} & lane_key[32 * k + 31:32 * k];
        assign row_id_term[k] = {28{select[k]}} & lane_row_id[28 * k + 27:28 * k];
        assign tag_term[k] = {3{select[k]}} & lane_tag[3 * k + 2:3 * k];
        assign position_term[k] = {2{select[k]}} & lane_position[2 * k + 1:2 * k];
      end

      assign bank_valid[b] = |select;
      assign bank_address[8 * b + 7:8 * b] = address_term[0] | address_term[1] | address_term[2] | address_term[3];
      assign bank_key[32 * b + 31:32 * b] = key_term[0] | key_term[1] | key_term[2] | key_term[3];
      assign bank_row_id[28 * b + 27:28 * b] = row_id_term[0] | row_id_term[1] | row_id_term[2] | row_id_term[3];
      assign bank_tag[3 * b + 2:3 * b] = tag_term[0] | tag_term[1] | tag_term[2] | tag_term[3];
      assign bank_position[2 * b + 1:2 * b] = position_term[0] | position_term[1] | position_term[2] | position_term[3];
      assign bank_lane[2 * b + 1:2 * b] = {select[3] | select[2], select[3] | select[1]};
    end
  endgenerate

endmodule
