// AHB-Lite slave port with zero wait states and a two-cycle error response.
module lpm_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,               // SEQ and NONSEQ are served alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // REGISTER SIDE
  output logic [6:0]  address_index,        // address phase
  input  logic        address_mapped,       // a register exists at address_index
  input  logic [31:0] read_data,            // register at address_index
  output logic        write_enable,         // data phase
  output logic [6:0]  write_index
);

  logic        transfer;
  logic        access_ok;
  logic        write_q;
  logic [6:0]  write_index_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  // ADDRESS PHASE
  assign address_index = haddr[8:2];
  assign transfer = hsel && hready && htrans[1];
  assign access_ok = address_mapped && (haddr[11:9] == 3'd0) && (haddr[1:0] == 2'd0)
                  && (hsize == 3'd2);

  // DATA PHASE
  // Read data is taken at the end of the address phase, so that hrdata
  // leaves a flop.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      write_index_q <= '0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      write_q <= transfer && hwrite && access_ok;
      if (transfer) begin
        write_index_q <= address_index;
      end
      hrdata_q <= (transfer && !hwrite && access_ok) ? read_data : 32'd0;

      if (transfer && !access_ok) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b1;
      end else if (!hreadyout_q) begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b1;
      end else begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;
  assign write_enable = write_q;
  assign write_index = write_index_q;

endmodule
