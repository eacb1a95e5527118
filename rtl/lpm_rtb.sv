// Link power manager and retransmit buffer of a two-link serializer bridge.
module lpm_rtb
  import lpm_pkg::*;
#(
  parameter int TX_FIFO_DEPTH = TX_FIFO_DEPTH_PLANNED
) (
  // NORTH: PACKET INGRESS
  input  logic                   clk_core,
  input  logic                   pkt_valid,
  output logic                   pkt_ready,
  input  logic [63:0]            pkt_data,
  input  logic                   pkt_sop,
  input  logic                   pkt_eop,
  input  logic [2:0]             pkt_stream,
  output logic [7:0]             pkt_space,

  // SOUTH: PHY
  input  logic                   clk_ftx,
  output logic [39:0]            ftx0_data,
  output logic [39:0]            ftx1_data,
  input  logic                   clk_bcr0,
  input  logic                   clk_bcr1,
  input  logic [9:0]             bcr0_sym,
  input  logic [9:0]             bcr1_sym,

  // WEST: AHB-LITE
  input  logic                   hclk,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  output logic                   irq,

  // EAST: SEQUENCER, RESET AND TEST
  input  logic                   clk_aon,
  input  logic                   por_n,
  input  logic                   seq_wake,
  input  logic [1:0]             seq_lock,
  output logic [1:0]             seq_lane_en,
  output logic                   seq_half_rate,
  output logic                   seq_asleep,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // CLOCKS AND RESETS
  logic       clk_core_g;
  logic [1:0] clk_ftx_g;
  logic [1:0] clk_bcr;
  logic       rst_core_n;
  logic [1:0] rst_corelink_n;
  logic [1:0] rst_ftx_n;
  logic [1:0] rst_bcr_n;
  logic       rst_ahb_n;
  logic       rst_aon_n;

  // SEQUENCER CONTROLS (aon)
  logic       core_clock_en;
  logic [1:0] ftx_clock_en;
  logic [1:0] link_reset;
  logic [1:0] link_up;
  logic [1:0] link_train;
  logic       half_rate;
  logic       sleep_request;

  // CORE ANSWERS
  logic [1:0] corelink_reset;
  logic       sleep_go;
  logic       sleep_abort;
  logic       activity_request;
  logic       activity_report;
  logic       activity_word;
  logic       activity_acknowledge;

  // LINK STATUS
  logic [1:0] tx_between_frames;
  logic [1:0] rx_locked;
  logic [1:0] rx_trained;
  logic [1:0] rx_full_rate;

  // TRANSMIT AND ACK FIFOS (core side)
  logic [1:0]        txf_write;
  logic [1:0][65:0]  txf_data;
  logic [1:0][5:0]   txf_free;
  logic [1:0]        txf_empty;
  logic [1:0]        ackf_valid;
  logic [1:0][11:0]  ackf_data;
  logic [1:0]        ackf_pop;

  // SETTINGS AND STATUS
  core_settings_t    core_settings;
  core_status_t      core_status;
  aon_settings_t     aon_settings;
  aon_status_t       aon_status;
  logic              command_wake;
  logic              command_retrain;
  logic              command_wake_acknowledge;
  logic              command_retrain_acknowledge;
  logic [1:0]        ftx_scramble;
  logic [1:0][3:0]   bcr_lock_count;
  logic [1:0][3:0]   bcr_loss_count;
  logic [1:0][15:0]  ftx_frames;
  rx_counters_t [1:0] rx_counters;

  logic [1:0][39:0]  ftx_data;
  logic [1:0][9:0]   bcr_sym;

  assign clk_bcr = {clk_bcr1, clk_bcr0};
  assign bcr_sym = {bcr1_sym, bcr0_sym};
  assign ftx0_data = ftx_data[0];
  assign ftx1_data = ftx_data[1];

  lpm_clocks u_clocks (
    .clk_core          (clk_core),
    .clk_ftx           (clk_ftx),
    .clk_bcr           (clk_bcr),
    .hclk              (hclk),
    .clk_aon           (clk_aon),
    .por_n             (por_n),
    .test_mode         (test_mode),
    .core_clock_en     (core_clock_en),
    .ftx_clock_en      (ftx_clock_en),
    .link_reset        (link_reset),
    .corelink_reset    (corelink_reset),
    .clk_core_g        (clk_core_g),
    .clk_ftx_g         (clk_ftx_g),
    .rst_core_n        (rst_core_n),
    .rst_corelink_n    (rst_corelink_n),
    .rst_ftx_n         (rst_ftx_n),
    .rst_bcr_n         (rst_bcr_n),
    .rst_ahb_n         (rst_ahb_n),
    .rst_aon_n         (rst_aon_n)
  );

  lpm_core u_core (
    .clk               (clk_core_g),
    .rst_n             (rst_core_n),
    .rst_corelink_n    (rst_corelink_n),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .pkt_data          (pkt_data),
    .pkt_sop           (pkt_sop),
    .pkt_eop           (pkt_eop),
    .pkt_stream        (pkt_stream),
    .pkt_space         (pkt_space),
    .txf_write         (txf_write),
    .txf_data          (txf_data),
    .txf_free          (txf_free),
    .txf_empty         (txf_empty),
    .ackf_valid        (ackf_valid),
    .ackf_data         (ackf_data),
    .ackf_pop          (ackf_pop),
    .link_up_async     (link_up),
    .link_reset_async  (link_reset),
    .corelink_reset    (corelink_reset),
    .sleep_request_async (sleep_request),
    .tx_between_frames_async (tx_between_frames),
    .sleep_go          (sleep_go),
    .sleep_abort       (sleep_abort),
    .activity_request  (activity_request),
    .activity_report   (activity_report),
    .activity_word     (activity_word),
    .activity_acknowledge_async (activity_acknowledge),
    .settings          (core_settings),
    .status            (core_status)
  );

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    lpm_link #(.LINK(link), .TX_FIFO_DEPTH(TX_FIFO_DEPTH)) u_link (
      .clk_core          (clk_core_g),
      .rst_corelink_n    (rst_corelink_n[link]),
      .clk_ftx           (clk_ftx_g[link]),
      .rst_ftx_n         (rst_ftx_n[link]),
      .clk_bcr           (clk_bcr[link]),
      .rst_bcr_n         (rst_bcr_n[link]),
      .txf_write         (txf_write[link]),
      .txf_data          (txf_data[link]),
      .txf_free          (txf_free[link]),
      .txf_empty         (txf_empty[link]),
      .ackf_valid        (ackf_valid[link]),
      .ackf_data         (ackf_data[link]),
      .ackf_pop          (ackf_pop[link]),
      .train_async       (link_train[link]),
      .half_rate_async   (half_rate),
      .ftx_data          (ftx_data[link]),
      .bcr_sym           (bcr_sym[link]),
      .tx_between_frames (tx_between_frames[link]),
      .rx_locked         (rx_locked[link]),
      .rx_trained        (rx_trained[link]),
      .rx_full_rate      (rx_full_rate[link]),
      .scramble          (ftx_scramble[link]),
      .lock_count        (bcr_lock_count[link]),
      .loss_count        (bcr_loss_count[link]),
      .tx_frames         (ftx_frames[link]),
      .rx_counters       (rx_counters[link])
    );
  end

  lpm_sequencer u_sequencer (
    .clk               (clk_aon),
    .rst_n             (rst_aon_n),
    .test_mode         (test_mode),
    .pkt_valid_async   (pkt_valid),
    .activity_request_async (activity_request),
    .activity_report_async (activity_report),
    .activity_word_async (activity_word),
    .activity_acknowledge (activity_acknowledge),
    .seq_wake_async    (seq_wake),
    .seq_lock_async    (seq_lock),
    .rx_locked_async   (rx_locked),
    .rx_trained_async  (rx_trained),
    .rx_full_rate_async (rx_full_rate),
    .sleep_go_async    (sleep_go),
    .sleep_abort_async (sleep_abort),
    .command_wake      (command_wake),
    .command_retrain   (command_retrain),
    .command_wake_acknowledge (command_wake_acknowledge),
    .command_retrain_acknowledge (command_retrain_acknowledge),
    .settings          (aon_settings),
    .status            (aon_status),
    .core_clock_en     (core_clock_en),
    .ftx_clock_en      (ftx_clock_en),
    .link_reset        (link_reset),
    .link_train        (link_train),
    .link_up           (link_up),
    .half_rate         (half_rate),
    .sleep_request     (sleep_request),
    .seq_lane_en       (seq_lane_en),
    .seq_half_rate     (seq_half_rate),
    .seq_asleep        (seq_asleep)
  );

  lpm_regs u_regs (
    .hclk              (hclk),
    .rst_n             (rst_ahb_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .clk_core          (clk_core_g),
    .rst_core_n        (rst_core_n),
    .core_settings     (core_settings),
    .core_status       (core_status),
    .clk_aon           (clk_aon),
    .rst_aon_n         (rst_aon_n),
    .aon_settings      (aon_settings),
    .aon_status        (aon_status),
    .command_wake      (command_wake),
    .command_retrain   (command_retrain),
    .command_wake_acknowledge (command_wake_acknowledge),
    .command_retrain_acknowledge (command_retrain_acknowledge),
    .clk_ftx           (clk_ftx_g),
    .rst_ftx_n         (rst_ftx_n),
    .ftx_scramble      (ftx_scramble),
    .ftx_frames        (ftx_frames),
    .clk_bcr           (clk_bcr),
    .rst_bcr_n         (rst_bcr_n),
    .bcr_lock_count    (bcr_lock_count),
    .bcr_loss_count    (bcr_loss_count),
    .rx_counters       (rx_counters)
  );

  // Scan chains are stitched by the flow, which also gates each output
  // with scan_en. The RTL only declares the ports.
  assign scan_out = '0;

endmodule
