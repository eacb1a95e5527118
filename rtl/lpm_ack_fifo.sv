// Four-entry asynchronous FIFO of ACK and NAK messages, show-ahead on the read side.
module lpm_ack_fifo #(
  parameter int WIDTH = 12
) (
  // WRITE SIDE, BCR DOMAIN
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  // READ SIDE, CORELINK DOMAIN
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             pop
);

  // POINTERS AND STORAGE
  logic [2:0]       write_pointer_q;
  logic [2:0]       write_gray_q;
  logic [2:0]       write_pointer_next;
  logic             write_ready_q;
  logic [2:0]       read_gray_seen;
  logic [WIDTH-1:0] storage_q [4];
  logic [2:0]       read_pointer_q;
  logic [2:0]       read_gray_q;
  logic [2:0]       read_pointer_next;
  logic [2:0]       write_gray_seen;
  logic [2:0]       write_gray_late_q;
  logic             write_ready_seen;

  // WRITE SIDE
  assign write_pointer_next = write_pointer_q + 3'd1;
  assign full = (write_gray_q == {~read_gray_seen[2:1], read_gray_seen[0]});

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= 1'b1;
      if (write) begin
        write_pointer_q <= write_pointer_next;
        write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // Entries have no reset. A bcr reset asserts asynchronously while the
  // core may still see an entry as written through the old pointer, and a
  // cleared entry would be read as ACK(stream 0, 0).
  always_ff @(posedge write_clk) begin
    if (write) begin
      storage_q[write_pointer_q[1:0]] <= write_data;
    end
  end

  lpm_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  // READ SIDE
  // The write pointer passes one stage more than the write-side ready flag.
  // A pointer cleared by a bcr reset therefore arrives after the flag has
  // fallen and never shows as a message.
  lpm_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  lpm_sync u_write_ready_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_ready_q),
    .q     (write_ready_seen)
  );

  assign valid = write_ready_seen && (write_gray_late_q != read_gray_q);
  assign read_data = storage_q[read_pointer_q[1:0]];
  assign read_pointer_next = read_pointer_q + 3'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_late_q <= '0;
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else begin
      write_gray_late_q <= write_gray_seen;
      if (pop && valid) begin
        read_pointer_q <= read_pointer_next;
        read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

endmodule
