// Buffer macro wrapper: 512x32 SRAM, port 0 written only, port 1 read.
module lpm_sram_512x32 (
  input  logic        clk,
  input  logic        write_select_n,   // csb0
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select_n,    // csb1
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 is never read, so its read data is left open and web0 and the
  // byte mask are tied to a full-word write.
  logic [31:0] port0_data_unused;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (port0_data_unused),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
