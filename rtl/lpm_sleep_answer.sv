// Sleep answer of the core: go or abort once ingress is held at a packet boundary.
module lpm_sleep_answer
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sleep_request,      // synchronized
  input  logic             ingress_held,
  input  logic [LINKS-1:0] scheduler_idle,
  input  logic [LINKS-1:0] txf_empty,
  input  logic [LINKS-1:0] tx_between_frames,  // synchronized
  input  logic             streams_settled,    // every packet acknowledged or its stream exhausted
  output logic             sleep_go,
  output logic             sleep_abort
);

  // The answer waits 16 cycles after the hold. A FIFO word written just
  // before may show as empty on the write side before the transmitter's
  // frame shows through its synchronizer, and the wait covers both paths
  // at half rate.
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;

  logic [4:0] settle_q;
  logic       active_q;                 // a scheduler ran during the wait

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
      active_q <= 1'b0;
      sleep_go <= 1'b0;
      sleep_abort <= 1'b0;
    end else if (!sleep_request) begin
      settle_q <= '0;
      active_q <= 1'b0;
      sleep_go <= 1'b0;
      sleep_abort <= 1'b0;
    end else if (!sleep_go && !sleep_abort) begin
      if (!ingress_held) begin
        settle_q <= '0;
        active_q <= 1'b0;
      end else if (settle_q != SETTLE_CYCLES) begin
        settle_q <= settle_q + 5'd1;
        active_q <= active_q || scheduler_idle != '1;
      end else if (!active_q && scheduler_idle == '1 && streams_settled
                   && txf_empty == '1 && tx_between_frames == '1) begin
        sleep_go <= 1'b1;
      end else begin
        sleep_abort <= 1'b1;
      end
    end
  end

endmodule
