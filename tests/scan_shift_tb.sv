`timescale 1ns / 1ps

// MONITORS
// monitors.svh, written by tests/scan_chains.tcl from the netlist, holds one
// line for each net that reaches a RESET_B or SET_B pin and one for each
// clock gate. A gate is compared 10 ps after each edge, once zero-delay
// events have settled. The spaces after each argument end the escaped names
// that the netlist uses.
`define SCAN_RESET_NET(net, name, pins) \
  initial reset_nets = reset_nets + 1; \
  initial reset_pins = reset_pins + pins; \
  always @(posedge checking) if ( net !== 1'b1) reset_fault(name, net , 1'b0); \
  always @( net ) if (checking) reset_fault(name, net , 1'b1);

`define SCAN_CLOCK_GATE(cell, name) \
  initial clock_gates = clock_gates + 1; \
  always @( cell .GCLK or cell .CLK) if (checking) begin \
    #0.01; \
    if ( cell .GCLK !== cell .CLK) gate_fault(name, cell .GCLK, cell .CLK); \
  end

module scan_shift_tb;

  localparam integer CHAINS = 24;
  localparam integer MAX_CYCLES = 1000;
  localparam integer COMPARED = 300;          // bits compared on the longest chain
  localparam real    HALF_PERIOD = 25.0;      // 20 MHz test clock

  // TEST CLOCK AND PORTS
  reg               test_clock = 1'b0;
  reg               por_n = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire              pkt_ready;
  wire [7:0]        pkt_space;
  wire [39:0]       ftx0_data;
  wire [39:0]       ftx1_data;
  wire              hreadyout;
  wire              hresp;
  wire [31:0]       hrdata;
  wire              irq;
  wire [1:0]        seq_lane_en;
  wire              seq_half_rate;
  wire              seq_asleep;

  always #(HALF_PERIOD) test_clock = ~test_clock;

  lpm_rtb dut (
    .clk_core     (test_clock),
    .pkt_valid    (1'b0),
    .pkt_ready    (pkt_ready),
    .pkt_data     (64'h0),
    .pkt_sop      (1'b0),
    .pkt_eop      (1'b0),
    .pkt_stream   (3'd0),
    .pkt_space    (pkt_space),
    .clk_ftx      (test_clock),
    .ftx0_data    (ftx0_data),
    .ftx1_data    (ftx1_data),
    .clk_bcr0     (test_clock),
    .clk_bcr1     (test_clock),
    .bcr0_sym     (10'h0),
    .bcr1_sym     (10'h0),
    .hclk         (test_clock),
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
    .clk_aon      (test_clock),
    .por_n        (por_n),
    .seq_wake     (1'b0),
    .seq_lock     (2'b00),
    .seq_lane_en  (seq_lane_en),
    .seq_half_rate(seq_half_rate),
    .seq_asleep   (seq_asleep),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RESET PIN AND CLOCK GATE FAULTS
  reg     checking = 1'b0;
  integer reset_nets = 0;
  integer reset_pins = 0;
  integer reset_faults = 0;
  integer clock_gates = 0;
  integer gate_faults = 0;

  task reset_fault;
    input [8*96-1:0] name;
    input            value;
    input            changed;
    begin
      reset_faults = reset_faults + 1;
      if (reset_faults <= 10) begin
        if (changed) $display("%0.3f ns ERROR reset net %0s changed to %b during shift", $realtime, name, value);
        else $display("%0.3f ns ERROR reset net %0s is %b after por_n rose", $realtime, name, value);
      end
    end
  endtask

  task gate_fault;
    input [8*96-1:0] name;
    input            gated;
    input            source;
    begin
      gate_faults = gate_faults + 1;
      if (gate_faults <= 10)
        $display("%0.3f ns ERROR clock gate %0s GCLK is %b, its CLK %b", $realtime, name, gated, source);
    end
  endtask

  `include "monitors.svh"

  // CHAIN TABLE
  // chains.txt, from the same trace, gives each chain's length and domain,
  // the scan flops on no chain and the longest chain allowed. A chain that
  // could not be traced has length 0.
  integer       length [0:CHAINS-1];
  reg [8*8-1:0] domain [0:CHAINS-1];
  integer       chains_read = 0;
  integer       off_chain = -1;
  integer       limit = 0;

  task read_chains;
    reg [8*256-1:0] path;
    reg [8*16-1:0]  kind;
    reg [8*8-1:0]   name;
    integer         file;
    integer         fields;
    integer         index;
    integer         value;
    begin
      for (index = 0; index < CHAINS; index = index + 1) length[index] = 0;
      if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("ERROR cannot open the chain table %0s", path);
      end else begin
        while (!$feof(file)) begin
          fields = $fscanf(file, "%s %d %d %s\n", kind, index, value, name);
          if (fields == 4 && kind == "chain" && index >= 0 && index < CHAINS) begin
            length[index] = value;
            domain[index] = name;
            chains_read = chains_read + 1;
          end else if (fields == 4 && kind == "off_chain") begin
            off_chain = value;
          end else if (fields == 4 && kind == "limit") begin
            limit = value;
          end else begin
            $display("ERROR unreadable line in the chain table %0s", path);
            chains_read = -CHAINS;
          end
        end
        $fclose(file);
      end
    end
  endtask

  // PATTERNS
  // Each chain gets its own PRBS-15 sequence (x^15 + x^14 + 1), so a chain
  // that reaches another chain's port shows the wrong sequence.
  reg [14:0] lfsr [0:CHAINS-1];
  reg        sent [0:CHAINS-1][0:MAX_CYCLES-1];
  integer    compared [0:CHAINS-1];
  integer    wrong [0:CHAINS-1];
  integer    unknown [0:CHAINS-1];
  integer    first_wrong [0:CHAINS-1];

  task shift_cycle;
    input integer cycle;
    integer chain;
    integer delay;
    reg     expected;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        delay = length[chain];
        if (delay > 0 && cycle >= delay) begin
          expected = sent[chain][cycle - delay];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain] = unknown[chain] + 1;
            else wrong[chain] = wrong[chain] + 1;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
        sent[chain][cycle] = lfsr[chain][14];
        scan_in[chain] = lfsr[chain][14];
        lfsr[chain] = {lfsr[chain][13:0], lfsr[chain][14] ^ lfsr[chain][13]};
      end
    end
  endtask

  // SEQUENCE
  // Shift mode is set from the start. por_n is held low for four test clock
  // cycles and released at a falling edge. From then on scan_in changes at
  // each falling edge, after scan_out has been sampled.
  integer passed = 0;
  integer failed = 0;
  integer cycle;
  integer chain;
  integer longest;
  integer shift_cycles;

  initial begin
    read_chains;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > longest && length[chain] <= limit) longest = length[chain];
    shift_cycles = longest + COMPARED;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 15'h1D3 * (chain + 1) | 15'h1;
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    repeat (4) @(negedge test_clock);
    por_n = 1'b1;
    #1.0;
    checking = 1'b1;
    for (cycle = 0; cycle < shift_cycles && cycle < MAX_CYCLES; cycle = cycle + 1) begin
      @(negedge test_clock);
      shift_cycle(cycle);
    end
    @(negedge test_clock);
    checking = 1'b0;

    // Results
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > 0 && length[chain] <= limit && wrong[chain] == 0 && unknown[chain] == 0
          && compared[chain] == shift_cycles - length[chain]) begin
        passed = passed + 1;
        $display("chain %2d %-5s %4d flops  pass  %0d bits compared", chain, domain[chain], length[chain],
                 compared[chain]);
      end else begin
        failed = failed + 1;
        if (length[chain] == 0)
          $display("chain %2d %-5s    - flops  FAIL  no path from scan_in[%0d] to scan_out[%0d]", chain, domain[chain],
                   chain, chain);
        else if (length[chain] > limit)
          $display("chain %2d %-5s %4d flops  FAIL  longer than %0d", chain, domain[chain], length[chain], limit);
        else
          $display("chain %2d %-5s %4d flops  FAIL  %0d of %0d bits wrong, %0d unknown, first at shift cycle %0d",
                   chain, domain[chain], length[chain], wrong[chain], compared[chain], unknown[chain],
                   first_wrong[chain]);
      end
    end

    if (chains_read == CHAINS && off_chain == 0) begin
      passed = passed + 1;
      $display("chain table        pass  %0d chains, every scan flop on one", CHAINS);
    end else begin
      failed = failed + 1;
      $display("chain table        FAIL  %0d of %0d chains read, %0d scan flops on no chain", chains_read, CHAINS,
               off_chain);
    end

    if (reset_nets > 0 && reset_faults == 0) begin
      passed = passed + 1;
      $display("reset and set pins pass  %0d pins on %0d nets high and still after por_n", reset_pins, reset_nets);
    end else begin
      failed = failed + 1;
      $display("reset and set pins FAIL  %0d faults on %0d nets", reset_faults, reset_nets);
    end

    if (clock_gates > 0 && gate_faults == 0) begin
      passed = passed + 1;
      $display("clock gates        pass  %0d gates follow their source clock", clock_gates);
    end else begin
      failed = failed + 1;
      $display("clock gates        FAIL  %0d differences on %0d gates", gate_faults, clock_gates);
    end

    $display("SUMMARY scan-shift: %0d chains, longest %0d flops, %0d shift cycles at 20 MHz", CHAINS, longest,
             shift_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
