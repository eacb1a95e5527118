// Asynchronous transmit FIFO from the core clock to the forward-channel clock.
module lpm_tx_fifo #(
  parameter int DEPTH = 16,         // 2 to 63 entries
  parameter int WIDTH = 66
) (
  // WRITE SIDE, CORELINK DOMAIN
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [5:0]       free,
  output logic             empty,

  // READ SIDE, FTX DOMAIN
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  // POINTER CODE
  // Pointers count over 2*DEPTH values. For a depth that is not a power of
  // two they run over the middle of the reflected Gray sequence, from
  // 2^(n-1)-DEPTH to 2^(n-1)+DEPTH-1, whose two ends differ in the top bit
  // only, so the wrap is also a one-bit change.
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam bit POWER_OF_TWO = (DEPTH == (1 << ADDRESS_WIDTH));
  localparam logic [POINTER_WIDTH-1:0] FIRST = POINTER_WIDTH'((1 << (POINTER_WIDTH - 1)) - DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'((1 << (POINTER_WIDTH - 1)) + DEPTH - 1);
  localparam logic [POINTER_WIDTH-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [POINTER_WIDTH:0] SPAN = (POINTER_WIDTH + 1)'(2 * DEPTH);
  localparam logic [5:0] DEPTH_ENTRIES = 6'(DEPTH);

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  function automatic pointer_t increment(input pointer_t pointer);
    if (!POWER_OF_TWO && (pointer == LAST)) begin
      return FIRST;
    end
    return pointer + 1'b1;
  endfunction

  function automatic pointer_t to_gray(input pointer_t pointer);
    return pointer ^ (pointer >> 1);
  endfunction

  function automatic pointer_t to_binary(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int index = POINTER_WIDTH - 2; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  function automatic pointer_t distance(input pointer_t ahead, input pointer_t behind);
    logic [POINTER_WIDTH:0] raw;
    raw = {1'b0, ahead} - {1'b0, behind};
    if (!POWER_OF_TWO && raw[POINTER_WIDTH]) begin
      raw = raw + SPAN;
    end
    return raw[POINTER_WIDTH-1:0];
  endfunction

  // WRITE POINTER
  pointer_t                 write_pointer_q;
  pointer_t                 write_gray_q;
  logic [ADDRESS_WIDTH-1:0] write_address;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= FIRST;
      write_gray_q <= FIRST_GRAY;
    end else if (write) begin
      write_pointer_q <= increment(write_pointer_q);
      write_gray_q <= to_gray(increment(write_pointer_q));
    end
  end

  // STORAGE
  // Entries are not reset, because the pointers decide what is read and a
  // reset of either side empties the FIFO.
  logic [WIDTH-1:0] storage_q [DEPTH];

  always_ff @(posedge write_clk) begin
    if (write) begin
      storage_q[write_address] <= write_data;
    end
  end

  // READ POINTER
  pointer_t                 read_pointer_q;
  pointer_t                 read_gray_q;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     read_ready_q;
  pointer_t                 write_gray_seen;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= FIRST;
      read_gray_q <= FIRST_GRAY;
    end else if (read) begin
      read_pointer_q <= increment(read_pointer_q);
      read_gray_q <= to_gray(increment(read_pointer_q));
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ready_q <= 1'b0;
    end else begin
      read_ready_q <= 1'b1;
    end
  end

  lpm_sync #(
    .WIDTH       (POINTER_WIDTH),
    .RESET_VALUE (FIRST_GRAY)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_seen)
  );

  assign read_valid = (write_gray_seen != read_gray_q);
  assign read_data = storage_q[read_address];

  // ADDRESSES
  if (POWER_OF_TWO) begin : g_pointer_address
    assign write_address = write_pointer_q[ADDRESS_WIDTH-1:0];
    assign read_address = read_pointer_q[ADDRESS_WIDTH-1:0];
  end else begin : g_counted_address
    logic [ADDRESS_WIDTH-1:0] write_address_q;
    logic [ADDRESS_WIDTH-1:0] read_address_q;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_address_q <= '0;
      end else if (write) begin
        write_address_q <= (write_address_q == ADDRESS_WIDTH'(DEPTH - 1)) ? '0 : write_address_q + 1'b1;
      end
    end

    always_ff @(posedge read_clk or negedge read_rst_n) begin
      if (!read_rst_n) begin
        read_address_q <= '0;
      end else if (read) begin
        read_address_q <= (read_address_q == ADDRESS_WIDTH'(DEPTH - 1)) ? '0 : read_address_q + 1'b1;
      end
    end

    assign write_address = write_address_q;
    assign read_address = read_address_q;
  end

  // WRITE-SIDE VIEW
  // The read pointer takes one stage more than the read-side ready flag, so
  // a pointer cleared by an ftx reset is never used before the flag has
  // fallen and forced the count to full.
  pointer_t   read_gray_seen;
  pointer_t   read_pointer_seen_q;
  logic       read_ready_seen;
  pointer_t   occupancy;
  logic [5:0] free_base;

  lpm_sync #(
    .WIDTH       (POINTER_WIDTH),
    .RESET_VALUE (FIRST_GRAY)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_seen)
  );

  lpm_sync u_read_ready_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_ready_q),
    .q     (read_ready_seen)
  );

  assign occupancy = distance(write_pointer_q, read_pointer_seen_q);
  assign free_base = DEPTH_ENTRIES - 6'(occupancy);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_pointer_seen_q <= FIRST;
      free <= '0;
      empty <= 1'b1;
    end else begin
      read_pointer_seen_q <= to_binary(read_gray_seen);
      if (!read_ready_seen) begin
        free <= '0;
        empty <= 1'b1;
      end else begin
        free <= write ? free_base - 6'd1 : free_base;
        empty <= (occupancy == '0) && !write;
      end
    end
  end

endmodule
