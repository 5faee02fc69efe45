// Table bucket of one key from its CRC-32C
module hje_join_hash (
  input [31:0] key,
  output [2:0] bank,
  output [7:0] address
);

  // CRC-32C, reflected, key[7:0] first
  function [31:0] crc32c;
    input [31:0] data;
    integer i;
    reg [31:0] state;
    begin
      state = 32'hFFFFFFFF;
      for (i = 0; i < 32; i = i + 1) begin
        if (state[0] ^ data[i]) begin
          state = (state >> 1) ^ 32'h82F63B78;
        end else begin
          state = state >> 1;
        end
      end
      crc32c = ~state;
    end
  endfunction

  wire [31:0] hash;

  assign hash = crc32c(key);
  assign bank = hash[23:21];
  assign address = hash[31:24];

endmodule
