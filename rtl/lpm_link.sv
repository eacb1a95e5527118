// One forward-channel link: transmit FIFO, transmitter, receiver and ACK FIFO.
module lpm_link
  import lpm_pkg::*;
#(
  parameter int LINK = 0,
  parameter int TX_FIFO_DEPTH = TX_FIFO_DEPTH_PLANNED
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_corelink_n,
  input  logic         clk_ftx,
  input  logic         rst_ftx_n,
  input  logic         clk_bcr,
  input  logic         rst_bcr_n,

  // TRANSMIT FIFO, CORELINK SIDE
  input  logic         txf_write,
  input  logic [65:0]  txf_data,          // {eop, sop, word}
  output logic [5:0]   txf_free,
  output logic         txf_empty,

  // ACK FIFO, CORELINK SIDE
  output logic         ackf_valid,
  output logic [11:0]  ackf_data,         // {is_nak, stream, seq}
  input  logic         ackf_pop,

  // SEQUENCER CONTROLS
  input  logic         train_async,
  input  logic         half_rate_async,

  // PHY
  output logic [39:0]  ftx_data,
  input  logic [9:0]   bcr_sym,

  // STATUS
  output logic         tx_between_frames,
  output logic         rx_locked,
  output logic         rx_trained,
  output logic         rx_full_rate,

  // SETTINGS AND COUNTERS
  input  logic         scramble,          // ftx
  input  logic [3:0]   lock_count,        // bcr
  input  logic [3:0]   loss_count,        // bcr
  output logic [15:0]  tx_frames,         // ftx
  output rx_counters_t rx_counters        // bcr
);

  // FORWARD CHANNEL
  logic        fifo_read;
  logic        fifo_valid;
  logic [65:0] fifo_data;

  lpm_tx_fifo #(
    .DEPTH (TX_FIFO_DEPTH),
    .WIDTH (66)
  ) u_tx_fifo (
    .write_clk   (clk_core),
    .write_rst_n (rst_corelink_n),
    .write       (txf_write),
    .write_data  (txf_data),
    .free        (txf_free),
    .empty       (txf_empty),
    .read_clk    (clk_ftx),
    .read_rst_n  (rst_ftx_n),
    .read        (fifo_read),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data)
  );

  lpm_transmitter #(
    .LINK (LINK)
  ) u_transmitter (
    .clk             (clk_ftx),
    .rst_n           (rst_ftx_n),
    .train_async     (train_async),
    .half_rate_async (half_rate_async),
    .scramble        (scramble),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_read       (fifo_read),
    .ftx_data        (ftx_data),
    .between_frames  (tx_between_frames),
    .frames          (tx_frames)
  );

  // BACK CHANNEL
  logic        ack_write;
  logic [11:0] ack_data;
  logic        ack_full;

  lpm_receiver u_receiver (
    .clk        (clk_bcr),
    .rst_n      (rst_bcr_n),
    .bcr_sym    (bcr_sym),
    .lock_count (lock_count),
    .loss_count (loss_count),
    .ack_full   (ack_full),
    .ack_write  (ack_write),
    .ack_data   (ack_data),
    .locked     (rx_locked),
    .trained    (rx_trained),
    .full_rate  (rx_full_rate),
    .counters   (rx_counters)
  );

  lpm_ack_fifo #(
    .WIDTH (12)
  ) u_ack_fifo (
    .write_clk   (clk_bcr),
    .write_rst_n (rst_bcr_n),
    .write       (ack_write),
    .write_data  (ack_data),
    .full        (ack_full),
    .read_clk    (clk_core),
    .read_rst_n  (rst_corelink_n),
    .valid       (ackf_valid),
    .read_data   (ackf_data),
    .pop         (ackf_pop)
  );

endmodule
