// Core group: ingress, buffer, descriptors, scoreboard and the two link schedulers.
module lpm_core
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LINKS-1:0]       rst_corelink_n,

  // PACKET PORT
  input  logic                   pkt_valid,
  output logic                   pkt_ready,
  input  logic [63:0]            pkt_data,
  input  logic                   pkt_sop,
  input  logic                   pkt_eop,
  input  logic [2:0]             pkt_stream,
  output logic [STREAMS-1:0]     pkt_space,

  // TRANSMIT FIFOS, WRITE SIDE
  output logic [LINKS-1:0]       txf_write,
  output logic [LINKS-1:0][65:0] txf_data,
  input  logic [LINKS-1:0][5:0]  txf_free,
  input  logic [LINKS-1:0]       txf_empty,

  // ACK FIFOS, READ SIDE
  input  logic [LINKS-1:0]       ackf_valid,
  input  logic [LINKS-1:0][11:0] ackf_data,
  output logic [LINKS-1:0]       ackf_pop,

  // SEQUENCER AND LINKS
  input  logic [LINKS-1:0]       link_up_async,
  input  logic [LINKS-1:0]       link_reset_async,
  output logic [LINKS-1:0]       corelink_reset,
  input  logic                   sleep_request_async,
  input  logic [LINKS-1:0]       tx_between_frames_async,
  output logic                   sleep_go,
  output logic                   sleep_abort,
  output logic                   activity_request,
  output logic                   activity_report,
  output logic                   activity_word,
  input  logic                   activity_acknowledge_async,

  // SETTINGS AND STATUS
  input  core_settings_t         settings,
  output core_status_t           status
);

  // SYNCHRONIZERS
  logic [LINKS-1:0] link_up_sync;
  logic [LINKS-1:0] link_reset_sync;
  logic [LINKS-1:0] between_frames_sync;
  logic             sleep_request_sync;

  lpm_sync #(.WIDTH(LINKS)) u_link_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_up_async),
    .q     (link_up_sync)
  );

  lpm_sync #(.WIDTH(LINKS)) u_link_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_reset_async),
    .q     (link_reset_sync)
  );

  lpm_sync #(.WIDTH(LINKS)) u_between_frames_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_between_frames_async),
    .q     (between_frames_sync)
  );

  lpm_sync #(.WIDTH(1)) u_sleep_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sleep_request_async),
    .q     (sleep_request_sync)
  );

  // CORELINK RESET
  // A link reset first masks the link's ACK messages and its requests,
  // and only then asserts the corelink reset, so that no core flop sees a
  // corelink flop change under its reset. The mask stays on until the
  // reset synchronizer has released the corelink domain.
  logic [LINKS-1:0]      mask_q;
  logic [LINKS-1:0]      corelink_reset_q;
  logic [LINKS-1:0][2:0] release_delay_q;
  logic [LINKS-1:0]      link_ready;
  logic [LINKS-1:0]      link_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '1;
      corelink_reset_q <= '0;
      release_delay_q <= '1;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        mask_q[l] <= link_reset_sync[l] || corelink_reset_q[l] || release_delay_q[l] != '0;
        corelink_reset_q[l] <= link_reset_sync[l] && mask_q[l];
        release_delay_q[l] <= {release_delay_q[l][1:0], corelink_reset_q[l]};
      end
    end
  end

  assign link_ready = link_up_sync & ~mask_q;
  assign corelink_reset = corelink_reset_q;

  // INGRESS
  logic                     ingress_held;
  logic                     write_valid;
  logic [10:0]              write_address;
  logic [63:0]              write_data;
  logic                     descriptor_write;
  logic [7:0]               descriptor_address;
  logic [31:0]              descriptor_data;
  logic                     follow_valid;
  logic [2:0]               follow_stream;
  logic [7:0]               follow_seq;
  logic [7:0]               follow_start;
  logic [6:0]               follow_count;
  logic                     follow_done;
  logic [STREAMS-1:0][7:0]  allocate;
  logic [STREAMS-1:0][7:0]  committed;
  logic [STREAMS-1:0][7:0]  next_start;
  logic                     release_valid;
  logic [2:0]               release_stream;
  logic [8:0]               release_words;
  logic [5:0]               release_descriptors;

  lpm_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pkt_valid           (pkt_valid),
    .pkt_ready           (pkt_ready),
    .pkt_data            (pkt_data),
    .pkt_sop             (pkt_sop),
    .pkt_eop             (pkt_eop),
    .pkt_stream          (pkt_stream),
    .pkt_space           (pkt_space),
    .sleep_request       (sleep_request_sync),
    .held                (ingress_held),
    .activity_request    (activity_request),
    .activity_report     (activity_report),
    .activity_word       (activity_word),
    .activity_acknowledge_async (activity_acknowledge_async),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .descriptor_write    (descriptor_write),
    .descriptor_address  (descriptor_address),
    .descriptor_data     (descriptor_data),
    .follow_valid        (follow_valid),
    .follow_stream       (follow_stream),
    .follow_seq          (follow_seq),
    .follow_start        (follow_start),
    .follow_count        (follow_count),
    .follow_done         (follow_done),
    .allocate            (allocate),
    .committed           (committed),
    .next_start          (next_start),
    .release_valid       (release_valid),
    .release_stream      (release_stream),
    .release_words       (release_words),
    .release_descriptors (release_descriptors),
    .packets             (status.packets),
    .space_drops         (status.space_drops),
    .format_errors       (status.format_errors)
  );

  // SCHEDULER SIGNALS
  logic [LINKS-1:0]       take_valid;
  logic [LINKS-1:0][2:0]  take_stream;
  logic [LINKS-1:0][7:0]  take_seq;
  logic [LINKS-1:0]       reading;
  logic [LINKS-1:0][2:0]  reading_stream;
  logic [LINKS-1:0][7:0]  reading_seq;
  logic [LINKS-1:0]       scheduler_idle;
  logic [LINKS-1:0]       fetch_request;
  logic [LINKS-1:0][7:0]  fetch_address;
  logic [LINKS-1:0]       fetch_grant;
  logic [LINKS-1:0]       fetch_valid;
  logic [14:0]            fetch_data;
  logic [LINKS-1:0]       read_request;
  logic [LINKS-1:0][10:0] read_address;
  logic [LINKS-1:0]       read_grant;
  logic [LINKS-1:0][1:0]  read_bank;
  logic [LINKS-1:0][63:0] read_data;

  // BUFFER
  lpm_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (read_request & ~mask_q),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .read_bank     (read_bank),
    .read_data     (read_data)
  );

  // DESCRIPTORS
  logic        lookup_request;
  logic [7:0]  lookup_address;
  logic        lookup_grant;
  logic        lookup_valid;
  logic [7:0]  lookup_data;

  lpm_descriptors u_descriptors (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (descriptor_write),
    .write_address  (descriptor_address),
    .write_data     (descriptor_data),
    .lookup_request (lookup_request),
    .lookup_address (lookup_address),
    .lookup_grant   (lookup_grant),
    .lookup_valid   (lookup_valid),
    .lookup_data    (lookup_data),
    .fetch_request  (fetch_request & ~mask_q),
    .fetch_address  (fetch_address),
    .fetch_grant    (fetch_grant),
    .fetch_valid    (fetch_valid),
    .fetch_data     (fetch_data)
  );

  // SCOREBOARD
  logic [STREAMS-1:0][7:0] oldest;
  logic [STREAMS-1:0][7:0] next_to_send;
  logic [STREAMS-1:0][3:0] retries;
  logic [STREAMS-1:0]      exhausted;
  logic [STREAMS-1:0]      next_written;
  logic [LINKS-1:0]        message_pop;

  lpm_scoreboard u_scoreboard (
    .clk                 (clk),
    .rst_n               (rst_n),
    .replay_timeout      (settings.replay_timeout),
    .replay_retries      (settings.replay_retries),
    .stream_map          (settings.stream_map),
    .link_ready          (link_ready),
    .link_run            (link_run),
    .message_valid       (ackf_valid & ~mask_q),
    .message_data        (ackf_data),
    .message_pop         (message_pop),
    .take_valid          (take_valid & ~mask_q),
    .take_stream         (take_stream),
    .take_seq            (take_seq),
    .reading             (reading & ~mask_q),
    .reading_stream      (reading_stream),
    .reading_seq         (reading_seq),
    .committed           (committed),
    .next_start          (next_start),
    .release_valid       (release_valid),
    .release_stream      (release_stream),
    .release_words       (release_words),
    .release_descriptors (release_descriptors),
    .lookup_request      (lookup_request),
    .lookup_address      (lookup_address),
    .lookup_grant        (lookup_grant),
    .lookup_valid        (lookup_valid),
    .lookup_data         (lookup_data),
    .oldest              (oldest),
    .next_to_send        (next_to_send),
    .retries             (retries),
    .exhausted           (exhausted),
    .next_written        (next_written),
    .naks                (status.naks),
    .timeouts            (status.timeouts),
    .dropped             (status.dropped)
  );

  assign ackf_pop = message_pop;

  // SCHEDULERS
  for (genvar l = 0; l < LINKS; l++) begin : g_scheduler
    lpm_scheduler #(.LINK(l)) u_scheduler (
      .clk            (clk),
      .rst_n          (rst_corelink_n[l]),
      .run            (link_run[l]),
      .stream_map     (settings.stream_map),
      .next_to_send   (next_to_send),
      .committed      (committed),
      .exhausted      (exhausted),
      .next_written   (next_written),
      .follow_valid   (follow_valid),
      .follow_stream  (follow_stream),
      .follow_seq     (follow_seq),
      .follow_start   (follow_start),
      .follow_count   (follow_count),
      .follow_done    (follow_done),
      .take_valid     (take_valid[l]),
      .take_stream    (take_stream[l]),
      .take_seq       (take_seq[l]),
      .reading        (reading[l]),
      .reading_stream (reading_stream[l]),
      .reading_seq    (reading_seq[l]),
      .idle           (scheduler_idle[l]),
      .fetch_request  (fetch_request[l]),
      .fetch_address  (fetch_address[l]),
      .fetch_grant    (fetch_grant[l]),
      .fetch_valid    (fetch_valid[l]),
      .fetch_data     (fetch_data),
      .read_request   (read_request[l]),
      .read_address   (read_address[l]),
      .read_grant     (read_grant[l]),
      .read_bank      (read_bank[l]),
      .read_data      (read_data[l]),
      .txf_write      (txf_write[l]),
      .txf_data       (txf_data[l]),
      .txf_free       (txf_free[l])
    );
  end

  // SLEEP ANSWER
  logic streams_settled;

  always_comb begin
    streams_settled = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      if (oldest[s] != allocate[s] && !exhausted[s]) begin
        streams_settled = 1'b0;
      end
    end
  end

  lpm_sleep_answer u_sleep_answer (
    .clk               (clk),
    .rst_n             (rst_n),
    .sleep_request     (sleep_request_sync),
    .ingress_held      (ingress_held),
    .scheduler_idle    (scheduler_idle),
    .txf_empty         (txf_empty),
    .tx_between_frames (between_frames_sync),
    .streams_settled   (streams_settled),
    .sleep_go          (sleep_go),
    .sleep_abort       (sleep_abort)
  );

  // STREAM STATUS
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      status.streams[s].exhausted = exhausted[s];
      status.streams[s].retries = retries[s];
      status.streams[s].allocate = allocate[s];
      status.streams[s].next_to_send = next_to_send[s];
      status.streams[s].oldest = oldest[s];
    end
  end

endmodule
