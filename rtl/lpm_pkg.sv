// Shared sizes, codes and message formats of the link power manager.
package lpm_pkg;

  // SIZES
  localparam int STREAMS = 8;
  localparam int LINKS = 2;
  localparam int RING_WORDS = 256;              // buffer words per stream
  localparam int DESC_PER_STREAM = 32;
  localparam int MAX_PACKET_WORDS = 64;
  localparam int TX_FIFO_DEPTH_PLANNED = 32;    // 8 to 32 accepted
  localparam int SCAN_CHAINS = 24;

  // LINK CODES (8b/10b K characters)
  localparam logic [7:0] K28_5 = 8'hBC;         // comma, idle and training
  localparam logic [7:0] K27_7 = 8'hFB;         // frame start
  localparam logic [7:0] K29_7 = 8'hFD;         // frame end
  localparam logic [7:0] K23_7 = 8'hF7;         // pad, discarded by the far end

  // BACK-CHANNEL MESSAGE TYPES
  localparam logic [7:0] MSG_ACK = 8'h01;
  localparam logic [7:0] MSG_NAK = 8'h02;
  localparam logic [7:0] MSG_TRAIN = 8'h03;

  // SETTINGS, BY DESTINATION DOMAIN
  typedef struct packed {
    logic [15:0] replay_timeout;                // core cycles
    logic [3:0]  replay_retries;
    logic [7:0]  stream_map;                    // bit s: link of stream s
  } core_settings_t;

  typedef struct packed {
    logic        sleep_enable;
    logic [15:0] idle_time;                     // aon cycles
    logic [7:0]  train_timeout;                 // aon cycles per attempt
    logic [3:0]  full_tries;
    logic [3:0]  link_tries;
    logic [7:0]  settle;                        // aon cycles
  } aon_settings_t;

  // STATUS, BY SOURCE DOMAIN
  typedef struct packed {
    logic        exhausted;
    logic [3:0]  retries;
    logic [7:0]  allocate;                      // A
    logic [7:0]  next_to_send;                  // N
    logic [7:0]  oldest;                        // O
  } stream_status_t;

  typedef struct packed {
    stream_status_t [STREAMS-1:0] streams;
    logic [LINKS-1:0][15:0] naks;
    logic [LINKS-1:0][15:0] timeouts;
    logic [LINKS-1:0][15:0] dropped;
    logic [15:0] packets;
    logic [15:0] space_drops;
    logic [15:0] format_errors;
  } core_status_t;

  typedef struct packed {
    logic [LINKS-1:0] up;
    logic [LINKS-1:0] failed;
    logic        half_rate;
    logic        asleep;
  } aon_status_t;

  typedef struct packed {
    logic [15:0] crc_errors;
    logic [15:0] code_errors;
    logic [15:0] disparity_errors;
    logic [15:0] lock_losses;
  } rx_counters_t;

endpackage
