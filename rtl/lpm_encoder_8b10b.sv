// 8b/10b encoder for one symbol, with the K28.y and Kx.7 control codes.
module lpm_encoder_8b10b (
  input  logic [7:0] data,        // HGFEDCBA
  input  logic       control,     // send as a K code
  input  logic       rd_in,       // running disparity, 1 = positive
  output logic [9:0] symbol,      // bit 0 is a, the first bit on the line
  output logic       rd_out
);

  logic [4:0] low;                // x of Dx.y
  logic [2:0] high;               // y of Dx.y
  logic       k28;
  logic [5:0] block6;             // abcdei for negative disparity
  logic [3:0] block4;             // fghj for negative disparity
  logic       unbalanced6;
  logic       unbalanced4;
  logic       invert6;
  logic       invert4;
  logic       rd_middle;
  logic       alternate;
  logic [9:0] line_order;         // abcdei fghj, a in bit 9

  assign low = data[4:0];
  assign high = data[7:5];
  assign k28 = control && (low == 5'd28);

  // 5B/6B
  always_comb begin
    case (low)
      5'd0:    block6 = 6'b100111;
      5'd1:    block6 = 6'b011101;
      5'd2:    block6 = 6'b101101;
      5'd3:    block6 = 6'b110001;
      5'd4:    block6 = 6'b110101;
      5'd5:    block6 = 6'b101001;
      5'd6:    block6 = 6'b011001;
      5'd7:    block6 = 6'b111000;
      5'd8:    block6 = 6'b111001;
      5'd9:    block6 = 6'b100101;
      5'd10:   block6 = 6'b010101;
      5'd11:   block6 = 6'b110100;
      5'd12:   block6 = 6'b001101;
      5'd13:   block6 = 6'b101100;
      5'd14:   block6 = 6'b011100;
      5'd15:   block6 = 6'b010111;
      5'd16:   block6 = 6'b011011;
      5'd17:   block6 = 6'b100011;
      5'd18:   block6 = 6'b010011;
      5'd19:   block6 = 6'b110010;
      5'd20:   block6 = 6'b001011;
      5'd21:   block6 = 6'b101010;
      5'd22:   block6 = 6'b011010;
      5'd23:   block6 = 6'b111010;
      5'd24:   block6 = 6'b110011;
      5'd25:   block6 = 6'b100110;
      5'd26:   block6 = 6'b010110;
      5'd27:   block6 = 6'b110110;
      5'd28:   block6 = k28 ? 6'b001111 : 6'b001110;
      5'd29:   block6 = 6'b101110;
      5'd30:   block6 = 6'b011110;
      default: block6 = 6'b101011;
    endcase
  end

  always_comb begin
    case (low)
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31: unbalanced6 = 1'b1;
      5'd28:   unbalanced6 = k28;
      default: unbalanced6 = 1'b0;
    endcase
  end

  // D.7 is balanced but has two forms, so it inverts like an unbalanced block
  assign invert6 = rd_in && (unbalanced6 || (low == 5'd7));
  assign rd_middle = rd_in ^ unbalanced6;

  // 3B/4B
  always_comb begin
    if (control) begin
      alternate = 1'b1;
    end else if (rd_middle) begin
      alternate = (low == 5'd11) || (low == 5'd13) || (low == 5'd14);
    end else begin
      alternate = (low == 5'd17) || (low == 5'd18) || (low == 5'd20);
    end
  end

  always_comb begin
    case (high)
      3'd0:    block4 = 4'b1011;
      3'd1:    block4 = 4'b1001;
      3'd2:    block4 = 4'b0101;
      3'd3:    block4 = 4'b1100;
      3'd4:    block4 = 4'b1101;
      3'd5:    block4 = 4'b1010;
      3'd6:    block4 = 4'b0110;
      default: block4 = alternate ? 4'b0111 : 4'b1110;
    endcase
  end

  assign unbalanced4 = (high == 3'd0) || (high == 3'd4) || (high == 3'd7);

  // K28.1, K28.2, K28.5 and K28.6 are the data patterns inverted at
  // negative disparity, which keeps the comma in K28.5 and K28.1.
  always_comb begin
    if (unbalanced4 || (high == 3'd3)) begin
      invert4 = rd_middle;
    end else begin
      invert4 = k28 && !rd_middle;
    end
  end

  assign rd_out = rd_middle ^ unbalanced4;

  // LINE ORDER
  assign line_order = {invert6 ? ~block6 : block6, invert4 ? ~block4 : block4};

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      symbol[index] = line_order[9 - index];
    end
  end

endmodule
