`timescale 1ns / 1ps

// Functional model of the kit's latch-based clock gate, which the cell models
// written from the Liberty leave out. The latch is open while CLK is low, so
// an enable that changes after the rising edge waits for the next low phase.
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  // verilator tracing_off
  reg enable_latched;
  // verilator tracing_on

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
