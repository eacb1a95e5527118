`timescale 1ns / 1ps

package lpm_ref_pkg;

  // SIZES
  localparam int STREAMS = 8;
  localparam int LINKS = 2;
  localparam int RING_WORDS = 256;
  localparam int DESCRIPTORS = 32;
  localparam int MAX_WORDS = 64;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_IDLE_TIME = 12'h00C;
  localparam logic [11:0] REG_TRAIN_CFG = 12'h010;
  localparam logic [11:0] REG_REPLAY_CFG = 12'h014;
  localparam logic [11:0] REG_STREAM_MAP = 12'h018;
  localparam logic [11:0] REG_LINK_CFG = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h024;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h028;
  localparam logic [11:0] REG_RX_CRC_ERRORS = 12'h040;
  localparam logic [11:0] REG_RX_CODE_ERRORS = 12'h044;
  localparam logic [11:0] REG_RX_DISPARITY_ERRORS = 12'h048;
  localparam logic [11:0] REG_RX_LOCK_LOSSES = 12'h04C;
  localparam logic [11:0] REG_TX_FRAMES = 12'h050;
  localparam logic [11:0] REG_NAKS = 12'h054;
  localparam logic [11:0] REG_TIMEOUTS = 12'h058;
  localparam logic [11:0] REG_DROPPED_MESSAGES = 12'h05C;
  localparam logic [11:0] REG_PACKETS = 12'h080;
  localparam logic [11:0] REG_INGRESS_DROPS = 12'h084;
  localparam logic [11:0] REG_STREAM_STATUS = 12'h100;
  localparam logic [11:0] LINK_STRIDE = 12'h020;

  // CTRL, CMD AND STATUS FIELDS
  localparam logic [31:0] CMD_WAKE = 32'h1;
  localparam logic [31:0] CMD_RETRAIN = 32'h2;
  localparam int STATUS_UP = 0;
  localparam int STATUS_FAILED = 2;
  localparam int STATUS_HALF_RATE = 4;
  localparam int STATUS_ASLEEP = 5;
  localparam int STATUS_EXHAUSTED = 8;
  localparam int IRQ_FAILED = 0;
  localparam int IRQ_EXHAUSTED = 2;
  localparam int IRQ_ERROR = 3;
  localparam int IRQ_LOCK_LOSS = 4;               // bit 4 + link
  localparam int IRQ_BITS = 6;
  localparam logic [31:0] IRQ_MASK = 32'h0000_003F;

  // REGISTER TABLE
  typedef enum int {ACCESS_RO, ACCESS_RW, ACCESS_WO, ACCESS_RW1C} access_t;

  typedef struct packed {
    logic [11:0] address;
    access_t     access;
    logic [31:0] reset_value;
    logic [31:0] field_mask;        // bits that hold state or read back
    logic        dynamic;           // reset value is not fixed after wake
  } register_t;

  localparam int REGISTERS = 11 + 2 * 8 + 2 + STREAMS;

  function automatic register_t register_entry(int index);
    register_t entry;
    int link;
    int offset;
    entry = '{address: 12'h0, access: ACCESS_RO, reset_value: 32'h0, field_mask: 32'hFFFF, dynamic: 1'b0};
    case (index)
      0: entry = '{REG_ID, ACCESS_RO, 32'h4C50_4D01, 32'hFFFF_FFFF, 1'b0};
      1: entry = '{REG_CTRL, ACCESS_RW, 32'h0000_0001, 32'h0000_0001, 1'b0};
      2: entry = '{REG_CMD, ACCESS_WO, 32'h0, 32'h0, 1'b0};
      3: entry = '{REG_IDLE_TIME, ACCESS_RW, 32'd2000, 32'h0000_FFFF, 1'b0};
      4: entry = '{REG_TRAIN_CFG, ACCESS_RW, 32'h0008_3340, 32'h00FF_FFFF, 1'b0};
      5: entry = '{REG_REPLAY_CFG, ACCESS_RW, 32'h0008_1000, 32'h000F_FFFF, 1'b0};
      6: entry = '{REG_STREAM_MAP, ACCESS_RW, 32'h0000_00F0, 32'h0000_00FF, 1'b0};
      7: entry = '{REG_LINK_CFG, ACCESS_RW, 32'h0000_0441, 32'h0000_0FF1, 1'b0};
      8: entry = '{REG_STATUS, ACCESS_RO, 32'h0, 32'h0000_FF3F, 1'b1};
      9: entry = '{REG_IRQ_STATUS, ACCESS_RW1C, 32'h0, IRQ_MASK, 1'b1};
      10: entry = '{REG_IRQ_ENABLE, ACCESS_RW, 32'h0, IRQ_MASK, 1'b0};
      default: begin
        if (index < 27) begin
          link = (index - 11) / 8;
          offset = (index - 11) % 8;
          entry = '{REG_RX_CRC_ERRORS + LINK_STRIDE * link + 12'(4 * offset), ACCESS_RO, 32'h0, 32'h0000_FFFF, 1'b1};
        end else if (index == 27) begin
          entry = '{REG_PACKETS, ACCESS_RO, 32'h0, 32'h0000_FFFF, 1'b1};
        end else if (index == 28) begin
          entry = '{REG_INGRESS_DROPS, ACCESS_RO, 32'h0, 32'hFFFF_FFFF, 1'b1};
        end else begin
          entry = '{REG_STREAM_STATUS + 12'(4 * (index - 29)), ACCESS_RO, 32'h0, 32'h1FFF_FFFF, 1'b1};
        end
      end
    endcase
    return entry;
  endfunction

  function automatic bit register_exists(logic [11:0] address);
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_entry(index).address == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string register_name(logic [11:0] address);
    string names[12] = '{"RX_CRC_ERRORS", "RX_CODE_ERRORS", "RX_DISPARITY_ERRORS", "RX_LOCK_LOSSES",
                         "TX_FRAMES", "NAKS", "TIMEOUTS", "DROPPED_MESSAGES", "", "", "", ""};
    case (address)
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_CMD: return "CMD";
      REG_IDLE_TIME: return "IDLE_TIME";
      REG_TRAIN_CFG: return "TRAIN_CFG";
      REG_REPLAY_CFG: return "REPLAY_CFG";
      REG_STREAM_MAP: return "STREAM_MAP";
      REG_LINK_CFG: return "LINK_CFG";
      REG_STATUS: return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_PACKETS: return "PACKETS";
      REG_INGRESS_DROPS: return "INGRESS_DROPS";
      default: ;
    endcase
    if (address >= 12'h040 && address < 12'h080) begin
      return $sformatf("%s[%0d]", names[(address - 12'h040) % 32 / 4], (address - 12'h040) / 32);
    end
    if (address >= REG_STREAM_STATUS && address < REG_STREAM_STATUS + 12'h20) begin
      return $sformatf("STREAM_STATUS[%0d]", (address - REG_STREAM_STATUS) / 4);
    end
    return $sformatf("0x%03x", address);
  endfunction

  function automatic logic [11:0] link_register(logic [11:0] base, int link);
    return base + LINK_STRIDE * 12'(link);
  endfunction

  // INTERRUPT EVENTS
  // A counter snapshot raises its bit when it differs from the snapshot
  // before it and is not zero. A counter that a link reset takes back to 0,
  // or that stays at 0xFFFF, raises nothing.
  function automatic bit counter_rise(logic [15:0] previous, logic [15:0] snapshot);
    return snapshot != previous && snapshot != 16'd0;
  endfunction

  function automatic int lock_loss_bit(int link);
    return IRQ_LOCK_LOSS + link;
  endfunction

  // One hclk cycle of IRQ_STATUS. An event wins over a clear written in the
  // same cycle.
  function automatic logic [IRQ_BITS-1:0] irq_status_next(logic [IRQ_BITS-1:0] status, logic [IRQ_BITS-1:0] clear,
                                                          logic [IRQ_BITS-1:0] events);
    return (status & ~clear) | events;
  endfunction

  // Level of irq one hclk edge after status and enable take these values.
  function automatic bit irq_level(logic [IRQ_BITS-1:0] status, logic [IRQ_BITS-1:0] enable);
    return |(status & enable);
  endfunction

  // 8B/10B CODE GROUPS SEEN BY THE MONITORS
  // Code groups are written abcdei_fghj. Bit a goes to bit 0 of the symbol.
  function automatic logic [9:0] line_order(logic [9:0] abcdeifghj);
    logic [9:0] symbol;
    for (int i = 0; i < 10; i++) symbol[i] = abcdeifghj[9 - i];
    return symbol;
  endfunction

  function automatic bit is_k28_5(logic [9:0] symbol);
    return symbol == line_order(10'b001111_1010) || symbol == line_order(10'b110000_0101);
  endfunction

  function automatic bit is_k27_7(logic [9:0] symbol);
    return symbol == line_order(10'b110110_1000) || symbol == line_order(10'b001001_0111);
  endfunction

  function automatic bit is_k29_7(logic [9:0] symbol);
    return symbol == line_order(10'b101110_1000) || symbol == line_order(10'b010001_0111);
  endfunction

  function automatic bit is_k23_7(logic [9:0] symbol);
    return symbol == line_order(10'b111010_1000) || symbol == line_order(10'b000101_0111);
  endfunction

  function automatic bit is_d10_2(logic [9:0] symbol);
    return symbol == line_order(10'b010101_0101);
  endfunction

  typedef enum int {WORD_OTHER, WORD_IDLE, WORD_TRAINING, WORD_PAD, WORD_START} word_kind_t;

  function automatic word_kind_t word_kind(logic [39:0] word);
    if (is_k28_5(word[9:0]) && is_k28_5(word[19:10]) && is_k28_5(word[29:20]) && is_k28_5(word[39:30])) return WORD_IDLE;
    if (is_k28_5(word[9:0]) && is_d10_2(word[19:10])) return WORD_TRAINING;
    if (is_k23_7(word[9:0]) && is_k23_7(word[19:10]) && is_k23_7(word[29:20]) && is_k23_7(word[39:30])) return WORD_PAD;
    if (is_k27_7(word[9:0])) return WORD_START;
    return WORD_OTHER;
  endfunction

  // CRC-32 AND STAMPING
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return crc;
  endfunction

  // The start code, end code and CRC bytes enter the CRC as zero.
  function automatic logic [31:0] packet_crc(const ref logic [63:0] words[$]);
    logic [31:0] crc;
    logic [63:0] word;
    int last;
    crc = 32'hFFFF_FFFF;
    last = words.size() - 1;
    for (int index = 0; index <= last; index++) begin
      word = words[index];
      if (index == 0) word[7:0] = 8'h00;
      if (index == last) word[63:24] = 40'h0;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        crc = crc32_byte(crc, word[8 * byte_index +: 8]);
      end
    end
    return ~crc;
  endfunction

  function automatic void stamp_packet(ref logic [63:0] words[$], input int stream, input logic [7:0] seq);
    int last;
    last = words.size() - 1;
    words[0][7:0] = 8'hFB;
    words[0][15:8] = {5'b0, 3'(stream)};
    words[0][23:16] = seq;
    words[last][31:24] = 8'hFD;
    words[last][63:32] = packet_crc(words);
  endfunction

  // SEQUENCE WINDOW
  function automatic int distance(logic [7:0] origin, logic [7:0] target);
    return int'(8'(target - origin));
  endfunction

  // Window on end-of-sent. ACK(O-1) falls inside by the formula and is taken
  // with no effect, which is how the far end re-acknowledges a replay.
  function automatic bit ack_in_window(logic [7:0] oldest, logic [7:0] end_sent, logic [7:0] seq);
    return distance(oldest, seq + 8'd1) <= distance(oldest, end_sent);
  endfunction

  function automatic bit nak_in_window(logic [7:0] oldest, logic [7:0] end_sent, logic [7:0] seq);
    return distance(oldest, seq) < distance(oldest, end_sent);
  endfunction

  typedef struct {
    logic [7:0] oldest;
    logic [7:0] next_to_send;
    logic [7:0] end_sent;
    logic [7:0] allocate;
    int         retries;
    bit         exhausted;
  } stream_window_t;

  typedef enum int {MESSAGE_ACK = 1, MESSAGE_NAK = 2} message_kind_t;

  // Returns 1 when the message is taken, 0 when it is dropped and counted.
  // Exhaustion is cleared only by a link-up, never by an ACK or NAK, so that
  // a go answer to a sleep request stays true (lpm_rtb protocol models,
  // finding 4 and decision 4).
  function automatic bit apply_message(ref stream_window_t window, input message_kind_t kind,
                                       input logic [7:0] seq, input int retry_limit);
    logic [7:0] upto;
    if (kind == MESSAGE_ACK) begin
      if (!ack_in_window(window.oldest, window.end_sent, seq)) return 1'b0;
      upto = seq + 8'd1;
      if (distance(window.oldest, window.next_to_send) < distance(window.oldest, upto)) begin
        window.next_to_send = upto;
      end
      if (upto != window.oldest) begin
        window.oldest = upto;
        window.retries = 0;
      end
      return 1'b1;
    end

    if (!nak_in_window(window.oldest, window.end_sent, seq)) return 1'b0;
    if (seq != window.oldest) begin
      window.oldest = seq;
      window.retries = 0;
    end
    window.next_to_send = seq;
    count_retry(window, retry_limit);
    return 1'b1;
  endfunction

  function automatic void count_retry(ref stream_window_t window, input int retry_limit);
    if (window.exhausted) return;
    if (window.retries == retry_limit) window.exhausted = 1'b1;
    else window.retries++;
  endfunction

  function automatic void apply_timeout(ref stream_window_t window, input int retry_limit);
    if (window.exhausted) return;
    window.next_to_send = window.oldest;
    count_retry(window, retry_limit);
  endfunction

  function automatic void apply_link_up(ref stream_window_t window);
    window.next_to_send = window.oldest;
    window.retries = 0;
    window.exhausted = 1'b0;
  endfunction

  function automatic logic [31:0] stream_status_word(const ref stream_window_t window);
    return {3'b0, window.exhausted, 4'(window.retries), window.allocate, window.next_to_send, window.oldest};
  endfunction

  // REFERENCE MODEL OF INGRESS, STAMPING AND DELIVERY
  typedef struct {
    int          stream;
    logic [7:0]  seq;
    logic [63:0] words[$];
    realtime     accept_time;      // clk_core edge that took the first word
  } packet_t;

  class lpm_model;

    // ingress state
    bit          in_packet;
    bit          dropping;
    int          stream_now;
    int          word_count;
    logic [63:0] words_now[$];
    realtime     first_time;

    logic [7:0]  next_seq[STREAMS];
    packet_t     expected[STREAMS][$];        // committed, not yet delivered
    packet_t     history[STREAMS][256];       // last packet of each sequence number
    bit          history_valid[STREAMS][256];
    int          words_held[STREAMS];         // words of packets not yet delivered
    int          packets_committed;
    int          words_committed;
    int          words_delivered;
    int          space_drops;
    int          format_errors;
    int          delivered_count[STREAMS];
    int          errors;
    bit          trace;                       // print every packet event

    function new();
      reset();
    endfunction

    function void reset();
      in_packet = 0;
      dropping = 0;
      stream_now = 0;
      word_count = 0;
      words_now.delete();
      packets_committed = 0;
      words_committed = 0;
      words_delivered = 0;
      space_drops = 0;
      format_errors = 0;
      errors = 0;
      for (int s = 0; s < STREAMS; s++) begin
        next_seq[s] = 8'd0;
        expected[s].delete();
        words_held[s] = 0;
        delivered_count[s] = 0;
        for (int q = 0; q < 256; q++) history_valid[s][q] = 1'b0;
      end
    endfunction

    // One word taken on the packet port, with pkt_space as sampled at that edge.
    function void take_word(logic [63:0] data, logic sop, logic eop, logic [2:0] stream, logic [7:0] space, realtime now);
      bit ends;
      if (!in_packet) begin
        in_packet = 1'b1;
        stream_now = int'(stream);
        dropping = !space[stream];
        word_count = 0;
        words_now.delete();
        first_time = now;
        if (!sop) begin
          format_errors++;
          if (trace) $display("%0.1f ns model: first word without sop, stream %0d", $realtime, stream_now);
        end
        if (eop) begin
          format_errors++;
          if (trace) $display("%0.1f ns model: eop on the first word, stream %0d", $realtime, stream_now);
        end
      end
      words_now.push_back(data);
      word_count++;
      ends = (word_count >= 2 && eop) || word_count == MAX_WORDS;
      if (word_count == MAX_WORDS && !eop) begin
        format_errors++;
        if (trace) $display("%0.1f ns model: packet of stream %0d cut at 64 words", $realtime, stream_now);
      end
      if (!ends) return;

      in_packet = 1'b0;
      if (dropping) begin
        space_drops++;
        if (trace) $display("%0.1f ns model: space drop on stream %0d", $realtime, stream_now);
        return;
      end
      commit();
    endfunction

    function void commit();
      packet_t packet;
      packet.stream = stream_now;
      packet.seq = next_seq[stream_now];
      packet.words = words_now;
      packet.accept_time = first_time;
      stamp_packet(packet.words, stream_now, packet.seq);
      next_seq[stream_now]++;
      expected[stream_now].push_back(packet);
      history[stream_now][packet.seq] = packet;
      history_valid[stream_now][packet.seq] = 1'b1;
      words_held[stream_now] += packet.words.size();
      packets_committed++;
      words_committed += packet.words.size();
      if (trace) $display("%0.1f ns model: commit stream %0d seq %0d, %0d words", $realtime, packet.stream, packet.seq, packet.words.size());
    endfunction

    // Words that the stream holds for certain: undelivered packets and the
    // whole-packet reservation of a packet still entering.
    function int words_reserved(int stream);
      int reserved = words_held[stream];
      if (in_packet && !dropping && stream_now == stream) reserved += MAX_WORDS;
      return reserved;
    endfunction

    function int packets_reserved(int stream);
      int reserved = expected[stream].size();
      if (in_packet && !dropping && stream_now == stream) reserved++;
      return reserved;
    endfunction

    function bit room_possible(int stream);
      return words_reserved(stream) + MAX_WORDS <= RING_WORDS && packets_reserved(stream) + 1 <= DESCRIPTORS;
    endfunction

    // In-order delivery at the far end. Returns an empty string when correct.
    function string deliver(int link, int stream, logic [7:0] seq, const ref logic [63:0] words[$], input logic [7:0] stream_map);
      packet_t packet;
      if (stream < 0 || stream >= STREAMS) return $sformatf("delivered frame of unknown stream %0d", stream);
      if (int'(stream_map[stream]) != link) return $sformatf("stream %0d delivered on link %0d against STREAM_MAP 0x%02x", stream, link, stream_map);
      if (expected[stream].size() == 0) return $sformatf("stream %0d seq %0d delivered but nothing is outstanding", stream, seq);
      packet = expected[stream].pop_front();
      words_held[stream] -= packet.words.size();
      words_delivered += packet.words.size();
      delivered_count[stream]++;
      if (packet.seq != seq) return $sformatf("stream %0d delivered seq %0d, expected %0d", stream, seq, packet.seq);
      return compare_words(packet, words);
    endfunction

    // A frame the far end saw with a good CRC, replays included. Once the
    // first word of packet seq+32 is taken, packet seq is acknowledged and
    // its descriptor slot reused, so no frame of it may start after that.
    function string check_frame(int stream, logic [7:0] seq, const ref logic [63:0] words[$], input realtime start_time);
      logic [7:0] reuse;
      if (stream < 0 || stream >= STREAMS) return $sformatf("frame of unknown stream %0d", stream);
      if (!history_valid[stream][seq]) return $sformatf("stream %0d seq %0d sent but never committed", stream, seq);
      reuse = seq + 8'(DESCRIPTORS);
      if (history_valid[stream][reuse] && history[stream][reuse].accept_time > history[stream][seq].accept_time &&
          history[stream][reuse].accept_time < start_time) begin
        return $sformatf("stream %0d seq %0d sent at %0.1f ns, after seq %0d reused its descriptor at %0.1f ns",
                         stream, seq, start_time, reuse, history[stream][reuse].accept_time);
      end
      return compare_words(history[stream][seq], words);
    endfunction

    function string compare_words(const ref packet_t packet, const ref logic [63:0] words[$]);
      if (words.size() != packet.words.size()) begin
        return $sformatf("stream %0d seq %0d has %0d words, expected %0d", packet.stream, packet.seq, words.size(), packet.words.size());
      end
      foreach (words[index]) begin
        if (words[index] !== packet.words[index]) begin
          return $sformatf("stream %0d seq %0d word %0d is %016x, expected %016x", packet.stream, packet.seq, index, words[index], packet.words[index]);
        end
      end
      return "";
    endfunction

    function int outstanding();
      int total = 0;
      for (int s = 0; s < STREAMS; s++) total += expected[s].size();
      return total;
    endfunction

  endclass

endpackage
