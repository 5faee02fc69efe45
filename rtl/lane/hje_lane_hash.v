// CRC-32C of a row key and the radix field of the pass
module hje_lane_hash #(
  parameter PARTS = 32
) (
  input [31:0] key,
  input [1:0] pass,
  output reg [5:0] partition
);

  function integer radix_width;
    input integer parts;
    integer width;
    begin
      width = 0;
      while ((1 << width) < parts)
        width = width + 1;
      radix_width = width;
    end
  endfunction

  localparam RADIX = radix_width(PARTS);

  // Reflected CRC-32C, key byte 0 first
  function [31:0] crc32c;
    input [31:0] data;
    integer i;
    reg [31:0] crc;
    begin
      crc = 32'hFFFFFFFF ^ data;
      for (i = 0; i < 32; i = i + 1) begin
        if (crc[0])
          crc = (crc >> 1) ^ 32'h82F63B78;
        else
          crc = crc >> 1;
      end
      crc32c = ~crc;
    end
  endfunction

  // The CRC is affine in the key, so each hash bit is the parity of a fixed set of key bits
  // plus the bit of the CRC of zero. We write it that way to get balanced parity trees.
  function [31:0] key_mask;
    input integer bit_index;
    integer j;
    reg [31:0] zero_hash;
    reg [31:0] column;
    begin
      zero_hash = crc32c(32'd0);
      for (j = 0; j < 32; j = j + 1) begin
        column = crc32c(32'd1 << j) ^ zero_hash;
        key_mask[j] = column[bit_index];
      end
    end
  endfunction

  localparam [31:0] ZERO_HASH = crc32c(32'd0);

  wire [31:0] hash;
  genvar b;

  generate
    for (b = 0; b < 32; b = b + 1) begin : g_bit
      localparam [31:0] MASK = key_mask(b);
      assign hash[b] = ^(key & MASK) ^ ZERO_HASH[b];
    end
  endgenerate

  // Radix field
  always @(*) begin
    partition = 6'd0;
    case (pass)
      2'd0: partition[RADIX-1:0] = hash[RADIX-1:0];
      2'd1: partition[RADIX-1:0] = hash[2*RADIX-1:RADIX];
      2'd2: partition[RADIX-1:0] = hash[3*RADIX-1:2*RADIX];
      default: partition = 6'd0;
    endcase
  end

endmodule
