// Descriptor macro wrapper: 256x32 SRAM, port 0 read-write, port 1 read.
module lpm_sram_256x32 (
  input  logic        clk,
  input  logic        port0_select_n,   // csb0
  input  logic        port0_write_n,    // web0
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_select_n,   // csb1
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
