// Additive scrambler: a 16-bit Galois LFSR that makes 32 steps per link word.
module lpm_scrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,      // 1: step for this word, 0: load 0xFFFF for the next
  output logic [31:0] keystream     // for this word, first step in bit 0
);

  localparam logic [15:0] SEED = 16'hFFFF;
  localparam logic [15:0] TAPS = 16'h0039;    // x^16 + x^5 + x^4 + x^3 + 1

  logic [15:0] state_q;
  logic [15:0] state_next;

  always_comb begin
    logic [15:0] state;
    state = state_q;
    for (int step = 0; step < 32; step++) begin
      keystream[step] = state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? TAPS : 16'h0000);
    end
    state_next = state;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= SEED;
    end else if (advance) begin
      state_q <= state_next;
    end else begin
      state_q <= SEED;
    end
  end

endmodule
