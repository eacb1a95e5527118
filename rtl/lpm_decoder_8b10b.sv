// 8b/10b decoder for one symbol, with code and running-disparity checks.
module lpm_decoder_8b10b (
  input  logic [9:0] symbol,          // bit 0 is a, the first bit on the line
  input  logic       rd_in,           // running disparity, 1 = positive
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,      // in neither disparity column
  output logic       disparity_error, // a valid code group of the other column
  output logic       rd_out
);

  logic [9:0] line_order;             // abcdei fghj, a in bit 9
  logic [5:0] block6;
  logic [3:0] block4;
  logic [3:0] block4_k28;
  logic [4:0] low;
  logic [2:0] high;
  logic       k28;
  logic       alternate7;
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       rd_middle;
  logic [9:0] symbol_negative;
  logic [9:0] symbol_positive;
  logic       unused_rd_negative;
  logic       unused_rd_positive;
  logic       in_negative;
  logic       in_positive;

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      line_order[9 - index] = symbol[index];
    end
  end

  assign block6 = line_order[9:4];
  assign block4 = line_order[3:0];

  // 6B/5B
  always_comb begin
    k28 = 1'b0;
    case (block6)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            low = 5'd11;
      6'b001101:            low = 5'd12;
      6'b101100:            low = 5'd13;
      6'b011100:            low = 5'd14;
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            low = 5'd17;
      6'b010011:            low = 5'd18;
      6'b110010:            low = 5'd19;
      6'b001011:            low = 5'd20;
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: low = 5'd23;
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: low = 5'd27;
      6'b001110:            low = 5'd28;
      6'b101110, 6'b010001: low = 5'd29;
      6'b011110, 6'b100001: low = 5'd30;
      6'b101011, 6'b010100: low = 5'd31;
      6'b001111, 6'b110000: begin
        low = 5'd28;
        k28 = 1'b1;
      end
      default:              low = 5'd0;
    endcase
  end

  // 4B/3B
  // After the positive K28 block the balanced control patterns are the data
  // patterns inverted, so they are inverted back before the table.
  assign block4_k28 = (block6 == 6'b110000) ? ~block4 : block4;

  always_comb begin
    case (block4_k28)
      4'b1011, 4'b0100:                   high = 3'd0;
      4'b1001:                            high = 3'd1;
      4'b0101:                            high = 3'd2;
      4'b1100, 4'b0011:                   high = 3'd3;
      4'b1101, 4'b0010:                   high = 3'd4;
      4'b1010:                            high = 3'd5;
      4'b0110:                            high = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: high = 3'd7;
      default:                            high = 3'd0;
    endcase
  end

  assign alternate7 = (block4 == 4'b0111) || (block4 == 4'b1000);
  assign control = k28 || (alternate7 && ((low == 5'd23) || (low == 5'd27) || (low == 5'd29) || (low == 5'd30)));
  assign data = {high, low};

  // CODE CHECK
  // A code group is valid in a column exactly when encoding its decoded
  // value at that disparity gives it back.
  lpm_encoder_8b10b u_encoder_negative (
    .data    (data),
    .control (control),
    .rd_in   (1'b0),
    .symbol  (symbol_negative),
    .rd_out  (unused_rd_negative)
  );

  lpm_encoder_8b10b u_encoder_positive (
    .data    (data),
    .control (control),
    .rd_in   (1'b1),
    .symbol  (symbol_positive),
    .rd_out  (unused_rd_positive)
  );

  assign in_negative = (symbol_negative == symbol);
  assign in_positive = (symbol_positive == symbol);
  assign code_error = !in_negative && !in_positive;
  assign disparity_error = !code_error && !(rd_in ? in_positive : in_negative);

  // RUNNING DISPARITY
  // Taken from the received sub-blocks, so it follows the far end after an
  // error. 000111 and 0011 end positive, 111000 and 1100 negative.
  always_comb begin
    ones6 = '0;
    for (int index = 0; index < 6; index++) begin
      ones6 = ones6 + 3'(block6[index]);
    end
    ones4 = '0;
    for (int index = 0; index < 4; index++) begin
      ones4 = ones4 + 3'(block4[index]);
    end
  end

  always_comb begin
    if ((ones6 > 3'd3) || (block6 == 6'b000111)) begin
      rd_middle = 1'b1;
    end else if ((ones6 < 3'd3) || (block6 == 6'b111000)) begin
      rd_middle = 1'b0;
    end else begin
      rd_middle = rd_in;
    end
  end

  always_comb begin
    if ((ones4 > 3'd2) || (block4 == 4'b0011)) begin
      rd_out = 1'b1;
    end else if ((ones4 < 3'd2) || (block4 == 4'b1100)) begin
      rd_out = 1'b0;
    end else begin
      rd_out = rd_middle;
    end
  end

endmodule
