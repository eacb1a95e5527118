// CRC-16/CCITT-FALSE update by one byte, most significant bit first.
module lpm_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  always_comb begin
    logic [15:0] crc;
    crc = crc_in ^ {data, 8'h00};
    for (int step = 0; step < 8; step++) begin
      crc = {crc[14:0], 1'b0} ^ (crc[15] ? 16'h1021 : 16'h0000);
    end
    crc_out = crc;
  end

endmodule
