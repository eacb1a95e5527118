// Behavioural model of the 512x32 dual-port SRAM macro (one read-write port, one read port).
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] memory [0:511];

  // PORT 0 INPUT REGISTERS
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    dout0 <= #1 'x;
  end

  // PORT 0 WRITE AND READ
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_q[i]) begin
          memory[addr0_q][8*i +: 8] <= din0_q[8*i +: 8];
        end
      end
    end
    if (!csb0_q && web0_q) begin
      dout0 <= #3 memory[addr0_q];
    end
  end

  // PORT 1 INPUT REGISTERS
  logic       csb1_q;
  logic [8:0] addr1_q;

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    dout1 <= #1 'x;
  end

  // PORT 1 READ
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #3 memory[addr1_q];
    end
  end

endmodule
