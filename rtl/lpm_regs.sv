// AHB registers, with the crossings of every setting and status snapshot.
module lpm_regs
  import lpm_pkg::*;
(
  // AHB-LITE
  input  logic                         hclk,
  input  logic                         rst_n,
  input  logic                         hsel,
  input  logic [11:0]                  haddr,
  input  logic [1:0]                   htrans,
  input  logic                         hwrite,
  input  logic [2:0]                   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  hwdata,             // [31:24] is reserved in every register
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         hready,
  output logic                         hreadyout,
  output logic                         hresp,
  output logic [31:0]                  hrdata,
  output logic                         irq,

  // CORE
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  output core_settings_t               core_settings,
  input  core_status_t                 core_status,

  // SEQUENCER
  input  logic                         clk_aon,
  input  logic                         rst_aon_n,
  output aon_settings_t                aon_settings,
  input  aon_status_t                  aon_status,
  output logic                         command_wake,
  output logic                         command_retrain,
  input  logic                         command_wake_acknowledge,
  input  logic                         command_retrain_acknowledge,

  // TRANSMITTERS
  input  logic [LINKS-1:0]             clk_ftx,
  input  logic [LINKS-1:0]             rst_ftx_n,
  output logic [LINKS-1:0]             ftx_scramble,
  input  logic [LINKS-1:0][15:0]       ftx_frames,

  // RECEIVERS
  input  logic [LINKS-1:0]             clk_bcr,
  input  logic [LINKS-1:0]             rst_bcr_n,
  output logic [LINKS-1:0][3:0]        bcr_lock_count,
  output logic [LINKS-1:0][3:0]        bcr_loss_count,
  input  rx_counters_t [LINKS-1:0]     rx_counters
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  // WORD INDEX OF EACH REGISTER
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] CMD = 7'h02;
  localparam logic [6:0] IDLE_TIME = 7'h03;
  localparam logic [6:0] TRAIN_CFG = 7'h04;
  localparam logic [6:0] REPLAY_CFG = 7'h05;
  localparam logic [6:0] STREAM_MAP = 7'h06;
  localparam logic [6:0] LINK_CFG = 7'h07;
  localparam logic [6:0] STATUS = 7'h08;
  localparam logic [6:0] IRQ_STATUS = 7'h09;
  localparam logic [6:0] IRQ_ENABLE = 7'h0A;
  localparam logic [6:0] LINK_BLOCK = 7'h10;    // 0x040, eight words per link
  localparam logic [6:0] PACKETS = 7'h20;
  localparam logic [6:0] INGRESS_DROPS = 7'h21;
  localparam logic [6:0] STREAM_STATUS = 7'h40;  // 0x100, one word per stream

  // AHB SLAVE
  logic [6:0]  address_index;
  logic        address_mapped;
  logic [31:0] read_data;
  logic        write_enable;
  logic [6:0]  write_index;

  lpm_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .address_index  (address_index),
    .address_mapped (address_mapped),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_index    (write_index)
  );

  assign address_mapped = (address_index <= IRQ_ENABLE)
                       || ((address_index >= LINK_BLOCK) && (address_index <= INGRESS_DROPS))
                       || ((address_index >= STREAM_STATUS) && (address_index <= STREAM_STATUS + 7'd7));

  // DOMAIN RESETS SEEN IN HCLK
  logic             core_ready;
  logic             aon_ready;
  logic [LINKS-1:0] ftx_ready;
  logic [LINKS-1:0] bcr_ready;

  lpm_sync #(.WIDTH(2 + 2 * LINKS)) u_sync_ready (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     ({rst_bcr_n, rst_ftx_n, rst_aon_n, rst_core_n}),
    .q     ({bcr_ready, ftx_ready, aon_ready, core_ready})
  );

  // SETTING REGISTERS
  logic        sleep_enable_q;
  logic [15:0] idle_time_q;
  logic [7:0]  train_timeout_q;
  logic [3:0]  full_tries_q;
  logic [3:0]  link_tries_q;
  logic [7:0]  settle_q;
  logic [15:0] replay_timeout_q;
  logic [3:0]  replay_retries_q;
  logic [7:0]  stream_map_q;
  logic        scramble_q;
  logic [3:0]  lock_count_q;
  logic [3:0]  loss_count_q;
  logic [5:0]  irq_enable_q;
  logic [5:0]  irq_status_q;
  logic        command_wake_q;
  logic        command_retrain_q;
  logic        irq_q;

  // Values after the write of the current data phase. The read mux uses
  // them, so that a read right behind a write returns the new value.
  logic        sleep_enable_next;
  logic [15:0] idle_time_next;
  logic [7:0]  train_timeout_next;
  logic [3:0]  full_tries_next;
  logic [3:0]  link_tries_next;
  logic [7:0]  settle_next;
  logic [15:0] replay_timeout_next;
  logic [3:0]  replay_retries_next;
  logic [7:0]  stream_map_next;
  logic        scramble_next;
  logic [3:0]  lock_count_next;
  logic [3:0]  loss_count_next;
  logic [5:0]  irq_enable_next;
  logic [5:0]  irq_status_next;
  logic [5:0]  irq_clear;
  logic [5:0]  irq_event;

  logic write_ctrl;
  logic write_cmd;
  logic write_idle_time;
  logic write_train_cfg;
  logic write_replay_cfg;
  logic write_stream_map;
  logic write_link_cfg;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_ctrl = write_enable && (write_index == CTRL);
  assign write_cmd = write_enable && (write_index == CMD);
  assign write_idle_time = write_enable && (write_index == IDLE_TIME);
  assign write_train_cfg = write_enable && (write_index == TRAIN_CFG);
  assign write_replay_cfg = write_enable && (write_index == REPLAY_CFG);
  assign write_stream_map = write_enable && (write_index == STREAM_MAP);
  assign write_link_cfg = write_enable && (write_index == LINK_CFG);
  assign write_irq_status = write_enable && (write_index == IRQ_STATUS);
  assign write_irq_enable = write_enable && (write_index == IRQ_ENABLE);

  assign sleep_enable_next = write_ctrl ? hwdata[0] : sleep_enable_q;
  assign idle_time_next = write_idle_time ? hwdata[15:0] : idle_time_q;
  assign train_timeout_next = write_train_cfg ? hwdata[7:0] : train_timeout_q;
  assign full_tries_next = write_train_cfg ? hwdata[11:8] : full_tries_q;
  assign link_tries_next = write_train_cfg ? hwdata[15:12] : link_tries_q;
  assign settle_next = write_train_cfg ? hwdata[23:16] : settle_q;
  assign replay_timeout_next = write_replay_cfg ? hwdata[15:0] : replay_timeout_q;
  assign replay_retries_next = write_replay_cfg ? hwdata[19:16] : replay_retries_q;
  assign stream_map_next = write_stream_map ? hwdata[7:0] : stream_map_q;
  assign scramble_next = write_link_cfg ? hwdata[0] : scramble_q;
  assign lock_count_next = write_link_cfg ? hwdata[7:4] : lock_count_q;
  assign loss_count_next = write_link_cfg ? hwdata[11:8] : loss_count_q;
  assign irq_enable_next = write_irq_enable ? hwdata[5:0] : irq_enable_q;
  assign irq_clear = write_irq_status ? hwdata[5:0] : 6'd0;
  assign irq_status_next = (irq_status_q & ~irq_clear) | irq_event;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      sleep_enable_q <= 1'b1;
      idle_time_q <= 16'd2000;
      train_timeout_q <= 8'd64;
      full_tries_q <= 4'd3;
      link_tries_q <= 4'd3;
      settle_q <= 8'd8;
      replay_timeout_q <= 16'd4096;
      replay_retries_q <= 4'd8;
      stream_map_q <= 8'hF0;
      scramble_q <= 1'b1;
      lock_count_q <= 4'd4;
      loss_count_q <= 4'd4;
      irq_enable_q <= '0;
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      sleep_enable_q <= sleep_enable_next;
      idle_time_q <= idle_time_next;
      train_timeout_q <= train_timeout_next;
      full_tries_q <= full_tries_next;
      link_tries_q <= link_tries_next;
      settle_q <= settle_next;
      replay_timeout_q <= replay_timeout_next;
      replay_retries_q <= replay_retries_next;
      stream_map_q <= stream_map_next;
      scramble_q <= scramble_next;
      lock_count_q <= lock_count_next;
      loss_count_q <= loss_count_next;
      irq_enable_q <= irq_enable_next;
      irq_status_q <= irq_status_next;
      irq_q <= |(irq_status_next & irq_enable_next);
    end
  end

  assign irq = irq_q;

  // COMMAND HANDSHAKES
  // A request toggles only when the sequencer has acknowledged the one
  // before, so no two toggles can meet between clk_aon edges. A command
  // written meanwhile waits in its pending bit, and further writes of it
  // merge with the waiting one.
  logic command_wake_pending_q;
  logic command_retrain_pending_q;
  logic command_wake_acknowledge_s;
  logic command_retrain_acknowledge_s;
  logic wake_written;
  logic retrain_written;

  lpm_sync #(.WIDTH(2)) u_sync_command (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     ({command_wake_acknowledge, command_retrain_acknowledge}),
    .q     ({command_wake_acknowledge_s, command_retrain_acknowledge_s})
  );

  assign wake_written = write_cmd && hwdata[0];
  assign retrain_written = write_cmd && hwdata[1];

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      command_wake_q <= 1'b0;
      command_wake_pending_q <= 1'b0;
    end else if (command_wake_q == command_wake_acknowledge_s) begin
      command_wake_q <= command_wake_q ^ (wake_written || command_wake_pending_q);
      command_wake_pending_q <= wake_written && command_wake_pending_q;
    end else if (wake_written) begin
      command_wake_pending_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      command_retrain_q <= 1'b0;
      command_retrain_pending_q <= 1'b0;
    end else if (command_retrain_q == command_retrain_acknowledge_s) begin
      command_retrain_q <= command_retrain_q ^ (retrain_written || command_retrain_pending_q);
      command_retrain_pending_q <= retrain_written && command_retrain_pending_q;
    end else if (retrain_written) begin
      command_retrain_pending_q <= 1'b1;
    end
  end

  assign command_wake = command_wake_q;
  assign command_retrain = command_retrain_q;

  // SETTINGS TO THEIR DOMAINS
  core_settings_t core_value;
  aon_settings_t  aon_value;

  assign core_value.replay_timeout = replay_timeout_q;
  assign core_value.replay_retries = replay_retries_q;
  assign core_value.stream_map = stream_map_q;

  assign aon_value.sleep_enable = sleep_enable_q;
  assign aon_value.idle_time = idle_time_q;
  assign aon_value.train_timeout = train_timeout_q;
  assign aon_value.full_tries = full_tries_q;
  assign aon_value.link_tries = link_tries_q;
  assign aon_value.settle = settle_q;

  lpm_setting_cdc #(
    .WIDTH       ($bits(core_settings_t)),
    .RESET_VALUE ({16'd4096, 4'd8, 8'hF0})
  ) u_core_setting (
    .hclk              (hclk),
    .hrst_n            (rst_n),
    .destination_ready (core_ready),
    .value             (core_value),
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .setting           (core_settings)
  );

  lpm_setting_cdc #(
    .WIDTH       ($bits(aon_settings_t)),
    .RESET_VALUE ({1'b1, 16'd2000, 8'd64, 4'd3, 4'd3, 8'd8})
  ) u_aon_setting (
    .hclk              (hclk),
    .hrst_n            (rst_n),
    .destination_ready (aon_ready),
    .value             (aon_value),
    .clk               (clk_aon),
    .rst_n             (rst_aon_n),
    .setting           (aon_settings)
  );

  for (genvar l = 0; l < LINKS; l++) begin : g_link_setting
    lpm_setting_cdc #(
      .WIDTH       (1),
      .RESET_VALUE (1'b1)
    ) u_ftx_setting (
      .hclk              (hclk),
      .hrst_n            (rst_n),
      .destination_ready (ftx_ready[l]),
      .value             (scramble_q),
      .clk               (clk_ftx[l]),
      .rst_n             (rst_ftx_n[l]),
      .setting           (ftx_scramble[l])
    );

    lpm_setting_cdc #(
      .WIDTH       (8),
      .RESET_VALUE ({4'd4, 4'd4})
    ) u_bcr_setting (
      .hclk              (hclk),
      .hrst_n            (rst_n),
      .destination_ready (bcr_ready[l]),
      .value             ({lock_count_q, loss_count_q}),
      .clk               (clk_bcr[l]),
      .rst_n             (rst_bcr_n[l]),
      .setting           ({bcr_lock_count[l], bcr_loss_count[l]})
    );
  end

  // STATUS SNAPSHOTS
  core_status_t                core_snapshot;
  aon_status_t                 aon_snapshot;
  logic [LINKS-1:0][15:0]      frames_snapshot;
  rx_counters_t [LINKS-1:0]    rx_snapshot;
  logic                        core_update;
  logic                        aon_update;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINKS-1:0]            ftx_update;                  // frame counts raise no interrupt
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LINKS-1:0]            bcr_update;

  lpm_snapshot_cdc #(
    .WIDTH ($bits(core_status_t))
  ) u_core_snapshot (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .status       (core_status),
    .hclk         (hclk),
    .hrst_n       (rst_n),
    .source_ready (core_ready),
    .snapshot     (core_snapshot),
    .update       (core_update)
  );

  lpm_snapshot_cdc #(
    .WIDTH ($bits(aon_status_t))
  ) u_aon_snapshot (
    .clk          (clk_aon),
    .rst_n        (rst_aon_n),
    .status       (aon_status),
    .hclk         (hclk),
    .hrst_n       (rst_n),
    .source_ready (aon_ready),
    .snapshot     (aon_snapshot),
    .update       (aon_update)
  );

  for (genvar l = 0; l < LINKS; l++) begin : g_link_snapshot
    lpm_snapshot_cdc #(
      .WIDTH (16)
    ) u_ftx_snapshot (
      .clk          (clk_ftx[l]),
      .rst_n        (rst_ftx_n[l]),
      .status       (ftx_frames[l]),
      .hclk         (hclk),
      .hrst_n       (rst_n),
      .source_ready (ftx_ready[l]),
      .snapshot     (frames_snapshot[l]),
      .update       (ftx_update[l])
    );

    lpm_snapshot_cdc #(
      .WIDTH ($bits(rx_counters_t))
    ) u_bcr_snapshot (
      .clk          (clk_bcr[l]),
      .rst_n        (rst_bcr_n[l]),
      .status       (rx_counters[l]),
      .hclk         (hclk),
      .hrst_n       (rst_n),
      .source_ready (bcr_ready[l]),
      .snapshot     (rx_snapshot[l]),
      .update       (bcr_update[l])
    );
  end

  // INTERRUPT EVENTS
  // Each snapshot is compared with the one before it. An error counter
  // rises when it differs and is not zero, which also catches errors
  // counted again after a link reset cleared the counter. The lock-loss
  // counter of each link follows the same rule (IRQ_STATUS[5:4]).
  logic [STREAMS-1:0]          exhausted;
  logic [LINKS-1:0]            failed_previous_q;
  logic [STREAMS-1:0]          exhausted_previous_q;
  logic [LINKS-1:0][15:0]      dropped_previous_q;
  logic [15:0]                 format_previous_q;
  logic [LINKS-1:0][2:0][15:0] rx_error_previous_q;
  logic [LINKS-1:0][2:0][15:0] rx_error;
  logic [LINKS-1:0][15:0]      lock_loss_previous_q;
  logic [LINKS-1:0]            rx_error_rise;
  logic [LINKS-1:0]            lock_loss_rise;
  logic [LINKS-1:0]            dropped_rise;
  logic                        format_rise;

  for (genvar s = 0; s < STREAMS; s++) begin : g_exhausted
    assign exhausted[s] = core_snapshot.streams[s].exhausted;
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_link_error
    assign rx_error[l][0] = rx_snapshot[l].crc_errors;
    assign rx_error[l][1] = rx_snapshot[l].code_errors;
    assign rx_error[l][2] = rx_snapshot[l].disparity_errors;
    assign rx_error_rise[l] = bcr_update[l]
        && (((rx_error[l][0] != rx_error_previous_q[l][0]) && (rx_error[l][0] != 16'd0))
         || ((rx_error[l][1] != rx_error_previous_q[l][1]) && (rx_error[l][1] != 16'd0))
         || ((rx_error[l][2] != rx_error_previous_q[l][2]) && (rx_error[l][2] != 16'd0)));
    assign lock_loss_rise[l] = bcr_update[l]
        && (rx_snapshot[l].lock_losses != lock_loss_previous_q[l]) && (rx_snapshot[l].lock_losses != 16'd0);
    assign dropped_rise[l] = core_update
        && (core_snapshot.dropped[l] != dropped_previous_q[l]) && (core_snapshot.dropped[l] != 16'd0);
  end

  assign format_rise = core_update
      && (core_snapshot.format_errors != format_previous_q) && (core_snapshot.format_errors != 16'd0);

  assign irq_event[1:0] = {LINKS{aon_update}} & aon_snapshot.failed & ~failed_previous_q;
  assign irq_event[2] = core_update && (|(exhausted & ~exhausted_previous_q));
  assign irq_event[3] = (|rx_error_rise) || (|dropped_rise) || format_rise;
  assign irq_event[5:4] = lock_loss_rise;

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      failed_previous_q <= '0;
      exhausted_previous_q <= '0;
      dropped_previous_q <= '0;
      format_previous_q <= '0;
      rx_error_previous_q <= '0;
      lock_loss_previous_q <= '0;
    end else begin
      if (aon_update) begin
        failed_previous_q <= aon_snapshot.failed;
      end
      if (core_update) begin
        exhausted_previous_q <= exhausted;
        dropped_previous_q <= core_snapshot.dropped;
        format_previous_q <= core_snapshot.format_errors;
      end
      for (int l = 0; l < LINKS; l++) begin
        if (bcr_update[l]) begin
          rx_error_previous_q[l] <= rx_error[l];
          lock_loss_previous_q[l] <= rx_snapshot[l].lock_losses;
        end
      end
    end
  end

  // READ MUX
  logic [STREAMS-1:0][31:0]    stream_word;
  logic [8*LINKS-1:0][31:0]    link_word;
  logic [31:0]                 status_word;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_word
    assign stream_word[s] = {3'd0, core_snapshot.streams[s]};
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_link_word
    assign link_word[8*l+0] = {16'd0, rx_snapshot[l].crc_errors};
    assign link_word[8*l+1] = {16'd0, rx_snapshot[l].code_errors};
    assign link_word[8*l+2] = {16'd0, rx_snapshot[l].disparity_errors};
    assign link_word[8*l+3] = {16'd0, rx_snapshot[l].lock_losses};
    assign link_word[8*l+4] = {16'd0, frames_snapshot[l]};
    assign link_word[8*l+5] = {16'd0, core_snapshot.naks[l]};
    assign link_word[8*l+6] = {16'd0, core_snapshot.timeouts[l]};
    assign link_word[8*l+7] = {16'd0, core_snapshot.dropped[l]};
  end

  assign status_word = {16'd0, exhausted, 2'd0, aon_snapshot.asleep, aon_snapshot.half_rate,
                        aon_snapshot.failed, aon_snapshot.up};

  always_comb begin
    if (address_index[6]) begin
      read_data = stream_word[address_index[2:0]];
    end else if (address_index[5:4] == 2'b01) begin
      read_data = link_word[address_index[3:0]];
    end else begin
      case (address_index)
        ID: read_data = ID_VALUE;
        CTRL: read_data = {31'd0, sleep_enable_next};
        IDLE_TIME: read_data = {16'd0, idle_time_next};
        TRAIN_CFG: read_data = {8'd0, settle_next, link_tries_next, full_tries_next, train_timeout_next};
        REPLAY_CFG: read_data = {12'd0, replay_retries_next, replay_timeout_next};
        STREAM_MAP: read_data = {24'd0, stream_map_next};
        LINK_CFG: read_data = {20'd0, loss_count_next, lock_count_next, 3'd0, scramble_next};
        STATUS: read_data = status_word;
        IRQ_STATUS: read_data = {26'd0, irq_status_next};
        IRQ_ENABLE: read_data = {26'd0, irq_enable_next};
        PACKETS: read_data = {16'd0, core_snapshot.packets};
        INGRESS_DROPS: read_data = {core_snapshot.format_errors, core_snapshot.space_drops};
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
