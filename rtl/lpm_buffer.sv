// Packet buffer: four bank pairs of 512x32 macros with their read arbiters and capture registers.
module lpm_buffer
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // WRITE FROM INGRESS
  input  logic                   write_valid,
  input  logic [10:0]            write_address,    // {stream, ring offset}
  input  logic [63:0]            write_data,

  // READS FROM THE SCHEDULERS
  input  logic [LINKS-1:0]       read_request,
  input  logic [LINKS-1:0][10:0] read_address,
  output logic [LINKS-1:0]       read_grant,
  input  logic [LINKS-1:0][1:0]  read_bank,        // bank of the read that is muxed out now
  output logic [LINKS-1:0][63:0] read_data
);

  localparam int BANKS = 4;

  // WRITE DATA
  // One 64-bit register feeds the write bus of every bank.
  logic [63:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else if (write_valid) begin
      write_data_q <= write_data;
    end
  end

  // BANK ARBITRATION
  // A bank grants the link that lost its last conflict, so each link is
  // served at least every second cycle on a contended bank.
  logic [BANKS-1:0]            bank_read;
  logic [BANKS-1:0][8:0]       bank_row;
  logic [BANKS-1:0]            favour_q;        // link that wins the next conflict
  logic [BANKS-1:0][LINKS-1:0] bank_grant;

  always_comb begin
    read_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic request0;
      logic request1;
      request0 = read_request[0] && read_address[0][1:0] == 2'(b);
      request1 = read_request[1] && read_address[1][1:0] == 2'(b);
      bank_grant[b][0] = request0 && (!request1 || !favour_q[b]);
      bank_grant[b][1] = request1 && (!request0 || favour_q[b]);
      bank_read[b] = request0 || request1;
      bank_row[b] = bank_grant[b][1] ? read_address[1][10:2] : read_address[0][10:2];
      read_grant = read_grant | bank_grant[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favour_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (read_request[0] && read_request[1] && read_address[0][1:0] == 2'(b) && read_address[1][1:0] == 2'(b)) begin
          favour_q[b] <= !bank_grant[b][1];
        end
      end
    end
  end

  // BANK PAIRS
  logic [BANKS-1:0][63:0] capture_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // Every macro has its own address and select flops, so that each pin
    // gets its own driver. keep on the processes stops synthesis from
    // merging the copies.
    logic                  write_select_lo_n_q;
    logic                  write_select_hi_n_q;
    logic [8:0]            write_address_lo_q;
    logic [8:0]            write_address_hi_q;
    logic                  read_select_lo_n_q;
    logic                  read_select_hi_n_q;
    logic [8:0]            read_address_lo_q;
    logic [8:0]            read_address_hi_q;
    logic                  read_pending_q;
    logic [31:0]           read_data_lo;
    logic [31:0]           read_data_hi;
    logic                  write_here;

    assign write_here = write_valid && write_address[1:0] == 2'(b);

    // LO MACRO CONTROL
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_select_lo_n_q <= 1'b1;
        write_address_lo_q <= '0;
        read_select_lo_n_q <= 1'b1;
        read_address_lo_q <= '0;
      end else begin
        write_select_lo_n_q <= !write_here;
        read_select_lo_n_q <= !bank_read[b];
        if (write_here) begin
          write_address_lo_q <= write_address[10:2];
        end
        if (bank_read[b]) begin
          read_address_lo_q <= bank_row[b];
        end
      end
    end

    // HI MACRO CONTROL
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_select_hi_n_q <= 1'b1;
        write_address_hi_q <= '0;
        read_select_hi_n_q <= 1'b1;
        read_address_hi_q <= '0;
      end else begin
        write_select_hi_n_q <= !write_here;
        read_select_hi_n_q <= !bank_read[b];
        if (write_here) begin
          write_address_hi_q <= write_address[10:2];
        end
        if (bank_read[b]) begin
          read_address_hi_q <= bank_row[b];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending_q <= 1'b0;
      end else begin
        read_pending_q <= !read_select_lo_n_q;
      end
    end

    lpm_sram_512x32 u_lo (
      .clk            (clk),
      .write_select_n (write_select_lo_n_q),
      .write_address  (write_address_lo_q),
      .write_data     (write_data_q[31:0]),
      .read_select_n  (read_select_lo_n_q),
      .read_address   (read_address_lo_q),
      .read_data      (read_data_lo)
    );

    lpm_sram_512x32 u_hi (
      .clk            (clk),
      .write_select_n (write_select_hi_n_q),
      .write_address  (write_address_hi_q),
      .write_data     (write_data_q[63:32]),
      .read_select_n  (read_select_hi_n_q),
      .read_address   (read_address_hi_q),
      .read_data      (read_data_hi)
    );

    // The macro data is valid only from after the falling edge to the next
    // rising edge, so it is captured at that edge and nowhere else.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q[b] <= '0;
      end else if (read_pending_q) begin
        capture_q[b] <= {read_data_hi, read_data_lo};
      end
    end
  end

  // READ MULTIPLEXERS
  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      read_data[l] = capture_q[read_bank[l]];
    end
  end

endmodule
