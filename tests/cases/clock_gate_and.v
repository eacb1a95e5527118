`timescale 1ns / 1ps

// Stands in for the kit's latch-based gate with a plain AND gate. The enable
// reaches the gate 0.3 ns after the rising edge, as from the synchronizer's
// flop, so an enable change during the high phase cuts that pulse short.
module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  wire enable_late;

  assign #0.3 enable_late = GATE | SCE;
  assign GCLK = CLK & enable_late;

endmodule
