`timescale 1ns / 1ps

// GATE OUTPUT PROBES
`ifndef FTX0_GCLK
`define FTX0_GCLK dut.\u_clocks.u_ftx0_gate.u_cell .GCLK
`endif
`ifndef FTX1_GCLK
`define FTX1_GCLK dut.\u_clocks.u_ftx1_gate.u_cell .GCLK
`endif

module xstate_tb;

  localparam SCAN_CHAINS = 24;
  localparam [9:0] K28_5_NEGATIVE = 10'b0101111100;   // abcdei fghj = 001111 1010, bit a first

  // CLOCKS
  reg clk_core = 1'b0;
  reg clk_ftx = 1'b0;
  reg clk_bcr0 = 1'b0;
  reg clk_bcr1 = 1'b0;
  reg hclk = 1'b0;
  reg clk_aon = 1'b0;

  always #6.0 clk_core = ~clk_core;
  always begin
    #6.666 clk_ftx = 1'b1;
    #6.667 clk_ftx = 1'b0;
  end
  always #40.0 clk_bcr0 = ~clk_bcr0;
  initial begin
    #17.0;
    forever #40.0 clk_bcr1 = ~clk_bcr1;
  end
  initial begin
    #3.1;
    forever #10.0 hclk = ~hclk;
  end
  initial begin
    #121.0;
    forever #250.0 clk_aon = ~clk_aon;
  end

  // DEFINED INPUTS
  reg                    por_n = 1'b0;
  reg  [1:0]             seq_lock = 2'b00;
  wire                   pkt_ready;
  wire [7:0]             pkt_space;
  wire [39:0]            ftx0_data;
  wire [39:0]            ftx1_data;
  wire                   hreadyout;
  wire                   hresp;
  wire [31:0]            hrdata;
  wire                   irq;
  wire [1:0]             seq_lane_en;
  wire                   seq_half_rate;
  wire                   seq_asleep;
  wire [SCAN_CHAINS-1:0] scan_out;

  lpm_rtb dut (
    .clk_core     (clk_core),
    .pkt_valid    (1'b0),
    .pkt_ready    (pkt_ready),
    .pkt_data     (64'h0),
    .pkt_sop      (1'b0),
    .pkt_eop      (1'b0),
    .pkt_stream   (3'd0),
    .pkt_space    (pkt_space),
    .clk_ftx      (clk_ftx),
    .ftx0_data    (ftx0_data),
    .ftx1_data    (ftx1_data),
    .clk_bcr0     (clk_bcr0),
    .clk_bcr1     (clk_bcr1),
    .bcr0_sym     (K28_5_NEGATIVE),
    .bcr1_sym     (K28_5_NEGATIVE),
    .hclk         (hclk),
    .hsel         (1'b0),
    .haddr        (12'h0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'h0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .clk_aon      (clk_aon),
    .por_n        (por_n),
    .seq_wake     (1'b0),
    .seq_lock     (seq_lock),
    .seq_lane_en  (seq_lane_en),
    .seq_half_rate(seq_half_rate),
    .seq_asleep   (seq_asleep),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ({SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // The PHY reports lock 1 us after each lane is turned on.
  always @(seq_lane_en[0]) seq_lock[0] <= #1000.0 (seq_lane_en[0] === 1'b1);
  always @(seq_lane_en[1]) seq_lock[1] <= #1000.0 (seq_lane_en[1] === 1'b1);

  // CONTROL OUTPUTS
  // Each output is sampled in the middle of every cycle of its clock once
  // checking starts. A gated link output is checked from the first pulse of
  // its gate.
  reg     checking = 1'b0;
  reg     ftx_open [0:1];
  integer unknown [0:9];
  integer samples [0:9];
  reg     [8*16-1:0] names [0:9];
  integer index;

  initial begin
    names[0] = "pkt_ready";
    names[1] = "pkt_space";
    names[2] = "hreadyout";
    names[3] = "hresp";
    names[4] = "irq";
    names[5] = "seq_lane_en";
    names[6] = "seq_half_rate";
    names[7] = "seq_asleep";
    names[8] = "ftx0_data";
    names[9] = "ftx1_data";
    for (index = 0; index < 10; index = index + 1) begin
      unknown[index] = 0;
      samples[index] = 0;
    end
    ftx_open[0] = 1'b0;
    ftx_open[1] = 1'b0;
  end

  task sample;
    input integer which;
    input         bad;
    begin
      samples[which] = samples[which] + 1;
      if (bad) begin
        unknown[which] = unknown[which] + 1;
        if (unknown[which] <= 3)
          $display("%0.1f ns ERROR %0s is unknown", $realtime, names[which]);
      end
    end
  endtask

  always @(posedge `FTX0_GCLK) if (checking) ftx_open[0] <= 1'b1;
  always @(posedge `FTX1_GCLK) if (checking) ftx_open[1] <= 1'b1;

  always @(negedge clk_core) if (checking) begin
    sample(0, ^pkt_ready === 1'bx);
    sample(1, ^pkt_space === 1'bx);
  end

  always @(negedge hclk) if (checking) begin
    sample(2, ^hreadyout === 1'bx);
    sample(3, ^hresp === 1'bx);
    sample(4, ^irq === 1'bx);
  end

  always @(negedge clk_aon) if (checking) begin
    sample(5, ^seq_lane_en === 1'bx);
    sample(6, ^seq_half_rate === 1'bx);
    sample(7, ^seq_asleep === 1'bx);
  end

  always @(negedge clk_ftx) if (checking) begin
    if (ftx_open[0]) sample(8, ^ftx0_data === 1'bx);
    if (ftx_open[1]) sample(9, ^ftx1_data === 1'bx);
  end

  // SEQUENCE
  // por_n is held low for its minimum of two clk_aon periods. Checking starts
  // when the wake sequence has turned both lanes on and runs for 40 us of
  // training from there.
  integer passed;
  integer failed;
  real    released;

  initial begin
    #1000.0;
    por_n = 1'b1;
    released = $realtime;
    fork : wake
      begin
        wait (seq_lane_en === 2'b11);
        disable wake;
      end
      begin
        #200000.0;
        disable wake;
      end
    join
    if (seq_lane_en !== 2'b11)
      $display("%0.1f ns ERROR lanes not on after the wake sequence (seq_lane_en %b)", $realtime, seq_lane_en);
    else
      $display("%0.1f ns lanes on, %0.1f ns after por_n rose", $realtime, $realtime - released);
    checking = 1'b1;
    #40000.0;
    checking = 1'b0;

    passed = 0;
    failed = 0;
    if (seq_lane_en !== 2'b11) failed = failed + 1;
    for (index = 0; index < 10; index = index + 1) begin
      if (unknown[index] == 0 && samples[index] > 0) begin
        passed = passed + 1;
        $display("%-14s pass  %0d samples", names[index], samples[index]);
      end else begin
        failed = failed + 1;
        $display("%-14s FAIL  %0d of %0d samples unknown", names[index], unknown[index], samples[index]);
      end
    end
    $display("SUMMARY xstate: por_n low 1000 ns, %0d control outputs checked over 40 us after the wake sequence", 10);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
