// One 64-bit step of the reflected IEEE 802.3 CRC-32, byte 0 first.
module lpm_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;   // 0x04C11DB7 reflected

  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 64; i++) begin
      if (crc_out[0] ^ data[i]) begin
        crc_out = (crc_out >> 1) ^ POLYNOMIAL;
      end else begin
        crc_out = crc_out >> 1;
      end
    end
  end

endmodule
