// Join input buffer of eight half beats, and the bucket of each head row
module hje_join_input #(
  parameter DEPTH = 8
) (
  input clk,
  input rst_n,
  input scan_en,

  input in_valid,
  input [3:0] in_keep,
  input [255:0] in_rows,
  input in_last,
  output reg in_credit,

  output head_valid,
  output reg [3:0] head_keep,
  output [255:0] head_rows,
  output [11:0] head_bank,
  output [31:0] head_address,
  output reg head_last,
  input head_take
);

  wire [3:0] buffer_keep [0:DEPTH-1];
  wire [255:0] buffer_rows [0:DEPTH-1];
  wire buffer_last [0:DEPTH-1];
  reg [DEPTH-1:0] read_select;
  reg [DEPTH-1:0] key_select;
  reg [DEPTH-1:0] write_select;
  reg [4:0] count;
  reg full;
  reg filled;

  wire [4:0] count_stay;
  wire [4:0] count_arrive;
  reg [127:0] head_key;
  reg [127:0] head_payload;

  integer i;
  genvar k;

  // Bucket of each head row
  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_hash
      hje_join_hash u_hash (
        .key(head_key[32 * k + 31:32 * k]),
        .bank(head_bank[3 * k + 2:3 * k]),
        .address(head_address[8 * k + 7:8 * k])
      );
    end
  endgenerate

  // The entries are the boundary register, so the credits cover all of them.
  // We write the free entry under the write pointer in every cycle, whether
  // a half arrives or not, so that in_valid only moves the pointer. Only that
  // entry's clock runs, and in_valid, which arrives late, stays off the gates.
  generate
    for (k = 0; k < DEPTH; k = k + 1) begin : gen_entry
      wire entry_clk;
      reg [3:0] keep;
      reg [255:0] rows;
      reg last;

      hje_clock_gate u_gate_entry (
        .clk(clk),
        .enable(write_select[k] & !full),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        keep <= in_keep;
        rows <= in_rows;
        last <= in_last;
      end

      assign buffer_keep[k] = keep;
      assign buffer_rows[k] = rows;
      assign buffer_last[k] = last;
    end
  endgenerate

  // Pointers
  // Both counts are ready before in_valid arrives, which only picks one.
  assign count_stay = count - {4'd0, head_take};
  assign count_arrive = count + 5'd1 - {4'd0, head_take};

  always @(posedge clk) begin
    if (!rst_n) begin
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      key_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 5'd0;
      full <= 1'b0;
      filled <= 1'b0;
    end else begin
      if (in_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (head_take) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        key_select <= {key_select[DEPTH-2:0], key_select[DEPTH-1]};
      end
      if (in_valid) begin
        count <= count_arrive;
        full <= (count_arrive == DEPTH);
        filled <= 1'b1;
      end else begin
        count <= count_stay;
        full <= (count_stay == DEPTH);
        filled <= (count_stay != 5'd0);
      end
    end
  end

  assign head_valid = filled;

  // Head read through one-hot pointers
  // The keys, which go on to the hash, have a pointer copy of their own.
  always @(*) begin
    head_keep = 4'd0;
    head_payload = 128'd0;
    head_key = 128'd0;
    head_last = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head_keep = head_keep | ({4{read_select[i]}} & buffer_keep[i]);
      head_payload = head_payload | ({128{read_select[i]}} & {buffer_rows[i][255:224], buffer_rows[i][191:160], buffer_rows[i][127:96], buffer_rows[i][63:32]});
      head_key = head_key | ({128{key_select[i]}} & {buffer_rows[i][223:192], buffer_rows[i][159:128], buffer_rows[i][95:64], buffer_rows[i][31:0]});
      head_last = head_last | (read_select[i] & buffer_last[i]);
    end
  end

  generate
    for (k = 0; k < 4; k = k + 1) begin : gen_head
      assign head_rows[64 * k + 63:64 * k] = {head_payload[32 * k + 31:32 * k], head_key[32 * k + 31:32 * k]};
    end
  endgenerate

  // One credit per half beat that leaves
  always @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_take;
    end
  end

endmodule
