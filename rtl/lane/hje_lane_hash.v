// CRC-32C of a row key and the radix field of the pass
module hje_lane_hash #(
  parameter PARTS = 64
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

  wire [31:0] hash = crc32c(key);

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
