// Descriptor store: one 256x32 macro holding a ring of 32 entries per stream.
module lpm_descriptors
  import lpm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // PORT 0: COMMITS FROM INGRESS, SPACE LOOKUPS FROM THE SCOREBOARD
  input  logic                  write_valid,
  input  logic [7:0]            write_address,
  input  logic [31:0]           write_data,
  input  logic                  lookup_request,
  input  logic [7:0]            lookup_address,
  output logic                  lookup_grant,
  output logic                  lookup_valid,
  output logic [7:0]            lookup_data,      // start word

  // PORT 1: DESCRIPTOR FETCHES FROM THE SCHEDULERS
  input  logic [LINKS-1:0]      fetch_request,
  input  logic [LINKS-1:0][7:0] fetch_address,
  output logic [LINKS-1:0]      fetch_grant,
  output logic [LINKS-1:0]      fetch_valid,
  output logic [14:0]           fetch_data        // length and start word
);

  // PORT 0 REGISTERS
  // Ingress writes win, and a lookup waits for a free cycle.
  logic        port0_select_n_q;
  logic        port0_write_n_q;
  logic [7:0]  port0_address_q;
  logic [31:0] port0_data_q;
  logic        lookup_pending_q;
  logic        lookup_capture_q;
  logic [31:0] port0_read_data;

  assign lookup_grant = lookup_request && !write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_select_n_q <= 1'b1;
      port0_write_n_q <= 1'b1;
      port0_address_q <= '0;
      port0_data_q <= '0;
      lookup_pending_q <= 1'b0;
      lookup_capture_q <= 1'b0;
    end else begin
      port0_select_n_q <= !(write_valid || lookup_request);
      port0_write_n_q <= !write_valid;
      lookup_pending_q <= lookup_grant;
      lookup_capture_q <= lookup_pending_q;
      if (write_valid) begin
        port0_address_q <= write_address;
        port0_data_q <= write_data;
      end else if (lookup_request) begin
        port0_address_q <= lookup_address;
      end
    end
  end

  // PORT 1 ARBITER AND REGISTERS
  logic       favour_q;               // link that wins the next conflict
  logic       port1_select_n_q;
  logic [7:0] port1_address_q;
  logic       fetch_owner1_q;
  logic       fetch_pending_q;
  logic       fetch_owner2_q;
  logic [31:0] port1_read_data;

  assign fetch_grant[0] = fetch_request[0] && (!fetch_request[1] || !favour_q);
  assign fetch_grant[1] = fetch_request[1] && (!fetch_request[0] || favour_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favour_q <= 1'b0;
      port1_select_n_q <= 1'b1;
      port1_address_q <= '0;
      fetch_owner1_q <= 1'b0;
      fetch_pending_q <= 1'b0;
      fetch_owner2_q <= 1'b0;
    end else begin
      if (fetch_request[0] && fetch_request[1]) begin
        favour_q <= !fetch_grant[1];
      end
      port1_select_n_q <= !(fetch_request[0] || fetch_request[1]);
      if (fetch_request[0] || fetch_request[1]) begin
        port1_address_q <= fetch_grant[1] ? fetch_address[1] : fetch_address[0];
        fetch_owner1_q <= fetch_grant[1];
      end
      fetch_pending_q <= !port1_select_n_q;
      fetch_owner2_q <= fetch_owner1_q;
    end
  end

  lpm_sram_256x32 u_desc (
    .clk              (clk),
    .port0_select_n   (port0_select_n_q),
    .port0_write_n    (port0_write_n_q),
    .port0_address    (port0_address_q),
    .port0_write_data (port0_data_q),
    .port0_read_data  (port0_read_data),
    .port1_select_n   (port1_select_n_q),
    .port1_address    (port1_address_q),
    .port1_read_data  (port1_read_data)
  );

  // CAPTURE REGISTERS
  // Only the start and length fields are read back.
  logic [7:0]  lookup_data_q;
  logic [14:0] fetch_data_q;
  logic [23:0] lookup_fields_unused;
  logic [16:0] fetch_fields_unused;

  assign lookup_fields_unused = port0_read_data[31:8];
  assign fetch_fields_unused = port1_read_data[31:15];

  logic        lookup_valid_q;
  logic [LINKS-1:0] fetch_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_data_q <= '0;
      fetch_data_q <= '0;
      lookup_valid_q <= 1'b0;
      fetch_valid_q <= '0;
    end else begin
      lookup_valid_q <= lookup_capture_q;
      fetch_valid_q <= {fetch_pending_q && fetch_owner2_q, fetch_pending_q && !fetch_owner2_q};
      if (lookup_capture_q) begin
        lookup_data_q <= port0_read_data[7:0];
      end
      if (fetch_pending_q) begin
        fetch_data_q <= port1_read_data[14:0];
      end
    end
  end

  assign lookup_valid = lookup_valid_q;
  assign lookup_data = lookup_data_q;
  assign fetch_valid = fetch_valid_q;
  assign fetch_data = fetch_data_q;

endmodule
