// Back-channel receiver: symbol lock, 8b/10b decode, frame parse and CRC-16.
module lpm_receiver
  import lpm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   bcr_sym,
  input  logic [3:0]   lock_count,
  input  logic [3:0]   loss_count,
  input  logic         ack_full,
  output logic         ack_write,
  output logic [11:0]  ack_data,          // {is_nak, stream, seq}
  output logic         locked,
  output logic         trained,
  output logic         full_rate,
  output rx_counters_t counters
);

  // INPUT REGISTER AND DECODE
  logic [9:0] symbol_q;
  logic       rd_q;
  logic [7:0] data;
  logic       control;
  logic       code_error;
  logic       disparity_error;
  logic       rd_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_q <= '0;
      rd_q <= 1'b0;
    end else begin
      symbol_q <= bcr_sym;
      rd_q <= rd_next;
    end
  end

  lpm_decoder_8b10b u_decoder (
    .symbol          (symbol_q),
    .rd_in           (rd_q),
    .data            (data),
    .control         (control),
    .code_error      (code_error),
    .disparity_error (disparity_error),
    .rd_out          (rd_next)
  );

  logic good;
  logic comma;
  logic frame_start;
  logic frame_stop;

  assign good = !code_error && !disparity_error;
  assign comma = good && control && (data == K28_5);
  assign frame_start = good && control && (data == K27_7);
  assign frame_stop = good && control && (data == K29_7);

  // LOCK
  // Out of lock the good count runs over consecutive K28.5 symbols. In lock
  // it runs over any good symbols and clears the error count when it
  // reaches lock_count.
  logic [3:0] good_count_q;
  logic [3:0] error_count_q;
  logic       good_enough;
  logic       errors_enough;
  logic       lock_lost;

  assign good_enough = ({1'b0, good_count_q} + 5'd1) >= {1'b0, lock_count};
  assign errors_enough = ({1'b0, error_count_q} + 5'd1) >= {1'b0, loss_count};
  assign lock_lost = locked && !good && errors_enough;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      good_count_q <= '0;
      error_count_q <= '0;
    end else if (!locked) begin
      error_count_q <= '0;
      if (!comma) begin
        good_count_q <= '0;
      end else if (good_enough) begin
        locked <= 1'b1;
        good_count_q <= '0;
      end else begin
        good_count_q <= good_count_q + 4'd1;
      end
    end else if (!good) begin
      good_count_q <= '0;
      if (errors_enough) begin
        locked <= 1'b0;
      end else begin
        error_count_q <= error_count_q + 4'd1;
      end
    end else if (good_enough) begin
      error_count_q <= '0;
    end else begin
      good_count_q <= good_count_q + 4'd1;
    end
  end

  // FRAME PARSE
  // Position 1 to 5 are type, stream, sequence and the two CRC bytes, and
  // position 6 must be the end code. The CRC runs over all five bytes, so a
  // good frame leaves a zero remainder.
  logic [2:0]  position_q;
  logic [1:0]  kind_q;                  // type 1 ACK, 2 NAK, 3 training reply, 0 other
  logic [2:0]  stream_q;
  logic [7:0]  sequence_q;
  logic [15:0] crc_q;
  logic [15:0] crc_next;
  logic        frame_done;
  logic        crc_good;
  logic        message;

  lpm_crc16 u_crc (
    .crc_in  (crc_q),
    .data    (data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      kind_q <= '0;
      stream_q <= '0;
      sequence_q <= '0;
      crc_q <= 16'hFFFF;
    end else if (!locked || !good) begin
      position_q <= '0;
    end else if (frame_start) begin
      position_q <= 3'd1;
      crc_q <= 16'hFFFF;
    end else if ((position_q == 3'd0) || (position_q == 3'd6) || control) begin
      position_q <= '0;
    end else begin
      position_q <= position_q + 3'd1;
      crc_q <= crc_next;
      case (position_q)
        3'd1:    kind_q <= (data[7:2] == 6'd0) ? data[1:0] : 2'd0;
        3'd2:    stream_q <= data[2:0];
        3'd3:    sequence_q <= data;
        default: ;
      endcase
    end
  end

  assign frame_done = locked && (position_q == 3'd6) && frame_stop;
  assign crc_good = (crc_q == 16'h0000);
  assign message = frame_done && crc_good && ((kind_q == MSG_ACK[1:0]) || (kind_q == MSG_NAK[1:0]));
  assign ack_write = message && !ack_full;
  assign ack_data = {kind_q == MSG_NAK[1:0], stream_q, sequence_q};

  // Only the first training reply after a reset is taken, so both flags
  // change once and together, and hold while the sequencer reads them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trained <= 1'b0;
      full_rate <= 1'b0;
    end else if (frame_done && crc_good && (kind_q == MSG_TRAIN[1:0]) && !trained) begin
      trained <= 1'b1;
      full_rate <= stream_q[0];
    end
  end

  // COUNTERS
  // Symbol errors are counted only in lock, since a link that is still
  // acquiring lock sees errors that say nothing about its quality.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      if (frame_done && !crc_good && (counters.crc_errors != 16'hFFFF)) begin
        counters.crc_errors <= counters.crc_errors + 16'd1;
      end
      if (locked && code_error && (counters.code_errors != 16'hFFFF)) begin
        counters.code_errors <= counters.code_errors + 16'd1;
      end
      if (locked && disparity_error && (counters.disparity_errors != 16'hFFFF)) begin
        counters.disparity_errors <= counters.disparity_errors + 16'd1;
      end
      if (lock_lost && (counters.lock_losses != 16'hFFFF)) begin
        counters.lock_losses <= counters.lock_losses + 16'd1;
      end
    end
  end

endmodule
