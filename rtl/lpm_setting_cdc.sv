// Request and acknowledge handshake that carries a held setting out of hclk.
module lpm_setting_cdc #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  // AHB END
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             destination_ready,    // destination out of reset, seen in hclk
  input  logic [WIDTH-1:0] value,

  // DESTINATION END
  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] setting
);

  logic             request_q;
  logic             resend_q;
  logic [WIDTH-1:0] hold_q;
  logic             acknowledge_s;
  logic             request_s;
  logic             acknowledge_q;
  logic [WIDTH-1:0] setting_q;
  logic             send;

  // AHB END
  lpm_sync u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_s)
  );

  assign send = (request_q == acknowledge_s) && (resend_q || (value != hold_q));

  // While the destination is in reset its end of the handshake is cleared,
  // so this end starts again from zero and sends the current value once the
  // destination is back.
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      request_q <= 1'b0;
      resend_q <= 1'b1;
      hold_q <= RESET_VALUE;
    end else if (!destination_ready) begin
      request_q <= 1'b0;
      resend_q <= 1'b1;
    end else if (send) begin
      request_q <= !request_q;
      resend_q <= 1'b0;
      hold_q <= value;
    end
  end

  // DESTINATION END
  lpm_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_s)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      setting_q <= RESET_VALUE;
    end else if (request_s != acknowledge_q) begin
      acknowledge_q <= request_s;
      setting_q <= hold_q;
    end
  end

  assign setting = setting_q;

endmodule
