// Root clock gates and reset synchronizers of every domain.
module lpm_clocks (
  input  logic       clk_core,
  input  logic       clk_ftx,
  input  logic [1:0] clk_bcr,
  input  logic       hclk,
  input  logic       clk_aon,
  input  logic       por_n,
  input  logic       test_mode,
  input  logic       core_clock_en,     // aon
  input  logic [1:0] ftx_clock_en,      // aon
  input  logic [1:0] link_reset,        // aon
  input  logic [1:0] corelink_reset,    // clk_core_g
  output logic       clk_core_g,
  output logic [1:0] clk_ftx_g,
  output logic       rst_core_n,
  output logic [1:0] rst_corelink_n,
  output logic [1:0] rst_ftx_n,
  output logic [1:0] rst_bcr_n,
  output logic       rst_ahb_n,
  output logic       rst_aon_n
);

  logic       core_enable;
  logic [1:0] ftx_enable;
  logic [1:0] link_rst_n;

  // GATE ENABLES
  // These synchronizers run on the ungated clocks, which have no reset
  // synchronizer of their own, so they are cleared by por_n directly. The
  // enables stay low until the aon domain leaves reset, so the release of
  // por_n never meets a changing input.
  lpm_sync u_sync_core_en (
    .clk   (clk_core),
    .rst_n (por_n),
    .d     (core_clock_en),
    .q     (core_enable)
  );

  lpm_sync u_sync_ftx0_en (
    .clk   (clk_ftx),
    .rst_n (por_n),
    .d     (ftx_clock_en[0]),
    .q     (ftx_enable[0])
  );

  lpm_sync u_sync_ftx1_en (
    .clk   (clk_ftx),
    .rst_n (por_n),
    .d     (ftx_clock_en[1]),
    .q     (ftx_enable[1])
  );

  // ROOT GATES
  lpm_clock_gate u_core_gate (
    .clk         (clk_core),
    .enable      (core_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_core_g)
  );

  lpm_clock_gate u_ftx0_gate (
    .clk         (clk_ftx),
    .enable      (ftx_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (clk_ftx_g[0])
  );

  lpm_clock_gate u_ftx1_gate (
    .clk         (clk_ftx),
    .enable      (ftx_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (clk_ftx_g[1])
  );

  // CORE RESETS
  lpm_reset_sync u_rst_sync_core (
    .clk         (clk_core_g),
    .rst_async_n (por_n),
    .hold        (1'b0),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_n)
  );

  lpm_reset_sync u_rst_sync_corelink0 (
    .clk         (clk_core_g),
    .rst_async_n (por_n),
    .hold        (corelink_reset[0]),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_corelink_n[0])
  );

  lpm_reset_sync u_rst_sync_corelink1 (
    .clk         (clk_core_g),
    .rst_async_n (por_n),
    .hold        (corelink_reset[1]),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_corelink_n[1])
  );

  // LINK RESETS
  assign link_rst_n[0] = por_n & !link_reset[0];
  assign link_rst_n[1] = por_n & !link_reset[1];

  lpm_reset_sync u_rst_sync_ftx0 (
    .clk         (clk_ftx_g[0]),
    .rst_async_n (link_rst_n[0]),
    .hold        (1'b0),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ftx_n[0])
  );

  lpm_reset_sync u_rst_sync_ftx1 (
    .clk         (clk_ftx_g[1]),
    .rst_async_n (link_rst_n[1]),
    .hold        (1'b0),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ftx_n[1])
  );

  lpm_reset_sync u_rst_sync_bcr0 (
    .clk         (clk_bcr[0]),
    .rst_async_n (link_rst_n[0]),
    .hold        (1'b0),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_bcr_n[0])
  );

  lpm_reset_sync u_rst_sync_bcr1 (
    .clk         (clk_bcr[1]),
    .rst_async_n (link_rst_n[1]),
    .hold        (1'b0),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_bcr_n[1])
  );

  // ALWAYS-ON RESETS
  lpm_reset_sync u_rst_sync_ahb (
    .clk         (hclk),
    .rst_async_n (por_n),
    .hold        (1'b0),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ahb_n)
  );

  lpm_reset_sync u_rst_sync_aon (
    .clk         (clk_aon),
    .rst_async_n (por_n),
    .hold        (1'b0),
    .por_n       (por_n),
    .test_mode   (test_mode),
    .rst_n       (rst_aon_n)
  );

endmodule
