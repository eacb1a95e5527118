// Request and acknowledge handshake that brings a status snapshot into hclk.
module lpm_snapshot_cdc #(
  parameter int WIDTH = 1
) (
  // SOURCE END
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] status,

  // AHB END
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             source_ready,         // source out of reset, seen in hclk
  output logic [WIDTH-1:0] snapshot,
  output logic             update                // snapshot changed in the last cycle
);

  logic             request_q;
  logic             acknowledge_s;
  logic [WIDTH-1:0] hold_q;
  logic             load;
  logic             request_s;
  logic             request_late_q;
  logic             acknowledge_q;
  logic [WIDTH-1:0] snapshot_q;
  logic             update_q;
  logic             capture;

  // SOURCE END
  lpm_sync u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_q),
    .q     (acknowledge_s)
  );

  assign load = request_q == acknowledge_s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (load) begin
      request_q <= !request_q;
    end
  end

  // The hold register has no reset, so a source reset never changes it
  // while the ahb end may be capturing it.
  always_ff @(posedge clk) begin
    if (load) begin
      hold_q <= status;
    end
  end

  // AHB END
  lpm_sync u_sync_request (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (request_q),
    .q     (request_s)
  );

  // The request passes one flop more than source_ready, so a request that
  // the source reset takes back is always seen after source_ready has
  // fallen, and no false snapshot is taken.
  assign capture = source_ready && (request_late_q != acknowledge_q);

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      request_late_q <= 1'b0;
      acknowledge_q <= 1'b0;
      snapshot_q <= '0;
      update_q <= 1'b0;
    end else begin
      request_late_q <= request_s;
      update_q <= capture;
      if (!source_ready) begin
        acknowledge_q <= 1'b0;
      end else if (capture) begin
        acknowledge_q <= request_late_q;
        snapshot_q <= hold_q;
      end
    end
  end

  assign snapshot = snapshot_q;
  assign update = update_q;

endmodule
