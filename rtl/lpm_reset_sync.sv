// Reset synchronizer: asynchronous assertion, deassertion on the domain clock.
module lpm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,       // por_n, possibly with a request ANDed in
  input  logic hold,              // synchronous request from a register of this clock
  input  logic por_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= !hold;
      sync_q <= meta_q;
    end
  end

  // Scan shift must not disturb the domain, so test mode bypasses the
  // synchronizer and hands por_n straight to the reset pins.
  assign rst_n = test_mode ? por_n : sync_q;

endmodule
