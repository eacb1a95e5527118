`timescale 1ns / 1ps

module lpm_far_end #(
  parameter int LINK = 0
) (
  input  logic        clk_ftx,
  input  logic [39:0] ftx_data,
  input  logic        clk_bcr,
  output logic [9:0]  bcr_sym,
  input  logic        lane_en,
  input  logic        half_rate
);

  import lpm_tb_codec_pkg::*;

  // KNOBS
  // Tasks:
  // - drop_acks(n): the next n ACK or NAK messages that the protocol schedules are lost
  // - corrupt_frames(n): the next n complete frames are taken as bad CRC
  // - send_message(kind, stream, seq): one raw message, sent before protocol messages
  // - nak(stream): NAK(stream, expected) now, sent like send_message
  // - bad_crc16(n): the next n back-channel frames carry a wrong CRC-16
  // - code_error(n): the next n back-channel frames carry an invalid type symbol
  // - disparity_error(n): the next n back-channel frames carry the type symbol in the wrong disparity
  // - code_error_burst(n): the next n back-channel symbols, frames or idles, are invalid
  // - lock_flaps(n): between frames, n invalid symbols each after one K28.5
  // - wrong_length(n, length): the next n ACK or NAK frames are sent with length symbols (6 or 8)
  // - reset_expectations(): expected sequence numbers to 0 and pending messages cleared, after por_n
  // - announce_link_reset(): forward-link errors and cut frames are allowed until the next training ends
  // - keep_frame_over_stop(): the next clk_bcr stop keeps the frame in progress, whose remaining symbols follow the restart
  // Variables:
  // - full_rate_capable [1], reply_at_full_rate [1], reply_at_half_rate [1]
  // - ack_hold [0]: holds the protocol's ACKs and NAKs, which coalesce meanwhile
  // - stream_hold [0]: as ack_hold, for the streams whose bits are set
  // - scramble [1]: set with LINK_CFG.scramble, taken at the end of each training
  // - repeat_naks [0]: 1 schedules a NAK for every gap or bad frame, 0 only the first per expected number
  // - message_gap [1]: K28.5 symbols after each ACK or NAK frame
  // - reply_gap [16]: K28.5 symbols after each training reply
  // - reply_delay_ns [0]: training words seen for this long before the first reply of a training
  // Queues and counters:
  // - received, delivered (frame_t), errors, frames, idle_words, pad_words, training_words,
  //   crc_errors, acks_sent, naks_sent, replies_sent, messages_lost, in_data_mode, training_seen

  bit          full_rate_capable = 1'b1;
  bit          reply_at_full_rate = 1'b1;
  bit          reply_at_half_rate = 1'b1;
  bit          ack_hold = 1'b0;
  logic [7:0]  stream_hold = 8'h00;
  bit          scramble = 1'b1;
  bit          repeat_naks = 1'b0;
  int unsigned message_gap = 1;
  int unsigned reply_gap = 16;
  realtime     reply_delay_ns = 0.0;

  frame_t      received[$];
  frame_t      delivered[$];

  int unsigned errors = 0;
  int unsigned frames = 0;
  int unsigned idle_words = 0;
  int unsigned pad_words = 0;
  int unsigned training_words = 0;
  int unsigned crc_errors = 0;
  int unsigned acks_sent = 0;
  int unsigned naks_sent = 0;
  int unsigned replies_sent = 0;
  int unsigned messages_lost = 0;
  bit          in_data_mode = 1'b0;
  bit          training_seen = 1'b0;         // four clean training words in a row
  realtime     training_since = 0.0;

  // KNOB STATE
  int unsigned drop_remaining = 0;
  int unsigned corrupt_remaining = 0;
  int unsigned bad_crc_remaining = 0;
  int unsigned code_error_remaining = 0;
  int unsigned disparity_error_remaining = 0;
  int unsigned burst_remaining = 0;
  int unsigned flaps_remaining = 0;
  bit          flap_comma_sent = 1'b0;
  int unsigned wrong_length_remaining = 0;
  int unsigned wrong_length_symbols = 8;
  bit          reset_announced = 1'b0;
  bit          keep_frame = 1'b0;
  message_t    injected[$];

  // PROTOCOL STATE
  logic [7:0]  expected [8];
  bit          pending_valid [8];
  message_t    pending [8];
  bit          nak_armed [8];
  logic [7:0]  nak_expected [8];
  int unsigned round_robin = 0;

  initial begin
    for (int s = 0; s < 8; s++) begin
      expected[s] = 8'd0;
      pending_valid[s] = 1'b0;
      pending[s] = '0;
      nak_armed[s] = 1'b0;
      nak_expected[s] = 8'd0;
    end
  end

  task automatic drop_acks(input int unsigned count);
    drop_remaining = count;
  endtask

  task automatic corrupt_frames(input int unsigned count);
    corrupt_remaining = count;
  endtask

  task automatic send_message(input logic [7:0] kind, input logic [7:0] stream, input logic [7:0] seq);
    injected.push_back('{kind: kind, stream: stream, seq: seq});
  endtask

  task automatic nak(input int unsigned stream);
    send_message(MESSAGE_NAK, 8'(stream), expected[stream[2:0]]);
  endtask

  task automatic bad_crc16(input int unsigned count);
    bad_crc_remaining = count;
  endtask

  task automatic code_error(input int unsigned count);
    code_error_remaining = count;
  endtask

  task automatic disparity_error(input int unsigned count);
    disparity_error_remaining = count;
  endtask

  task automatic code_error_burst(input int unsigned count);
    burst_remaining = count;
  endtask

  task automatic lock_flaps(input int unsigned count);
    flaps_remaining = count;
    flap_comma_sent = 1'b0;
  endtask

  task automatic wrong_length(input int unsigned count, input int unsigned length);
    wrong_length_remaining = count;
    wrong_length_symbols = length;
  endtask

  task automatic keep_frame_over_stop();
    keep_frame = 1'b1;
  endtask

  task automatic announce_link_reset();
    reset_announced = 1'b1;
  endtask

  task automatic reset_expectations();
    for (int s = 0; s < 8; s++) begin
      expected[s] = 8'd0;
      pending_valid[s] = 1'b0;
      nak_armed[s] = 1'b0;
    end
    injected.delete();
    reset_announced = 1'b1;
  endtask

  function automatic void fail(input string text);
    errors++;
    $error("far end %0d: %s", LINK, text);
  endfunction

  // Errors that a link reset can cause are reported only when no reset
  // was announced.
  function automatic void link_fault(input string text);
    if (!reset_announced)
      fail(text);
  endfunction

  // PROTOCOL
  function automatic void schedule(input logic [7:0] kind, input int unsigned stream, input logic [7:0] seq);
    if (drop_remaining > 0) begin
      drop_remaining--;
      messages_lost++;
      return;
    end
    pending[stream] = '{kind: kind, stream: 8'(stream), seq: seq};
    pending_valid[stream] = 1'b1;
  endfunction

  function automatic void schedule_nak(input int unsigned stream);
    if (!repeat_naks && nak_armed[stream] && nak_expected[stream] == expected[stream])
      return;
    nak_armed[stream] = 1'b1;
    nak_expected[stream] = expected[stream];
    schedule(MESSAGE_NAK, stream, expected[stream]);
  endfunction

  function automatic void take_frame(inout frame_t frame);
    logic [7:0] header_stream;
    logic [7:0] distance;
    bit         readable;
    int unsigned last;
    last = frame.words.size() - 1;
    header_stream = frame.words[0][15:8];
    frame.stream = int'(header_stream[2:0]);
    frame.seq = int'(frame.words[0][23:16]);
    frame.crc_ok = packet_crc(frame.words) == frame.words[last][63:32];
    frame.corrupted = corrupt_remaining > 0;
    if (frame.corrupted)
      corrupt_remaining--;
    frames++;
    readable = header_stream[7:3] == 5'b0;

    if (!frame.crc_ok) begin
      crc_errors++;
      link_fault($sformatf("CRC-32 error on a frame of stream %0d seq %0d (%h against %h)",
                           frame.stream, frame.seq, packet_crc(frame.words), frame.words[last][63:32]));
    end
    if (frame.crc_ok && !readable)
      fail($sformatf("header stream byte %h has bits [15:11] set", header_stream));

    if (frame.crc_ok && !frame.corrupted && readable) begin
      distance = 8'(frame.seq) - expected[frame.stream];
      if (distance == 8'd0) begin
        delivered.push_back(frame);
        schedule(MESSAGE_ACK, frame.stream, 8'(frame.seq));
        expected[frame.stream]++;
        nak_armed[frame.stream] = 1'b0;
      end else if (distance < 8'd128) begin
        schedule_nak(frame.stream);
      end else begin
        schedule(MESSAGE_ACK, frame.stream, expected[frame.stream] - 8'd1);
      end
    end else if (readable) begin
      schedule_nak(frame.stream);
    end
    received.push_back(frame);
  endfunction

  // FORWARD CHANNEL
  // ftx_data is launched on the rising edge and sampled on the falling one.
  typedef enum {FORWARD_WAIT, FORWARD_TRAIN, FORWARD_DATA} forward_state_e;

  forward_state_e forward_state = FORWARD_WAIT;
  bit             forward_positive = 1'b0;
  logic [15:0]    lfsr = 16'hFFFF;
  bit             descramble = 1'b1;
  int unsigned    train_run = 0;
  bit             rate_checked = 1'b0;
  realtime        launch_time = 0.0;

  bit             in_frame = 1'b0;
  bit             end_seen = 1'b0;
  bit             low_half_held = 1'b0;
  logic [31:0]    low_half = '0;
  frame_t         current;

  always @(posedge clk_ftx)
    launch_time = $realtime;

  function automatic logic [31:0] next_masks();
    scrambled_t step;
    logic [31:0] masks;
    for (int i = 0; i < 4; i++) begin
      step = scrambler_step(lfsr);
      masks[8*i +: 8] = step.mask;
      lfsr = step.state;
    end
    return masks;
  endfunction

  function automatic void cut_frame(input string reason);
    if (in_frame)
      link_fault($sformatf("frame of %0d words cut by %s", current.words.size(), reason));
    in_frame = 1'b0;
  endfunction

  function automatic void data_word(input logic [31:0] bytes, input logic [3:0] k, input realtime time_on_line);
    logic [3:0] expected_k;
    logic [31:0] value = bytes;
    logic [31:0] masks;
    bit          starts;
    starts = !in_frame && k[0] && bytes[7:0] == CODE_START;
    masks = next_masks();
    for (int i = 0; i < 4; i++)
      if (!k[i] && descramble)
        value[8*i +: 8] = bytes[8*i +: 8] ^ masks[8*i +: 8];

    if (!in_frame && !starts) begin
      link_fault($sformatf("data word %h (k %b) outside a frame", bytes, k));
      return;
    end

    if (starts) begin
      in_frame = 1'b1;
      end_seen = 1'b0;
      low_half_held = 1'b0;
      current.words.delete();
      current.stream = 0;
      current.seq = 0;
      current.crc_ok = 1'b0;
      current.corrupted = 1'b0;
      current.pad_words = 0;
      current.start_time = time_on_line;
      current.end_time = time_on_line;
    end

    expected_k = 4'b0000;
    if (starts)
      expected_k[0] = 1'b1;
    if (!low_half_held && !starts && k[3] && bytes[31:24] == CODE_END)
      expected_k[3] = 1'b1;
    if (k != expected_k) begin
      link_fault($sformatf("data word %h with k %b in a frame of %0d words", bytes, k, current.words.size()));
      in_frame = 1'b0;
      return;
    end

    if (!low_half_held) begin
      low_half = value;
      low_half_held = 1'b1;
      end_seen = expected_k[3];
      return;
    end

    current.words.push_back({value, low_half});
    low_half_held = 1'b0;
    if (end_seen) begin
      in_frame = 1'b0;
      current.end_time = time_on_line;
      if (current.words.size() < 2) begin
        link_fault("frame of one word");
        return;
      end
      take_frame(current);
    end else if (current.words.size() >= 64) begin
      link_fault("frame longer than 64 words");
      in_frame = 1'b0;
    end
  endfunction

  always @(negedge clk_ftx) begin
    logic [31:0] bytes;
    logic [3:0]  k;
    logic [3:0]  bad_code;
    logic [3:0]  bad_disparity;
    bit          clean;
    bit          training;
    bit          idle;
    bit          pad;

    for (int i = 0; i < 4; i++) begin
      decoded_t symbol;
      symbol = decode_symbol(ftx_data[10*i +: 10], forward_positive);
      forward_positive = symbol.positive;
      bytes[8*i +: 8] = symbol.value;
      k[i] = symbol.k;
      bad_code[i] = symbol.code_error;
      bad_disparity[i] = symbol.disparity_error;
    end
    clean = bad_code == 4'b0 && bad_disparity == 4'b0;
    training = clean && k == 4'b0001 && bytes[15:0] == {CODE_TRAIN, CODE_COMMA};
    idle = clean && k == 4'b1111 && bytes == {4{CODE_COMMA}};
    pad = clean && k == 4'b1111 && bytes == {4{CODE_PAD}};

    if (lane_en !== 1'b1) begin
      if (forward_state == FORWARD_DATA)
        cut_frame("lane off");
      forward_state = FORWARD_WAIT;
      train_run = 0;
    end else if (training) begin
      training_words++;
      if (forward_state == FORWARD_DATA) begin
        cut_frame("training");
        forward_state = FORWARD_WAIT;
      end
      train_run++;
      if (train_run >= 4) begin
        forward_state = FORWARD_TRAIN;
        if (!rate_checked) begin
          rate_checked = 1'b1;
          if (bytes[16] !== half_rate)
            fail($sformatf("training rate byte %h while half_rate is %b", bytes[23:16], half_rate));
          if (bytes[31:24] != 8'(LINK))
            fail($sformatf("training link byte %h", bytes[31:24]));
        end
      end
    end else if (forward_state != FORWARD_DATA) begin
      if (forward_state == FORWARD_TRAIN && idle) begin
        forward_state = FORWARD_DATA;
        lfsr = 16'hFFFF;
        void'(next_masks());
        descramble = scramble;
        idle_words++;
        reset_announced = 1'b0;
      end else begin
        forward_state = FORWARD_WAIT;
      end
      train_run = 0;
      rate_checked = 1'b0;
    end else if (!clean) begin
      void'(next_masks());
      link_fault($sformatf("symbol error on word %h (code %b, disparity %b)", ftx_data, bad_code, bad_disparity));
      in_frame = 1'b0;
    end else if (idle) begin
      void'(next_masks());
      idle_words++;
      cut_frame("idle word");
    end else if (pad) begin
      void'(next_masks());
      pad_words++;
      if (in_frame)
        current.pad_words++;
      else
        link_fault("pad word outside a frame");
    end else begin
      data_word(bytes, k, launch_time);
    end

    if (forward_state != FORWARD_TRAIN)
      rate_checked = 1'b0;
    in_data_mode = forward_state == FORWARD_DATA;
    if (!training_seen && forward_state == FORWARD_TRAIN)
      training_since = $realtime;
    training_seen = forward_state == FORWARD_TRAIN;
  end

  // BACK CHANNEL
  // Symbols change on the falling edge, half a period from the sampling edge.
  bit          back_positive;
  logic [7:0]  frame_bytes [8];
  int unsigned frame_length = 7;
  bit          frame_code_error = 1'b0;
  bit          frame_disparity_error = 1'b0;
  int unsigned frame_index = 8;
  int unsigned gap_remaining = 16;
  realtime     last_back_edge = 0.0;

  initial begin
    bcr_sym = encode_symbol(CODE_COMMA, 1'b1, 1'b0).symbol;
    back_positive = 1'b1;
  end

  function automatic void load_frame(input message_t message, input int unsigned gap);
    logic [15:0] crc;
    crc = message_crc(message);
    if (bad_crc_remaining > 0) begin
      bad_crc_remaining--;
      crc ^= 16'h0001;
    end
    frame_bytes[0] = CODE_START;
    frame_bytes[1] = message.kind;
    frame_bytes[2] = message.stream;
    frame_bytes[3] = message.seq;
    frame_bytes[4] = crc[15:8];
    frame_bytes[5] = crc[7:0];
    frame_bytes[6] = CODE_END;
    frame_length = 7;

    // A short frame loses the CRC low byte, a long one repeats it.
    if (wrong_length_remaining > 0 && message.kind inside {MESSAGE_ACK, MESSAGE_NAK}) begin
      wrong_length_remaining--;
      frame_length = wrong_length_symbols;
      if (frame_length == 6) begin
        frame_bytes[5] = CODE_END;
      end else begin
        frame_bytes[6] = crc[7:0];
        frame_bytes[7] = CODE_END;
      end
    end
    frame_code_error = code_error_remaining > 0;
    if (frame_code_error)
      code_error_remaining--;
    frame_disparity_error = !frame_code_error && disparity_error_remaining > 0;
    if (frame_disparity_error)
      disparity_error_remaining--;
    frame_index = 0;
    gap_remaining = gap;
  endfunction

  function automatic bit next_pending(output message_t message);
    for (int step = 0; step < 8; step++) begin
      int unsigned stream = (round_robin + step) % 8;
      if (pending_valid[stream] && !stream_hold[stream]) begin
        message = pending[stream];
        pending_valid[stream] = 1'b0;
        round_robin = (stream + 1) % 8;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void choose_frame();
    message_t message;
    bit       replies;
    replies = half_rate === 1'b1 ? reply_at_half_rate : reply_at_full_rate;
    if (injected.size() > 0) begin
      load_frame(injected.pop_front(), message_gap);
      if (frame_bytes[1] == MESSAGE_ACK)
        acks_sent++;
      else if (frame_bytes[1] == MESSAGE_NAK)
        naks_sent++;
    end else if (training_seen && replies && $realtime - training_since >= reply_delay_ns) begin
      load_frame('{kind: MESSAGE_TRAIN, stream: {7'b0, full_rate_capable}, seq: 8'h00}, reply_gap);
      replies_sent++;
    end else if (in_data_mode && !ack_hold && next_pending(message)) begin
      load_frame(message, message_gap);
      if (message.kind == MESSAGE_ACK)
        acks_sent++;
      else
        naks_sent++;
    end
  endfunction

  always @(negedge clk_bcr) begin
    logic [9:0] symbol;
    bit         is_k;
    logic [7:0] value;

    // A stopped clock means the receiver was reset or lost the line, so
    // any frame in progress is abandoned and idles lead the next frame,
    // unless the frame was kept to test the receiver's reset.
    // The running disparity carries on, since the symbol set before the
    // stop is the first one sampled after it.
    if ($realtime - last_back_edge > 200.0) begin
      if (keep_frame) begin
        keep_frame = 1'b0;
      end else begin
        frame_index = frame_length;
        gap_remaining = reply_gap;
      end
    end
    last_back_edge = $realtime;

    if (frame_index >= frame_length) begin
      if (gap_remaining > 0)
        gap_remaining--;
      else if (lane_en === 1'b1)
        choose_frame();
    end

    if (frame_index < frame_length) begin
      value = frame_bytes[frame_index];
      is_k = frame_index == 0 || frame_index == frame_length - 1;
    end else begin
      value = CODE_COMMA;
      is_k = 1'b1;
    end

    // A flap is one K28.5 and then one invalid symbol, outside frames.
    if (flaps_remaining > 0 && frame_index >= frame_length && flap_comma_sent) begin
      flaps_remaining--;
      flap_comma_sent = 1'b0;
      symbol = invalid_symbol(back_positive);
    end else if (burst_remaining > 0 || (frame_index == 1 && frame_code_error)) begin
      if (burst_remaining > 0)
        burst_remaining--;
      symbol = invalid_symbol(back_positive);
    end else if (frame_index == 1 && frame_disparity_error) begin
      symbol = encode_symbol(value, is_k, !back_positive).symbol;
    end else begin
      symbol = encode_symbol(value, is_k, back_positive).symbol;
    end
    if (flaps_remaining > 0 && frame_index >= frame_length && symbol == encode_symbol(CODE_COMMA, 1'b1, back_positive).symbol)
      flap_comma_sent = 1'b1;
    back_positive = disparity_after(symbol, back_positive);
    bcr_sym <= symbol;

    if (frame_index < frame_length)
      frame_index++;
  end

endmodule
