// Result packer and the result boundary register. Results retired in a cycle
// go into the next free slots of the result register. While no result credit
// is left they stay there and later results join them, so a blocked output
// sends fuller beats, and the beat leaves once a credit is back.
module hje_join_packer (
  input clk,
  input rst_n,

  input [3:0] retire,
  input [11:0] retire_base,
  input [127:0] retire_payload,
  input [111:0] retire_row_id_0,
  input [111:0] retire_row_id_1,
  input [7:0] retire_match,
  input final_request,
  output [2:0] result_held,
  output final_sent,

  output reg res_valid,
  output reg [255:0] res_data,
  output reg [3:0] res_keep,
  output reg res_last,
  input res_credit
);

  reg credit_return;
  reg [2:0] credits;
  reg credit_left;
  reg [2:0] held;
  reg [3:0] held_slots;
  wire [2:0] credits_next;

  wire [3:0] slot_valid;
  wire beat_send;
  wire final_send;
  wire send;

  genvar j;
  genvar r;

  // Slot j takes the result whose position in the beat is j
  generate
    for (j = 0; j < 4; j = j + 1) begin : gen_slot
      wire [3:0] first_select;
      wire [3:0] second_select;
      wire [63:0] term [0:4];

      assign term[0] = 64'd0;

      for (r = 0; r < 4; r = r + 1) begin : gen_row
        wire [2:0] row_base;
        wire match_0;
        wire match_1;
        wire [63:0] first_result;
        wire [63:0] second_result;

        assign row_base = retire_base[3 * r + 2:3 * r];
        assign match_0 = retire_match[2 * r];
        assign match_1 = retire_match[2 * r + 1];
        assign first_select[r] = retire[r] & (match_0 | match_1) & (row_base == j);
        assign second_select[r] = retire[r] & match_0 & match_1 & (row_base + 3'd1 == j);
        assign first_result = {3'd0, !match_0, match_0 ? retire_row_id_0[28 * r + 27:28 * r] : retire_row_id_1[28 * r + 27:28 * r], retire_payload[32 * r + 31:32 * r]};
        assign second_result = {3'd0, 1'b1, retire_row_id_1[28 * r + 27:28 * r], retire_payload[32 * r + 31:32 * r]};
        assign term[r + 1] = term[r] | ({64{first_select[r]}} & first_result) | ({64{second_select[r]}} & second_result);
      end

      assign slot_valid[j] = held_slots[j] | (|{first_select, second_select});

      // Held slots keep their result, the others are don't-care without a beat
      always @(posedge clk) begin
        if (!held_slots[j]) begin
          res_data[64 * j + 63:64 * j] <= term[4];
        end
      end
    end
  endgenerate

  // The reorder buffer places new results after the held ones
  assign result_held = held;

  // Credits
  // The credit flag is registered to keep the credit count off the retire path
  assign beat_send = credit_left & (|slot_valid);
  assign final_send = final_request & credit_left & !(|slot_valid);
  assign final_sent = final_send;
  assign send = beat_send | final_send;
  assign credits_next = credits - {2'b00, send} + {2'b00, credit_return};

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'd4;
      credit_left <= 1'b1;
    end else begin
      credit_return <= res_credit;
      credits <= credits_next;
      credit_left <= (credits_next != 3'd0);
    end
  end

  // Results waiting for a credit
  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 3'd0;
      held_slots <= 4'd0;
    end else if (send) begin
      held <= 3'd0;
      held_slots <= 4'd0;
    end else begin
      held <= {2'b00, slot_valid[0]} + {2'b00, slot_valid[1]} + {2'b00, slot_valid[2]} + {2'b00, slot_valid[3]};
      held_slots <= slot_valid;
    end
  end

  // Result register
  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_keep <= 4'd0;
      res_last <= 1'b0;
    end else begin
      res_valid <= send;
      res_keep <= final_send ? 4'd0 : slot_valid;
      res_last <= final_send;
    end
  end

endmodule
