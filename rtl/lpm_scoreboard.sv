// Scoreboard: stream indices, ACK and NAK handling, retransmit timers and space release.
module lpm_scoreboard
  import lpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // SETTINGS
  input  logic [15:0]                    replay_timeout,
  input  logic [3:0]                     replay_retries,
  input  logic [STREAMS-1:0]             stream_map,

  // LINK STATE
  input  logic [LINKS-1:0]               link_ready,      // up and out of reset
  output logic [LINKS-1:0]               link_run,        // schedulers and timers run

  // ACK FIFO HEADS (masked while the link is in reset)
  input  logic [LINKS-1:0]               message_valid,
  input  logic [LINKS-1:0][11:0]         message_data,    // {is_nak, stream, seq}
  output logic [LINKS-1:0]               message_pop,

  // SCHEDULERS
  input  logic [LINKS-1:0]               take_valid,
  input  logic [LINKS-1:0][2:0]          take_stream,
  input  logic [LINKS-1:0][7:0]          take_seq,
  input  logic [LINKS-1:0]               reading,
  input  logic [LINKS-1:0][2:0]          reading_stream,
  input  logic [LINKS-1:0][7:0]          reading_seq,

  // INGRESS
  input  logic [STREAMS-1:0][7:0]        committed,
  input  logic [STREAMS-1:0][7:0]        next_start,
  output logic                           release_valid,
  output logic [2:0]                     release_stream,
  output logic [8:0]                     release_words,
  output logic [5:0]                     release_descriptors,

  // DESCRIPTOR LOOKUP
  output logic                           lookup_request,
  output logic [7:0]                     lookup_address,
  input  logic                           lookup_grant,
  input  logic                           lookup_valid,
  input  logic [7:0]                     lookup_data,     // start word

  // STREAM TABLE
  output logic [STREAMS-1:0][7:0]        oldest,
  output logic [STREAMS-1:0][7:0]        next_to_send,
  output logic [STREAMS-1:0][3:0]        retries,
  output logic [STREAMS-1:0]             exhausted,
  output logic [STREAMS-1:0]             next_written,    // N written at the last edge

  // COUNTERS
  output logic [LINKS-1:0][15:0]         naks,
  output logic [LINKS-1:0][15:0]         timeouts,
  output logic [LINKS-1:0][15:0]         dropped
);

  typedef enum logic [1:0] {
    EVENT_ACK,
    EVENT_NAK,
    EVENT_TIMEOUT
  } event_t;

  // STREAM TABLE
  logic [STREAMS-1:0][7:0]  oldest_q;
  logic [STREAMS-1:0][7:0]  next_q;
  logic [STREAMS-1:0][7:0]  end_q;
  logic [STREAMS-1:0][3:0]  retries_q;
  logic [STREAMS-1:0]       exhausted_q;
  logic [STREAMS-1:0]       replay_wait_q;  // timer held until the replay starts
  logic [STREAMS-1:0][15:0] timer_q;
  logic [STREAMS-1:0]       expired_q;
  logic [STREAMS-1:0]       next_written_q;

  // EVENT SELECTION
  // An event waits while the read stage or the write stage holds its
  // stream, which takes the place of forwarding a write to the read stage.
  // Messages go first, the two links in turn, then timer expiries. Nothing
  // is selected while a link-up rewind waits for the stages to empty.
  logic                     read_valid_q;
  event_t                   read_kind_q;
  logic [2:0]               read_stream_q;
  logic [7:0]               read_seq_q;
  logic                     read_link_q;
  logic                     write_valid_q;
  logic [2:0]               write_stream_q;
  logic                     favour_q;
  logic [2:0]               last_timeout_q;

  logic [LINKS-1:0]         message_free;
  logic                     select_message;
  logic                     select_link;
  logic                     select_timeout;
  logic [2:0]               timeout_stream;
  logic [STREAMS-1:0]       stream_busy;
  logic                     rewind_waiting;

  always_comb begin
    stream_busy = '0;
    if (read_valid_q) begin
      stream_busy[read_stream_q] = 1'b1;
    end
    if (write_valid_q) begin
      stream_busy[write_stream_q] = 1'b1;
    end
  end

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      message_free[l] = message_valid[l] && !stream_busy[message_data[l][10:8]];
    end
    select_message = message_free != '0 && !rewind_waiting;
    select_link = message_free[1] && (!message_free[0] || favour_q);
    message_pop = '0;
    message_pop[select_link] = select_message;
  end

  logic timeout_any;

  lpm_round_robin u_timeout_choice (
    .request (expired_q & ~stream_busy),
    .last    (last_timeout_q),
    .valid   (timeout_any),
    .choice  (timeout_stream)
  );

  assign select_timeout = timeout_any && !select_message && !rewind_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_kind_q <= EVENT_ACK;
      read_stream_q <= '0;
      read_seq_q <= '0;
      read_link_q <= 1'b0;
      favour_q <= 1'b0;
      last_timeout_q <= '0;
    end else begin
      read_valid_q <= select_message || select_timeout;
      if (message_free[0] && message_free[1]) begin
        favour_q <= !select_link;
      end
      if (select_message) begin
        read_kind_q <= message_data[select_link][11] ? EVENT_NAK : EVENT_ACK;
        read_stream_q <= message_data[select_link][10:8];
        read_seq_q <= message_data[select_link][7:0];
        read_link_q <= select_link;
      end else if (select_timeout) begin
        read_kind_q <= EVENT_TIMEOUT;
        read_stream_q <= timeout_stream;
        read_link_q <= stream_map[timeout_stream];
        last_timeout_q <= timeout_stream;
      end
    end
  end

  // DISTANCES FROM O
  // E - O and N - O are kept per stream one cycle ahead, so that the read
  // stage only selects them. O is fresh, because a stream is read again
  // at the earliest in the cycle after its write. A take of the last
  // cycle can leave E or N one behind, which no ACK or NAK test can tell
  // apart: the packet just taken cannot have an answer yet, and an ACK
  // that moves N behind it writes the same value either way.
  logic [STREAMS-1:0][7:0] sent_reach_q;     // E - O
  logic [STREAMS-1:0][7:0] next_reach_q;     // N - O

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_reach_q <= '0;
      next_reach_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        sent_reach_q[s] <= end_q[s] - oldest_q[s];
        next_reach_q[s] <= next_q[s] - oldest_q[s];
      end
    end
  end

  // READ STAGE
  // Distances from O are taken here so that the write stage only compares.
  event_t      write_kind_q;
  logic [7:0]  write_seq_q;
  logic        write_link_q;
  logic        write_link_match_q;
  logic [7:0]  write_oldest_q;
  logic [3:0]  write_retries_q;
  logic        write_exhausted_q;
  logic [7:0]  seq_distance_q;          // n - O
  logic [7:0]  sent_distance_q;         // E - O
  logic [7:0]  next_distance_q;         // N - O

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_kind_q <= EVENT_ACK;
      write_stream_q <= '0;
      write_seq_q <= '0;
      write_link_q <= 1'b0;
      write_link_match_q <= 1'b0;
      write_oldest_q <= '0;
      write_retries_q <= '0;
      write_exhausted_q <= 1'b0;
      seq_distance_q <= '0;
      sent_distance_q <= '0;
      next_distance_q <= '0;
    end else begin
      write_valid_q <= read_valid_q;
      if (read_valid_q) begin
        write_kind_q <= read_kind_q;
        write_stream_q <= read_stream_q;
        write_seq_q <= read_seq_q;
        write_link_q <= read_link_q;
        write_link_match_q <= stream_map[read_stream_q] == read_link_q;
        write_oldest_q <= oldest_q[read_stream_q];
        write_retries_q <= retries_q[read_stream_q];
        write_exhausted_q <= exhausted_q[read_stream_q];
        seq_distance_q <= read_seq_q - oldest_q[read_stream_q];
        sent_distance_q <= sent_reach_q[read_stream_q];
        next_distance_q <= next_reach_q[read_stream_q];
      end
    end
  end

  // WRITE STAGE
  logic       in_window;                // n in [O, E-1]
  logic       write_oldest;
  logic [7:0] new_oldest;
  logic       write_next;
  logic [7:0] new_next;
  logic       write_retry;              // retry count and exhausted flag
  logic [3:0] new_retries;
  logic       new_exhausted;
  logic       set_replay_wait;
  logic       clear_replay_wait;
  logic       restart_timer;
  logic       count_nak;
  logic       count_timeout;
  logic       count_dropped;

  assign in_window = seq_distance_q < sent_distance_q;

  always_comb begin
    logic [3:0] base_retries;
    write_oldest = 1'b0;
    new_oldest = write_oldest_q;
    write_next = 1'b0;
    new_next = write_seq_q;
    write_retry = 1'b0;
    base_retries = write_retries_q;
    set_replay_wait = 1'b0;
    clear_replay_wait = 1'b0;
    restart_timer = 1'b0;
    count_nak = 1'b0;
    count_timeout = 1'b0;
    count_dropped = 1'b0;

    if (write_valid_q) begin
      case (write_kind_q)
        EVENT_ACK: begin
          // ACK(O-1) repeats what is known and changes nothing.
          if (!write_link_match_q || !(in_window || seq_distance_q == 8'hFF)) begin
            count_dropped = 1'b1;
          end else if (seq_distance_q != 8'hFF) begin
            write_oldest = 1'b1;
            new_oldest = write_seq_q + 8'd1;
            write_retry = 1'b1;
            base_retries = '0;
            clear_replay_wait = 1'b1;
            restart_timer = 1'b1;
            if (next_distance_q <= seq_distance_q) begin
              write_next = 1'b1;
              new_next = write_seq_q + 8'd1;
            end
          end
        end
        EVENT_NAK: begin
          if (!write_link_match_q || !in_window) begin
            count_dropped = 1'b1;
          end else begin
            if (seq_distance_q != 8'h00) begin
              write_oldest = 1'b1;
              new_oldest = write_seq_q;
              base_retries = '0;
            end
            write_next = 1'b1;
            new_next = write_seq_q;
            write_retry = 1'b1;
            set_replay_wait = 1'b1;
            restart_timer = 1'b1;
            count_nak = 1'b1;
          end
        end
        default: begin
          // The expiry is checked again, since a restart since its
          // selection cancels it.
          if (expired_q[write_stream_q] && sent_distance_q != 8'h00 && !write_exhausted_q) begin
            write_next = 1'b1;
            new_next = write_oldest_q;
            write_retry = 1'b1;
            set_replay_wait = 1'b1;
            restart_timer = 1'b1;
            count_timeout = 1'b1;
          end
        end
      endcase
    end

    // A stream whose count would pass the limit is exhausted instead. Only
    // a link-up clears the flag, because an ACK that cleared it after a go
    // answer would restart the stream during the sleep entry.
    new_retries = base_retries;
    new_exhausted = write_exhausted_q;
    if ((count_nak || count_timeout) && !write_exhausted_q) begin
      if (base_retries == replay_retries) begin
        new_exhausted = 1'b1;
      end else begin
        new_retries = base_retries + 4'd1;
      end
    end
  end

  // LINK-UP REWIND
  // Every stream of a link is rewound in one cycle at its link-up, taken
  // while both pipeline stages are empty so that no stage holds a copy
  // from before it. The scheduler starts in the cycle after.
  logic [LINKS-1:0] run_q;
  logic [LINKS-1:0] link_rewind;

  assign link_rewind = link_ready & ~run_q & {LINKS{!read_valid_q && !write_valid_q}};

  assign rewind_waiting = (link_ready & ~run_q) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= '0;
    end else begin
      run_q <= link_ready & (run_q | link_rewind);
    end
  end

  assign link_run = run_q;

  // PACKET ENDS
  // A scheduler has finished a packet when it stops reading or moves on
  // to another packet, which it may do in the same cycle.
  logic [LINKS-1:0]      was_reading_q;
  logic [LINKS-1:0][2:0] was_stream_q;
  logic [LINKS-1:0][7:0] was_seq_q;
  logic [LINKS-1:0]      packet_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_reading_q <= '0;
      was_stream_q <= '0;
      was_seq_q <= '0;
    end else begin
      was_reading_q <= reading;
      was_stream_q <= reading_stream;
      was_seq_q <= reading_seq;
    end
  end

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      packet_end[l] = was_reading_q[l]
                   && (!reading[l] || reading_stream[l] != was_stream_q[l] || reading_seq[l] != was_seq_q[l]);
    end
  end

  // TABLE WRITES
  // A link-up rewind comes first, then the write stage, then the take of
  // a scheduler. A take moves N only if N still names the packet taken.
  logic [STREAMS-1:0]      rewind;
  logic [STREAMS-1:0]      written;
  logic [STREAMS-1:0]      taken;
  logic [STREAMS-1:0][7:0] taken_seq;
  logic [STREAMS-1:0]      in_packet;  // its scheduler reads one of its packets
  logic [STREAMS-1:0]      finished;   // its scheduler ended one of its packets
  logic [STREAMS-1:0]      restart;
  logic [STREAMS-1:0]      running;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      rewind[s] = link_rewind[stream_map[s]];
      written[s] = write_valid_q && write_stream_q == 3'(s);
      taken[s] = take_valid[stream_map[s]] && take_stream[stream_map[s]] == 3'(s);
      taken_seq[s] = take_seq[stream_map[s]];
      in_packet[s] = reading[stream_map[s]] && reading_stream[stream_map[s]] == 3'(s);
      finished[s] = packet_end[stream_map[s]] && was_stream_q[stream_map[s]] == 3'(s);
      restart[s] = rewind[s] || (written[s] && restart_timer) || finished[s];
      running[s] = oldest_q[s] != end_q[s] && link_run[stream_map[s]] && !in_packet[s]
                && !exhausted_q[s] && !replay_wait_q[s] && !expired_q[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_q <= '0;
      next_q <= '0;
      end_q <= '0;
      retries_q <= '0;
      exhausted_q <= '0;
      replay_wait_q <= '0;
      timer_q <= '0;
      expired_q <= '0;
      next_written_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        next_written_q[s] <= rewind[s] || (written[s] && write_next)
                          || (taken[s] && next_q[s] == taken_seq[s]);

        if (written[s] && write_oldest) begin
          oldest_q[s] <= new_oldest;
        end

        if (rewind[s]) begin
          next_q[s] <= oldest_q[s];
        end else if (written[s] && write_next) begin
          next_q[s] <= new_next;
        end else if (taken[s] && next_q[s] == taken_seq[s]) begin
          next_q[s] <= taken_seq[s] + 8'd1;
        end

        if (taken[s] && end_q[s] == taken_seq[s]) begin
          end_q[s] <= taken_seq[s] + 8'd1;
        end

        if (rewind[s]) begin
          retries_q[s] <= '0;
          exhausted_q[s] <= 1'b0;
        end else if (written[s] && write_retry) begin
          retries_q[s] <= new_retries;
          exhausted_q[s] <= new_exhausted;
        end

        if (rewind[s]) begin
          replay_wait_q[s] <= oldest_q[s] != end_q[s];
        end else if (written[s] && set_replay_wait) begin
          replay_wait_q[s] <= 1'b1;
        end else if ((written[s] && clear_replay_wait) || taken[s]) begin
          replay_wait_q[s] <= 1'b0;
        end

        // TIMER
        // The timer counts up and is compared with the live setting, so a
        // new REPLAY_CFG.timeout also applies to a timer already running.
        if (restart[s]) begin
          timer_q[s] <= '0;
          expired_q[s] <= 1'b0;
        end else if (running[s]) begin
          if (timer_q[s] >= replay_timeout) begin
            expired_q[s] <= 1'b1;
          end else begin
            timer_q[s] <= timer_q[s] + 16'd1;
          end
        end
      end
    end
  end

  assign oldest = oldest_q;
  assign next_to_send = next_q;
  assign retries = retries_q;
  assign exhausted = exhausted_q;
  assign next_written = next_written_q;

  // COUNTERS
  logic [LINKS-1:0] nak_event_q;
  logic [LINKS-1:0] timeout_event_q;
  logic [LINKS-1:0] dropped_event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nak_event_q <= '0;
      timeout_event_q <= '0;
      dropped_event_q <= '0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        nak_event_q[l] <= count_nak && write_link_q == 1'(l);
        timeout_event_q[l] <= count_timeout && write_link_q == 1'(l);
        dropped_event_q[l] <= count_dropped && write_link_q == 1'(l);
      end
    end
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_counter
    lpm_counter u_naks (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (nak_event_q[l]),
      .count     (naks[l])
    );

    lpm_counter u_timeouts (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (timeout_event_q[l]),
      .count     (timeouts[l])
    );

    lpm_counter u_dropped (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (dropped_event_q[l]),
      .count     (dropped[l])
    );
  end

  // SPACE RELEASE
  // Space is freed from the held packet up to the start of O, or of the
  // packet that the stream's scheduler is reading if that one lies before
  // O. The start of the first uncommitted packet comes from ingress, every
  // other start from the descriptor store. One stream is handled at a time,
  // over several cycles, and a target can only grow in the meantime.
  typedef enum logic [3:0] {
    RELEASE_IDLE,
    RELEASE_LOAD,
    RELEASE_REACH,
    RELEASE_ORDER,
    RELEASE_TARGET,
    RELEASE_LOOKUP,
    RELEASE_WAIT,
    RELEASE_SIZE,
    RELEASE_APPLY
  } release_state_t;

  release_state_t           release_state_q;
  logic [STREAMS-1:0][7:0]  held_from_q;      // oldest packet whose space is held
  logic [STREAMS-1:0][7:0]  head_q;           // start word of that packet
  logic [2:0]               release_stream_q;
  logic [7:0]               held_seq_q;
  logic [7:0]               head_start_q;
  logic [7:0]               oldest_seq_q;
  logic [7:0]               reading_seq_q;
  logic [7:0]               committed_seq_q;
  logic [7:0]               uncommitted_start_q;
  logic                     reading_stream_q; // its scheduler reads the stream
  logic [7:0]               reach_oldest_q;   // O - held_from
  logic [7:0]               reach_reading_q;  // reading - held_from
  logic [7:0]               reach_committed_q;
  logic                     reading_before_q;
  logic                     oldest_at_commit_q;
  logic                     reading_at_commit_q;
  logic [7:0]               target_q;
  logic [7:0]               target_start_q;
  logic [8:0]               release_words_q;
  logic [5:0]               release_descriptors_q;

  logic [STREAMS-1:0]       release_pending;
  logic                     release_pick;
  logic [2:0]               release_pick_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      release_pending[s] = held_from_q[s] != oldest_q[s];
    end
  end

  lpm_round_robin u_release_choice (
    .request (release_pending),
    .last    (release_stream_q),
    .valid   (release_pick),
    .choice  (release_pick_stream)
  );

  // TARGET CHOICE
  // The snapshot is taken in one cycle, its distances from the held packet
  // in the next and their order in the third, so that each cycle holds one
  // carry chain. A target at or past the commit index stops there.
  logic       hold_link;
  logic       at_commit;
  logic [7:0] reach_target;
  logic [7:0] target;

  assign hold_link = stream_map[release_stream_q];
  assign at_commit = reading_before_q ? reading_at_commit_q : oldest_at_commit_q;
  assign reach_target = at_commit ? reach_committed_q
                      : reading_before_q ? reach_reading_q
                      : reach_oldest_q;
  assign target = at_commit ? committed_seq_q
                : reading_before_q ? reading_seq_q
                : oldest_seq_q;

  assign lookup_request = release_state_q == RELEASE_LOOKUP;
  assign lookup_address = {release_stream_q, target_q[4:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_state_q <= RELEASE_IDLE;
      held_from_q <= '0;
      head_q <= '0;
      release_stream_q <= '0;
      held_seq_q <= '0;
      head_start_q <= '0;
      oldest_seq_q <= '0;
      reading_seq_q <= '0;
      committed_seq_q <= '0;
      uncommitted_start_q <= '0;
      reading_stream_q <= 1'b0;
      reach_oldest_q <= '0;
      reach_reading_q <= '0;
      reach_committed_q <= '0;
      reading_before_q <= 1'b0;
      oldest_at_commit_q <= 1'b0;
      reading_at_commit_q <= 1'b0;
      target_q <= '0;
      target_start_q <= '0;
      release_words_q <= '0;
      release_descriptors_q <= '0;
    end else begin
      case (release_state_q)
        RELEASE_IDLE: begin
          if (release_pick) begin
            release_state_q <= RELEASE_LOAD;
            release_stream_q <= release_pick_stream;
          end
        end
        RELEASE_LOAD: begin
          held_seq_q <= held_from_q[release_stream_q];
          head_start_q <= head_q[release_stream_q];
          oldest_seq_q <= oldest_q[release_stream_q];
          reading_seq_q <= reading_seq[hold_link];
          committed_seq_q <= committed[release_stream_q];
          uncommitted_start_q <= next_start[release_stream_q];
          reading_stream_q <= reading[hold_link] && reading_stream[hold_link] == release_stream_q;
          release_state_q <= RELEASE_REACH;
        end
        RELEASE_REACH: begin
          reach_oldest_q <= oldest_seq_q - held_seq_q;
          reach_reading_q <= reading_seq_q - held_seq_q;
          reach_committed_q <= committed_seq_q - held_seq_q;
          release_state_q <= RELEASE_ORDER;
        end
        RELEASE_ORDER: begin
          reading_before_q <= reading_stream_q && reach_reading_q < reach_oldest_q;
          oldest_at_commit_q <= reach_oldest_q >= reach_committed_q;
          reading_at_commit_q <= reach_reading_q >= reach_committed_q;
          release_state_q <= RELEASE_TARGET;
        end
        RELEASE_TARGET: begin
          target_q <= target;
          release_descriptors_q <= 6'(reach_target);
          if (reach_target == 8'd0) begin
            release_state_q <= RELEASE_IDLE;
          end else if (at_commit) begin
            target_start_q <= uncommitted_start_q;
            release_state_q <= RELEASE_SIZE;
          end else begin
            release_state_q <= RELEASE_LOOKUP;
          end
        end
        RELEASE_LOOKUP: begin
          if (lookup_grant) begin
            release_state_q <= RELEASE_WAIT;
          end
        end
        RELEASE_WAIT: begin
          if (lookup_valid) begin
            target_start_q <= lookup_data;
            release_state_q <= RELEASE_SIZE;
          end
        end
        RELEASE_SIZE: begin
          // Packets are at least two words long, so equal starts mean
          // that the whole ring is freed.
          release_words_q <= target_start_q == head_start_q
                           ? 9'd256
                           : {1'b0, target_start_q - head_start_q};
          release_state_q <= RELEASE_APPLY;
        end
        default: begin
          held_from_q[release_stream_q] <= target_q;
          head_q[release_stream_q] <= target_start_q;
          release_state_q <= RELEASE_IDLE;
        end
      endcase
    end
  end

  assign release_valid = release_state_q == RELEASE_APPLY;
  assign release_stream = release_stream_q;
  assign release_words = release_words_q;
  assign release_descriptors = release_descriptors_q;

endmodule
