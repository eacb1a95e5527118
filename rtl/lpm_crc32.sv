// CRC-32 (IEEE 802.3, reflected) over one 64-bit word, as balanced XOR trees.
module lpm_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;   // 0x04C11DB7 reflected

  // Each output bit is the XOR of a fixed set of state and data bits. The
  // sets are computed here once, so that synthesis builds one balanced tree
  // per bit instead of the 64-step serial chain of the bitwise recurrence.
  typedef logic [31:0][95:0] masks_t;

  function automatic masks_t crc_masks();
    masks_t masks;
    logic [31:0][95:0] state;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      state[bit_index] = 96'(1) << bit_index;
    end
    for (int step = 0; step < 64; step++) begin
      logic [95:0] feedback;
      feedback = state[0] ^ (96'(1) << (32 + step));
      for (int bit_index = 0; bit_index < 31; bit_index++) begin
        state[bit_index] = state[bit_index + 1] ^ (POLYNOMIAL[bit_index] ? feedback : 96'(0));
      end
      state[31] = POLYNOMIAL[31] ? feedback : 96'(0);
    end
    masks = state;
    return masks;
  endfunction

  localparam masks_t MASKS = crc_masks();

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_out[bit_index] = ^({data, crc_in} & MASKS[bit_index]);
    end
  end

endmodule
