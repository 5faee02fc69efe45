// Issue window of two half beats. Each cycle a row issues when no older row of
// the window waits for its bank and its bank has no write-back due, so every
// bank sees its rows in input order. Issue lane k carries row k of the older
// half, or row k of the younger half when the older one can't go, and a half
// slot refills in the cycle its last row issues.
module hje_join_window (
  input clk,
  input rst_n,

  input load_enable,
  input source_valid,
  input [3:0] source_keep,
  input [255:0] source_rows,
  input [11:0] source_bank,
  input [31:0] source_address,
  input [2:0] source_tag,
  output load,

  input [7:0] bank_busy,

  output [3:0] lane_valid,
  output [11:0] lane_bank,
  output [31:0] lane_address,
  output [127:0] lane_key,
  output [111:0] lane_row_id,
  output [11:0] lane_tag
);

  // Row i is row i%4 of slot i/4
  reg [7:0] row_valid;
  reg [31:0] row_key [0:7];
  reg [27:0] row_id [0:7];
  reg [2:0] row_bank [0:7];
  reg [7:0] row_address [0:7];
  reg [2:0] slot_tag [0:1];
  reg older;

  wire [7:0] bank_free;
  wire [7:0] blocked;
  wire [7:0] eligible;
  wire [7:0] issued;
  wire [1:0] remaining;
  wire [1:0] slot_load;
  reg older_next;

  genvar i;
  genvar j;
  genvar k;

  // Eligibility
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_row
      wire [7:0] older_same_bank;

      for (j = 0; j < 8; j = j + 1) begin : gen_pair
        if (j == i) begin : gen_self
          assign older_same_bank[j] = 1'b0;
        end else if (j / 4 == i / 4) begin : gen_same_slot
          assign older_same_bank[j] = (j < i) & row_valid[j] & (row_bank[j] == row_bank[i]);
        end else begin : gen_other_slot
          assign older_same_bank[j] = (older == j[2]) & row_valid[j] & (row_bank[j] == row_bank[i]);
        end
      end

      assign bank_free[i] = !bank_busy[row_bank[i]];
      assign blocked[i] = |older_same_bank;
      assign eligible[i] = row_valid[i] & bank_free[i] & !blocked[i];
    end
  endgenerate

  // Lane selection, older half first
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_lane
      wire older_go;
      wire younger_go;
      wire slot;

      assign older_go = older ? eligible[4 + k] : eligible[k];
      assign younger_go = older ? eligible[k] : eligible[4 + k];
      assign slot = older_go ? older : !older;

      assign lane_valid[k] = older_go | younger_go;
      assign issued[k] = lane_valid[k] & (slot == 1'b0);
      assign issued[4 + k] = lane_valid[k] & (slot == 1'b1);

      assign lane_bank[3 * k + 2:3 * k] = slot ? row_bank[4 + k] : row_bank[k];
      assign lane_address[8 * k + 7:8 * k] = slot ? row_address[4 + k] : row_address[k];
      assign lane_key[32 * k + 31:32 * k] = slot ? row_key[4 + k] : row_key[k];
      assign lane_row_id[28 * k + 27:28 * k] = slot ? row_id[4 + k] : row_id[k];
      assign lane_tag[3 * k + 2:3 * k] = slot ? slot_tag[1] : slot_tag[0];
    end
  endgenerate

  // Refill
  assign remaining[0] = |(row_valid[3:0] & ~issued[3:0]);
  assign remaining[1] = |(row_valid[7:4] & ~issued[7:4]);
  assign load = load_enable & source_valid & !(remaining[0] & remaining[1]);
  assign slot_load[0] = load & !remaining[0];
  assign slot_load[1] = load & remaining[0];

  always @(*) begin
    if (remaining[older]) begin
      older_next = older;
    end else if (remaining[!older]) begin
      older_next = !older;
    end else begin
      older_next = slot_load[1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 8'd0;
      older <= 1'b0;
    end else begin
      row_valid[3:0] <= slot_load[0] ? source_keep : (row_valid[3:0] & ~issued[3:0]);
      row_valid[7:4] <= slot_load[1] ? source_keep : (row_valid[7:4] & ~issued[7:4]);
      older <= older_next;
    end
  end

  // Hash register
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_store
      always @(posedge clk) begin
        if (slot_load[i / 4]) begin
          row_key[i] <= source_rows[64 * (i % 4) + 31:64 * (i % 4)];
          row_id[i] <= source_rows[64 * (i % 4) + 59:64 * (i % 4) + 32];
          row_bank[i] <= source_bank[3 * (i % 4) + 2:3 * (i % 4)];
          row_address[i] <= source_address[8 * (i % 4) + 7:8 * (i % 4)];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (slot_load[0]) begin
      slot_tag[0] <= source_tag;
    end
    if (slot_load[1]) begin
      slot_tag[1] <= source_tag;
    end
  end

endmodule
