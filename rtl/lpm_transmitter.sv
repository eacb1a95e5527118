// Forward-channel transmitter: framing, training words, scrambler and 8b/10b.
module lpm_transmitter
  import lpm_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        train_async,
  input  logic        half_rate_async,
  input  logic        scramble,
  input  logic        fifo_valid,
  input  logic [65:0] fifo_data,          // {eop, sop, word}
  output logic        fifo_read,
  output logic [39:0] ftx_data,
  output logic        between_frames,
  output logic [15:0] frames
);

  localparam logic [7:0] D10_2 = 8'h4A;
  localparam logic [7:0] LINK_BYTE = 8'(LINK);

  // Four K28.5, symbol 0 at negative disparity
  localparam logic [39:0] IDLE_SYMBOLS = {10'h283, 10'h17C, 10'h283, 10'h17C};

  typedef enum logic [1:0] {
    WAIT,
    TRAINING,
    DATA
  } mode_t;

  // CONTROL SYNCHRONIZERS
  logic train;
  logic half_rate;

  lpm_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({half_rate_async, train_async}),
    .q     ({half_rate, train})
  );

  // ENTRY AND FRAME STATE
  mode_t       mode_q;
  logic [65:0] entry_q;
  logic        entry_valid_q;
  logic        entry_high_q;            // low half sent, high half next
  logic        frame_q;                 // a frame is open
  logic        data_mode;
  logic        sending;
  logic        frame_end;

  assign data_mode = (mode_q == DATA) && !train;
  assign sending = data_mode && entry_valid_q;
  assign fifo_read = data_mode && fifo_valid && (!entry_valid_q || entry_high_q);
  assign frame_end = sending && entry_high_q && entry_q[65];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= WAIT;
    end else if (train) begin
      mode_q <= TRAINING;
    end else if (mode_q == TRAINING) begin
      mode_q <= DATA;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else if (fifo_read) begin
      entry_q <= fifo_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_high_q <= 1'b0;
      frame_q <= 1'b0;
    end else begin
      if (fifo_read) begin
        entry_valid_q <= 1'b1;
        entry_high_q <= 1'b0;
      end else if (sending) begin
        entry_valid_q <= !entry_high_q;
        entry_high_q <= 1'b1;
      end
      if (sending) begin
        frame_q <= !frame_end;
      end
    end
  end

  // WORD SELECT
  // Byte 0 of a header and byte 3 of a last word carry the frame codes in
  // place of the bytes that ingress stamped there.
  logic [31:0] half;
  logic        start_code;
  logic        end_code;
  logic        advance;
  logic [31:0] keystream;
  logic [31:0] word;
  logic [3:0]  control;
  logic [31:0] scramble_mask;

  assign half = entry_high_q ? entry_q[63:32] : entry_q[31:0];
  assign start_code = !entry_high_q && entry_q[64];
  assign end_code = !entry_high_q && entry_q[65];

  always_comb begin
    if (train) begin
      word = {LINK_BYTE, 7'd0, half_rate, D10_2, K28_5};
      control = 4'b0001;
    end else if (sending) begin
      word = {end_code ? K29_7 : half[31:24], half[23:8], start_code ? K27_7 : half[7:0]};
      control = {end_code, 2'b00, start_code};
    end else if (data_mode && frame_q) begin
      word = {4{K23_7}};
      control = 4'b1111;
    end else begin
      word = {4{K28_5}};
      control = 4'b1111;
    end
  end

  // SCRAMBLER
  // The word after training is the first that advances the LFSR, so it is
  // scrambled with the 0xFFFF that every training word reloads.
  assign advance = !train && (mode_q != WAIT);

  lpm_scrambler u_scrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .keystream (keystream)
  );

  // The far end takes the scramble setting when training ends, so the
  // setting is held from the last training word and a change waits for the
  // next training.
  logic scramble_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scramble_q <= 1'b1;
    end else if (train) begin
      scramble_q <= scramble;
    end
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      scramble_mask[index] = scramble_q && advance && !control[index / 8];
    end
  end

  logic [31:0] word_q;
  logic [3:0]  control_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= {4{K28_5}};
      control_q <= 4'b1111;
    end else begin
      word_q <= word ^ (keystream & scramble_mask);
      control_q <= control;
    end
  end

  // 8B/10B
  logic [4:0]  disparity;
  logic [39:0] symbols;
  logic        rd_q;

  assign disparity[0] = rd_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lpm_encoder_8b10b u_encoder (
      .data    (word_q[8*lane +: 8]),
      .control (control_q[lane]),
      .rd_in   (disparity[lane]),
      .symbol  (symbols[10*lane +: 10]),
      .rd_out  (disparity[lane + 1])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ftx_data <= IDLE_SYMBOLS;
      rd_q <= 1'b0;
    end else begin
      ftx_data <= symbols;
      rd_q <= disparity[4];
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      between_frames <= 1'b1;
      frames <= '0;
    end else begin
      between_frames <= !frame_q && !entry_valid_q && !fifo_valid;
      if (frame_end && (frames != 16'hFFFF)) begin
        frames <= frames + 16'd1;
      end
    end
  end

endmodule
