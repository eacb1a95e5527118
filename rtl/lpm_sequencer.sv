// Always-on sequencer for sleep, wake, link resets, training and rate.
module lpm_sequencer
  import lpm_pkg::*;
(
  input  logic             clk,                  // clk_aon
  input  logic             rst_n,
  input  logic             test_mode,

  // ASYNCHRONOUS INPUTS
  input  logic             pkt_valid_async,
  input  logic             activity_request_async,
  input  logic             activity_report_async,  // qualified by the request
  input  logic             activity_word_async,    // a word not yet reported (level)
  input  logic             seq_wake_async,
  input  logic [LINKS-1:0] seq_lock_async,
  input  logic [LINKS-1:0] rx_locked_async,
  input  logic [LINKS-1:0] rx_trained_async,
  input  logic [LINKS-1:0] rx_full_rate_async,
  input  logic             sleep_go_async,
  input  logic             sleep_abort_async,
  input  logic             command_wake,         // hclk request toggle
  input  logic             command_retrain,      // hclk request toggle

  // ACKNOWLEDGES
  output logic             activity_acknowledge,
  output logic             command_wake_acknowledge,
  output logic             command_retrain_acknowledge,

  // SETTINGS AND STATUS
  input  aon_settings_t    settings,
  output aon_status_t      status,

  // CONTROLS
  output logic             core_clock_en,
  output logic [LINKS-1:0] ftx_clock_en,
  output logic [LINKS-1:0] link_reset,
  output logic [LINKS-1:0] link_train,
  output logic [LINKS-1:0] link_up,
  output logic             half_rate,
  output logic             sleep_request,

  // PHY
  output logic [LINKS-1:0] seq_lane_en,
  output logic             seq_half_rate,
  output logic             seq_asleep
);

  localparam int LINK_RESET_CYCLES = 4;
  localparam int ANSWER_CYCLES = 8;              // longest wait for the core's sleep answer

  typedef enum logic [3:0] {
    CORE_ON,
    LANES_ON,
    LOCK_WAIT,
    RELEASE,
    OPEN,
    RUN,
    RESTART,
    SETTLE,
    REQUEST,
    ENTER_RESET,
    ENTER_LANES,
    ENTER_CORE,
    ENTER_ASLEEP,
    ASLEEP
  } power_t;

  typedef enum logic [2:0] {
    LINK_OFF,
    LINK_RESET,
    LINK_RELEASE,
    LINK_TRAIN,
    LINK_UP,
    LINK_FAILED
  } link_state_t;

  // SYNCHRONIZED INPUTS
  logic             pkt_valid_s;
  logic             activity_request_s;
  logic             activity_word_s;
  logic             seq_wake_s;
  logic [LINKS-1:0] seq_lock_s;
  logic [LINKS-1:0] rx_locked_s;
  logic [LINKS-1:0] rx_trained_s;
  logic [LINKS-1:0] rx_full_rate_s;
  logic             sleep_go_s;
  logic             sleep_abort_s;
  logic             command_wake_s;
  logic             command_retrain_s;

  lpm_sync #(.WIDTH(4)) u_sync_ingress (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pkt_valid_async, activity_request_async, activity_word_async, seq_wake_async}),
    .q     ({pkt_valid_s, activity_request_s, activity_word_s, seq_wake_s})
  );

  lpm_sync #(.WIDTH(4 * LINKS)) u_sync_link (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({seq_lock_async, rx_locked_async, rx_trained_async, rx_full_rate_async}),
    .q     ({seq_lock_s, rx_locked_s, rx_trained_s, rx_full_rate_s})
  );

  // The trained and capability bits change on one clk_bcr edge but cross
  // on separate synchronizer bits, so either can arrive an aon cycle after
  // the other. A link counts as trained only after its trained bit has been
  // high for two cycles, by when the capability bit has settled.
  logic [LINKS-1:0] rx_trained_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_trained_q <= '0;
    end else begin
      rx_trained_q <= rx_trained_s;
    end
  end

  lpm_sync #(.WIDTH(2)) u_sync_answer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({sleep_go_async, sleep_abort_async}),
    .q     ({sleep_go_s, sleep_abort_s})
  );

  lpm_sync #(.WIDTH(2)) u_sync_command (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({command_wake, command_retrain}),
    .q     ({command_wake_s, command_retrain_s})
  );

  // INGRESS ACTIVITY
  logic activity_acknowledge_q;
  logic activity_seen_q;                         // the last report had a word or an open packet
  logic activity_capture;
  logic active;

  assign activity_capture = activity_request_s != activity_acknowledge_q;
  // A word restarts the idle count within the two-flop delay of
  // activity_word_s; the report keeps the count at zero while a packet is
  // open and carries a word whose flag a load cleared before an aon edge.
  assign active = activity_word_s || (activity_capture ? activity_report_async : activity_seen_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_acknowledge_q <= 1'b0;
      activity_seen_q <= 1'b1;
    end else if (activity_capture) begin
      activity_acknowledge_q <= activity_request_s;
      activity_seen_q <= activity_report_async;
    end
  end

  assign activity_acknowledge = activity_acknowledge_q;

  // REGISTERS
  power_t                 power_q;
  logic [7:0]             timer_q;
  logic [15:0]            idle_count_q;
  logic                   command_wake_q;
  logic                   command_retrain_q;
  logic                   wake_pending_q;
  logic                   retrain_pending_q;
  logic                   negotiating_q;        // rate not chosen yet
  logic                   core_clock_en_q;
  logic                   ftx_clock_en_q;
  logic                   lane_en_q;
  logic                   half_rate_q;
  logic                   sleep_request_q;
  logic                   asleep_q;
  link_state_t            link_state_q [LINKS];
  logic [LINKS-1:0][7:0]  link_timer_q;
  logic [LINKS-1:0][3:0]  link_tries_q;
  logic [LINKS-1:0]       link_reset_q;
  logic [LINKS-1:0]       link_train_q;
  logic [LINKS-1:0]       link_up_q;
  logic [LINKS-1:0]       failed_q;
  logic [LINKS-1:0]       full_trained_q;       // trained at full rate in this negotiation

  // EVENTS
  logic wake_event;
  logic retrain_event;
  logic wake_now;
  logic sleep_entry;

  assign wake_event = command_wake_s != command_wake_q;
  assign retrain_event = command_retrain_s != command_retrain_q;
  assign wake_now = pkt_valid_s || seq_wake_s || wake_event || retrain_event;
  assign sleep_entry = (power_q == ENTER_RESET) || (power_q == ENTER_LANES)
                    || (power_q == ENTER_CORE) || (power_q == ENTER_ASLEEP);

  // LINK CONDITIONS
  logic [LINKS-1:0]      trained;
  logic [LINKS-1:0]      in_lock;
  logic [LINKS-1:0]      training;
  logic [LINKS-1:0]      trained_now;
  logic [LINKS-1:0]      accepted;
  logic [LINKS-1:0]      attempt_over;
  logic [LINKS-1:0]      out_of_tries;
  logic [LINKS-1:0]      settled;
  logic [LINKS-1:0]      up_state;
  logic [LINKS-1:0][4:0] tries_next;
  logic [LINKS-1:0][3:0] tries_count;
  logic [3:0]            tries_limit;

  assign tries_limit = negotiating_q ? settings.full_tries : settings.link_tries;

  for (genvar l = 0; l < LINKS; l++) begin : g_link_condition
    assign trained[l] = rx_trained_s[l] && rx_trained_q[l] && rx_locked_s[l] && seq_lock_s[l];
    assign in_lock[l] = rx_locked_s[l] && seq_lock_s[l];
    assign training[l] = link_state_q[l] == LINK_TRAIN;
    assign trained_now[l] = training[l] && trained[l];
    assign accepted[l] = trained[l] && (rx_full_rate_s[l] || half_rate_q);
    assign attempt_over[l] = ({1'b0, link_timer_q[l]} + 9'd1) >= {1'b0, settings.train_timeout};
    assign tries_next[l] = {1'b0, link_tries_q[l]} + 5'd1;
    assign tries_count[l] = tries_next[l][3:0];
    assign out_of_tries[l] = training[l] && !accepted[l] && attempt_over[l]
                          && (tries_next[l] >= {1'b0, tries_limit});
    assign up_state[l] = link_state_q[l] == LINK_UP;
    assign settled[l] = up_state[l] || (link_state_q[l] == LINK_FAILED);
  end

  // RATE AND RESTART DECISIONS
  logic run;
  logic fallback;
  logic choose_full;
  logic retrain_start;
  logic idle_expired;
  logic request_sleep;
  logic answer_timeout;
  logic halt_links;
  logic clear_failed;

  // The rate stays open until every link has trained or used its full-rate
  // attempts, so that a far end without full rate that answers after the
  // other link has trained still causes the fallback. A link that trained
  // keeps full rate even if it has since lost lock and is training again.
  logic [LINKS-1:0] rate_trained;       // trained in this negotiation
  logic [LINKS-1:0] rate_settled;

  assign rate_trained = trained_now | full_trained_q;
  assign rate_settled = rate_trained | out_of_tries;

  assign run = power_q == RUN;
  assign fallback = run && negotiating_q
                 && ((|(trained_now & ~rx_full_rate_s)) || ((|out_of_tries) && !(|rate_trained)));
  assign choose_full = run && negotiating_q && (|rate_trained) && (&rate_settled) && !fallback;
  assign retrain_start = run && (retrain_event || retrain_pending_q);
  assign idle_expired = !active && idle_count_q >= settings.idle_time;
  assign request_sleep = run && !retrain_start && !fallback && settings.sleep_enable && idle_expired
                      && (&settled) && !seq_wake_s && !sleep_go_s && !sleep_abort_s;
  assign answer_timeout = timer_q >= 8'(ANSWER_CYCLES - 1);
  assign halt_links = (run && (retrain_start || fallback))
                   || ((power_q == REQUEST) && !wake_now && sleep_go_s);
  assign clear_failed = (power_q == LANES_ON) || (run && (retrain_start || fallback));

  // POWER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_q <= CORE_ON;
      timer_q <= '0;
      negotiating_q <= 1'b1;
      core_clock_en_q <= 1'b0;
      ftx_clock_en_q <= 1'b0;
      lane_en_q <= 1'b0;
      half_rate_q <= 1'b0;
      sleep_request_q <= 1'b0;
      asleep_q <= 1'b0;
    end else begin
      if (timer_q != '1) begin
        timer_q <= timer_q + 8'd1;
      end

      case (power_q)
        CORE_ON: begin
          core_clock_en_q <= 1'b1;
          power_q <= LANES_ON;
        end

        LANES_ON: begin
          lane_en_q <= 1'b1;
          sleep_request_q <= 1'b0;
          half_rate_q <= 1'b0;
          negotiating_q <= 1'b1;
          timer_q <= '0;
          power_q <= LOCK_WAIT;
        end

        // The PHY may still be changing clk_ftx back to full rate, so the
        // wait is never shorter than the settle time.
        LOCK_WAIT: begin
          if (timer_q >= settings.settle && ((&seq_lock_s) || timer_q >= settings.train_timeout)) begin
            power_q <= RELEASE;
          end
        end

        RELEASE: begin
          power_q <= OPEN;
        end

        OPEN: begin
          ftx_clock_en_q <= 1'b1;
          power_q <= RUN;
        end

        RUN: begin
          if (retrain_start) begin
            ftx_clock_en_q <= 1'b0;
            negotiating_q <= 1'b1;
            power_q <= RESTART;
          end else if (fallback) begin
            ftx_clock_en_q <= 1'b0;
            negotiating_q <= 1'b0;
            power_q <= RESTART;
          end else if (request_sleep) begin
            sleep_request_q <= 1'b1;
            timer_q <= '0;
            power_q <= REQUEST;
          end else if (choose_full) begin
            negotiating_q <= 1'b0;
          end
        end

        RESTART: begin
          half_rate_q <= !negotiating_q;
          timer_q <= '0;
          power_q <= SETTLE;
        end

        SETTLE: begin
          if (timer_q >= settings.settle && timer_q >= 8'(LINK_RESET_CYCLES - 1)) begin
            power_q <= RELEASE;
          end
        end

        REQUEST: begin
          if (wake_now) begin
            sleep_request_q <= 1'b0;
            power_q <= RUN;
          end else if (sleep_go_s) begin
            ftx_clock_en_q <= 1'b0;
            power_q <= ENTER_RESET;
          end else if (sleep_abort_s || answer_timeout) begin
            sleep_request_q <= 1'b0;
            power_q <= RUN;
          end
        end

        ENTER_RESET: begin
          power_q <= ENTER_LANES;
        end

        ENTER_LANES: begin
          lane_en_q <= 1'b0;
          power_q <= ENTER_CORE;
        end

        ENTER_CORE: begin
          core_clock_en_q <= 1'b0;
          power_q <= ENTER_ASLEEP;
        end

        ENTER_ASLEEP: begin
          asleep_q <= 1'b1;
          power_q <= ASLEEP;
        end

        ASLEEP: begin
          if (wake_now || wake_pending_q) begin
            asleep_q <= 1'b0;
            power_q <= CORE_ON;
          end
        end

        // Unused codes restart the wake sequence.
        default: begin
          power_q <= CORE_ON;
        end
      endcase
    end
  end

  // WAKE SOURCES AND COMMANDS
  // A wake that arrives after the ftx gates have closed lets the entry
  // finish and is kept for the wake that follows at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_wake_q <= 1'b0;
      command_retrain_q <= 1'b0;
      wake_pending_q <= 1'b0;
      retrain_pending_q <= 1'b0;
    end else begin
      command_wake_q <= command_wake_s;
      command_retrain_q <= command_retrain_s;

      if (power_q == ASLEEP) begin
        wake_pending_q <= 1'b0;
      end else if (sleep_entry && wake_now) begin
        wake_pending_q <= 1'b1;
      end

      if ((power_q == ASLEEP) && (wake_now || wake_pending_q)) begin
        retrain_pending_q <= 1'b0;
      end else if (retrain_start) begin
        retrain_pending_q <= 1'b0;
      end else if (retrain_event) begin
        retrain_pending_q <= 1'b1;
      end
    end
  end

  assign command_wake_acknowledge = command_wake_q;
  assign command_retrain_acknowledge = command_retrain_q;

  // IDLE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= '0;
    end else if (!run || pkt_valid_s || active) begin
      idle_count_q <= '0;
    end else if (idle_count_q != '1) begin
      idle_count_q <= idle_count_q + 16'd1;
    end
  end

  // LINK TRAINING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LINKS; l++) begin
        link_state_q[l] <= LINK_OFF;
      end
      link_timer_q <= '0;
      link_tries_q <= '0;
      link_reset_q <= '1;
      link_train_q <= '0;
      link_up_q <= '0;
      failed_q <= '0;
      full_trained_q <= '0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        if (clear_failed) begin
          failed_q[l] <= 1'b0;
          full_trained_q[l] <= 1'b0;
        end else if (trained_now[l] && rx_full_rate_s[l]) begin
          full_trained_q[l] <= 1'b1;
        end

        if (halt_links) begin
          link_state_q[l] <= LINK_OFF;
          link_train_q[l] <= 1'b0;
          link_up_q[l] <= 1'b0;
        end else if ((power_q == RESTART) || (power_q == ENTER_RESET)) begin
          link_reset_q[l] <= 1'b1;
        end else if (power_q == RELEASE) begin
          if (link_state_q[l] == LINK_OFF) begin
            link_state_q[l] <= LINK_RELEASE;
            link_reset_q[l] <= 1'b0;
            link_timer_q[l] <= '0;
            link_tries_q[l] <= '0;
          end
        end else begin
          case (link_state_q[l])
            LINK_RESET: begin
              if (link_timer_q[l] >= 8'(LINK_RESET_CYCLES - 1)) begin
                link_state_q[l] <= LINK_RELEASE;
                link_reset_q[l] <= 1'b0;
                link_timer_q[l] <= '0;
              end else begin
                link_timer_q[l] <= link_timer_q[l] + 8'd1;
              end
            end

            // One idle aon cycle after the release lets the ahb end re-send
            // the link's settings before training starts.
            LINK_RELEASE: begin
              if (link_timer_q[l] == '0) begin
                link_timer_q[l] <= 8'd1;
              end else if (run) begin
                link_state_q[l] <= LINK_TRAIN;
                link_train_q[l] <= 1'b1;
                link_timer_q[l] <= '0;
              end
            end

            // A far end without full rate that trains while the rate is
            // full gives a failed attempt, so the link is never up at a
            // rate that its far end cannot take.
            LINK_TRAIN: begin
              if (accepted[l]) begin
                link_state_q[l] <= LINK_UP;
                link_train_q[l] <= 1'b0;
              end else if (attempt_over[l]) begin
                link_train_q[l] <= 1'b0;
                link_reset_q[l] <= 1'b1;
                link_timer_q[l] <= '0;
                if (out_of_tries[l] && !negotiating_q) begin
                  link_state_q[l] <= LINK_FAILED;
                  failed_q[l] <= 1'b1;
                end else begin
                  link_state_q[l] <= LINK_RESET;
                  link_tries_q[l] <= tries_count[l];
                end
              end else begin
                link_timer_q[l] <= link_timer_q[l] + 8'd1;
              end
            end

            LINK_UP: begin
              if (!in_lock[l]) begin
                link_state_q[l] <= LINK_RESET;
                link_up_q[l] <= 1'b0;
                link_reset_q[l] <= 1'b1;
                link_timer_q[l] <= '0;
                link_tries_q[l] <= '0;
              end else begin
                link_up_q[l] <= 1'b1;
              end
            end

            default: begin
            end
          endcase
        end

        // Every link that is still training when the rate is chosen gets
        // its link_tries attempts from the one in progress, including a
        // link that trained and has lost lock since.
        if (choose_full) begin
          link_tries_q[l] <= '0;
        end
      end
    end
  end

  // OUTPUTS
  // test_mode is static, so forcing these after their flops adds no glitch.
  assign core_clock_en = core_clock_en_q || test_mode;
  assign ftx_clock_en = {LINKS{ftx_clock_en_q || test_mode}};
  assign link_reset = link_reset_q & {LINKS{!test_mode}};
  assign sleep_request = sleep_request_q && !test_mode;
  assign link_train = link_train_q;
  assign link_up = link_up_q;
  assign half_rate = half_rate_q;
  assign seq_lane_en = {LINKS{lane_en_q}};
  assign seq_half_rate = half_rate_q;
  assign seq_asleep = asleep_q;

  assign status.up = link_up_q;
  assign status.failed = failed_q;
  assign status.half_rate = half_rate_q;
  assign status.asleep = asleep_q;

endmodule
