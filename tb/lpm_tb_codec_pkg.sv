`timescale 1ns / 1ps

package lpm_tb_codec_pkg;

  // LINK CODES
  localparam logic [7:0] CODE_COMMA = 8'hBC;    // K28.5
  localparam logic [7:0] CODE_START = 8'hFB;    // K27.7
  localparam logic [7:0] CODE_END = 8'hFD;      // K29.7
  localparam logic [7:0] CODE_PAD = 8'hF7;      // K23.7
  localparam logic [7:0] CODE_TRAIN = 8'h4A;    // D10.2, symbol 1 of a training word

  // BACK-CHANNEL MESSAGE TYPES
  localparam logic [7:0] MESSAGE_ACK = 8'h01;
  localparam logic [7:0] MESSAGE_NAK = 8'h02;
  localparam logic [7:0] MESSAGE_TRAIN = 8'h03;

  // FRAMES AND MESSAGES
  typedef struct {
    int unsigned stream;
    int unsigned seq;
    logic [63:0] words[$];                      // as ingress stored them, codes as 0xFB and 0xFD
    bit          crc_ok;
    bit          corrupted;                     // taken as bad by corrupt_frames
    int unsigned pad_words;
    realtime     start_time;                    // launch edge of the word with the start code
    realtime     end_time;                      // launch edge of the word with the last CRC byte
  } frame_t;

  typedef struct packed {
    logic [7:0] kind;
    logic [7:0] stream;
    logic [7:0] seq;
  } message_t;

  // Results come back as structures rather than through inout arguments,
  // because Verilator can drop the write-back of an inout argument whose
  // actual is a module variable.
  typedef struct packed {
    logic       positive;                       // running disparity after the symbol
    logic [9:0] symbol;                         // bit a in bit 0
  } encoded_t;

  typedef struct packed {
    logic       positive;
    logic       k;
    logic       code_error;                     // not a code group of either column
    logic       disparity_error;                // a code group of the other column only
    logic [7:0] value;
  } decoded_t;

  typedef struct packed {
    logic        positive;
    logic [39:0] word;
  } encoded_word_t;

  typedef struct packed {
    logic [15:0] state;
    logic [7:0]  mask;
  } scrambled_t;

  // 8B/10B TABLES
  // Entries are written as in the standard tables, bit a (or f) leftmost.
  // The 6b and 4b columns given are those for a negative running disparity.
  function automatic logic [5:0] code_6b_negative(input logic [4:0] x, input bit k28);
    if (k28)
      return 6'b001111;
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code_4b_negative(input logic [2:0] y, input bit k, input bit alternate);
    if (k) begin
      case (y)
        3'd0: return 4'b1011;
        3'd1: return 4'b0110;
        3'd2: return 4'b1010;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b0101;
        3'd6: return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits);
    int count = 0;
    for (int i = 0; i < 10; i++)
      count += int'(bits[i]);
    return count;
  endfunction

  function automatic logic [9:0] reverse10(input logic [9:0] bits);
    logic [9:0] result;
    for (int i = 0; i < 10; i++)
      result[i] = bits[9 - i];
    return result;
  endfunction

  function automatic bit is_k_code(input logic [7:0] value);
    return value[4:0] == 5'd28 || value inside {8'hF7, 8'hFB, 8'hFD, 8'hFE};
  endfunction

  // Running disparity after a code group, from its two sub-blocks.
  // True means positive. An unbalanced sub-block sets the disparity to
  // its own sign, and a balanced one keeps it.
  function automatic bit disparity_after(input logic [9:0] symbol, input bit positive);
    logic [9:0] line;
    int high6;
    int high4;
    bit result = positive;
    line = reverse10(symbol);
    high6 = ones({4'b0, line[9:4]});
    high4 = ones({6'b0, line[3:0]});
    if (high6 > 3)
      result = 1'b1;
    else if (high6 < 3)
      result = 1'b0;
    if (high4 > 2)
      result = 1'b1;
    else if (high4 < 2)
      result = 1'b0;
    return result;
  endfunction

  // ENCODER
  function automatic encoded_t encode_symbol(input logic [7:0] value, input bit k, input bit positive);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] block6;
    logic [3:0] block4;
    bit         middle;
    bit         alternate;
    logic [9:0] symbol;
    x = value[4:0];
    y = value[7:5];

    block6 = code_6b_negative(x, k && x == 5'd28);
    if (positive && (ones({4'b0, block6}) != 3 || block6 == 6'b111000))
      block6 = ~block6;
    middle = positive;
    if (ones({4'b0, block6}) != 3)
      middle = !positive;

    alternate = (!middle && x inside {5'd17, 5'd18, 5'd20}) || (middle && x inside {5'd11, 5'd13, 5'd14});
    block4 = code_4b_negative(y, k, alternate);
    if (middle && (ones({6'b0, block4}) != 2 || block4 == 4'b1100 || k))
      block4 = ~block4;

    symbol = reverse10({block6, block4});
    return '{positive: disparity_after(symbol, positive), symbol: symbol};
  endfunction

  // DECODER TABLE
  // Each entry is {valid, k, value}, one table per running disparity.
  localparam int unsigned TABLE_READY = 32'h8B10_B0C5;
  logic [9:0] decode_table [2][1024];
  int unsigned table_state;

  function automatic void build_tables();
    for (int column = 0; column < 2; column++)
      for (int code = 0; code < 1024; code++)
        decode_table[column][code] = 10'b0;

    for (int column = 0; column < 2; column++) begin
      for (int candidate = 0; candidate < 512; candidate++) begin
        bit         k;
        logic [7:0] value;
        logic [9:0] symbol;
        k = candidate[8];
        value = candidate[7:0];
        if (k && !is_k_code(value))
          continue;
        symbol = encode_symbol(value, k, column[0]).symbol;
        if (decode_table[column][symbol][9])
          $error("lpm_tb_codec_pkg: code group %b stands for two values", symbol);
        decode_table[column][symbol] = {1'b1, k, value};
      end
    end
    table_state = TABLE_READY;
  endfunction

  // DECODER
  function automatic decoded_t decode_symbol(input logic [9:0] symbol, input bit positive);
    logic [9:0] entry;
    logic [9:0] other;
    decoded_t   result;
    if (table_state != TABLE_READY)
      build_tables();
    entry = decode_table[int'(positive)][symbol];
    other = decode_table[int'(!positive)][symbol];
    result.code_error = 1'b0;
    result.disparity_error = 1'b0;
    if (!entry[9]) begin
      entry = other;
      if (other[9])
        result.disparity_error = 1'b1;
      else
        result.code_error = 1'b1;
    end
    result.k = entry[8];
    result.value = entry[7:0];
    result.positive = disparity_after(symbol, positive);
    return result;
  endfunction

  // An invalid code group that leaves the running disparity as it was,
  // so only this one symbol is in error at a receiver.
  function automatic logic [9:0] invalid_symbol(input bit positive);
    return positive ? reverse10(10'b000001_1111) : reverse10(10'b111110_0000);
  endfunction

  // LINK WORDS
  function automatic encoded_word_t encode_word(input logic [31:0] bytes, input logic [3:0] k, input bit positive);
    encoded_word_t result;
    encoded_t      symbol;
    result.positive = positive;
    for (int i = 0; i < 4; i++) begin
      symbol = encode_symbol(bytes[8*i +: 8], k[i], result.positive);
      result.word[10*i +: 10] = symbol.symbol;
      result.positive = symbol.positive;
    end
    return result;
  endfunction

  // CRC-32, IEEE 802.3, REFLECTED
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    crc ^= {24'b0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // CRC-32 of a packet as it stands in the buffer. The start code, the
  // end code and the four CRC bytes count as zero.
  function automatic logic [31:0] packet_crc(input logic [63:0] words[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    int          last = words.size() - 1;
    for (int w = 0; w <= last; w++) begin
      for (int b = 0; b < 8; b++) begin
        logic [7:0] data;
        data = words[w][8*b +: 8];
        if (w == 0 && b == 0)
          data = 8'h00;
        if (w == last && b >= 3)
          data = 8'h00;
        crc = crc32_byte(crc, data);
      end
    end
    return ~crc;
  endfunction

  // CRC-16/CCITT-FALSE
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    crc ^= {data, 8'b0};
    for (int i = 0; i < 8; i++)
      crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    return crc;
  endfunction

  function automatic logic [15:0] message_crc(input message_t message);
    logic [15:0] crc = 16'hFFFF;
    crc = crc16_byte(crc, message.kind);
    crc = crc16_byte(crc, message.stream);
    crc = crc16_byte(crc, message.seq);
    return crc;
  endfunction

  // SCRAMBLER
  // One byte of the additive scrambler: eight LFSR steps, the first
  // output bit in bit 0 of the mask.
  function automatic scrambled_t scrambler_step(input logic [15:0] state);
    scrambled_t result;
    result.state = state;
    for (int i = 0; i < 8; i++) begin
      result.mask[i] = result.state[15];
      result.state = (result.state << 1) ^ (result.state[15] ? 16'h0039 : 16'h0000);
    end
    return result;
  endfunction

endpackage
