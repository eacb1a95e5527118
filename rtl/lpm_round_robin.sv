// Round-robin choice among eight requests, starting after the last choice.
module lpm_round_robin (
  input  logic [7:0] request,
  input  logic [2:0] last,
  output logic       valid,
  output logic [2:0] choice
);

  // Requests above the last choice go first, then the rest from the bottom.
  logic [7:0] above;
  logic [7:0] upper;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      above[i] = i > int'(last);
    end
  end

  assign upper = request & above;
  assign valid = request != '0;

  always_comb begin
    choice = '0;
    if (upper != '0) begin
      for (int i = 7; i >= 0; i--) begin
        if (upper[i]) begin
          choice = 3'(i);
        end
      end
    end else begin
      for (int i = 7; i >= 0; i--) begin
        if (request[i]) begin
          choice = 3'(i);
        end
      end
    end
  end

endmodule
