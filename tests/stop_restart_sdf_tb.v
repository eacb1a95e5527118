`timescale 1ns / 1ps

// PROBES
// probes.vh, written with the netlist and the SDF, names each root gate cell
// and the clock pins chosen behind it: the nearest and the farthest register
// and, behind the core gate, a macro.
`include "probes.vh"

module stop_restart_sdf_tb;

  localparam [11:0] REG_CMD = 12'h008;
  localparam [11:0] REG_IDLE_TIME = 12'h00C;
  localparam [11:0] REG_TRAIN_CFG = 12'h010;
  localparam [11:0] REG_STATUS = 12'h020;

  // Short idle time and training attempts, as in the zero-delay check
  localparam [31:0] IDLE_TIME = 32'd12;
  localparam [31:0] TRAIN_CFG = 32'h0004_3218;    // settle 4, 3 link tries, 2 full-rate tries, 24 cycles

  integer seed = 1;
  integer sleep_cycles = 10;
  real    limit_ns = 3_000_000.0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("cycles=%d", sleep_cycles)) ;
    if ($value$plusargs("limit_ns=%f", limit_ns)) ;
  end

  // RESULTS
  integer passed = 0;
  integer failed = 0;
  integer problems = 0;

  task problem(input [8*160-1:0] text);
    begin
      problems = problems + 1;
      if (problems <= 40) $display("%0.3f ns ERROR %0s", $realtime, text);
    end
  endtask

  task result(input [8*32-1:0] name, input ok, input [8*160-1:0] detail);
    begin
      if (ok) passed = passed + 1;
      else failed = failed + 1;
      $display("%-28s %s  %0s", name, ok ? "pass" : "FAIL", detail);
      $fflush;
    end
  endtask

  // SDF
  initial begin
`ifdef SDF_FILE
    $display("SDF annotation start");
    $fflush;
    $sdf_annotate(`SDF_FILE, dut);
    $display("SDF annotation finished");
    $fflush;
`else
    $display("SDF annotation not run: SDF_FILE is not defined");
`endif
  end

  // CLOCKS
  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg clk_aon = 1'b0;

  initial begin
    #(1.0 + ({$random(seed)} % 900) / 100.0);
    forever #6.0 clk_core = ~clk_core;
  end

  initial begin
    #(1.0 + ({$random(seed)} % 900) / 100.0);
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #(1.0 + ({$random(seed)} % 4900) / 10.0);
    forever #250.0 clk_aon = ~clk_aon;
  end

  // DUT
  reg         por_n = 1'b0;
  reg         seq_wake = 1'b0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'h000;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [31:0] hwdata = 32'h0;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        irq;
  wire        clk_ftx;
  wire        clk_bcr0;
  wire        clk_bcr1;
  wire [39:0] ftx0_data;
  wire [39:0] ftx1_data;
  wire [9:0]  bcr0_sym;
  wire [9:0]  bcr1_sym;
  wire [1:0]  seq_lock;
  wire [1:0]  seq_lane_en;
  wire        seq_half_rate;
  wire        seq_asleep;
  wire        pkt_ready;
  wire [7:0]  pkt_space;
  wire [23:0] scan_out;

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
    .bcr0_sym     (bcr0_sym),
    .bcr1_sym     (bcr1_sym),
    .hclk         (hclk),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .clk_aon      (clk_aon),
    .por_n        (por_n),
    .seq_wake     (seq_wake),
    .seq_lock     (seq_lock),
    .seq_lane_en  (seq_lane_en),
    .seq_half_rate(seq_half_rate),
    .seq_asleep   (seq_asleep),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (24'h0),
    .scan_out     (scan_out)
  );

  sdf_phy u_phy (
    .seq_lane_en  (seq_lane_en),
    .seq_half_rate(seq_half_rate),
    .clk_ftx      (clk_ftx),
    .clk_bcr0     (clk_bcr0),
    .clk_bcr1     (clk_bcr1),
    .seq_lock     (seq_lock)
  );

  sdf_far_end u_far0 (
    .clk_ftx  (clk_ftx),
    .ftx_data (ftx0_data),
    .clk_bcr  (clk_bcr0),
    .bcr_sym  (bcr0_sym),
    .lane_en  (seq_lane_en[0]),
    .half_rate(seq_half_rate)
  );

  sdf_far_end u_far1 (
    .clk_ftx  (clk_ftx),
    .ftx_data (ftx1_data),
    .clk_bcr  (clk_bcr1),
    .bcr_sym  (bcr1_sym),
    .lane_en  (seq_lane_en[1]),
    .half_rate(seq_half_rate)
  );

  // SOURCE PHASES
  // The clk_ftx rate in use is taken from the width of each source pulse,
  // as in the zero-delay check.
  reg [31:0] ftx_phase_ps = 32'd6666;
  realtime   ftx_rise = 0.0;

  always @(posedge clk_ftx) ftx_rise = $realtime;
  always @(negedge clk_ftx) ftx_phase_ps = $realtime - ftx_rise > 10.0 ? 32'd13333 : 32'd6666;

  // PULSE MONITORS
  wire core_gclk = `CORE_GATE.GCLK;
  wire ftx0_gclk = `FTX0_GATE.GCLK;
  wire ftx1_gclk = `FTX1_GATE.GCLK;

  sdf_pulse_monitor #(.NAME("clk_core gate")) u_core_gate (core_gclk, 32'd6000, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_core leaf 0")) u_core_leaf0 (`CORE_LEAF_0, 32'd6000, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_core leaf 1")) u_core_leaf1 (`CORE_LEAF_1, 32'd6000, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_core leaf 2")) u_core_leaf2 (`CORE_LEAF_2, 32'd6000, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_ftx gate 0")) u_ftx0_gate (ftx0_gclk, ftx_phase_ps, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_ftx gate 0 leaf 0")) u_ftx0_leaf0 (`FTX0_LEAF_0, ftx_phase_ps, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_ftx gate 0 leaf 1")) u_ftx0_leaf1 (`FTX0_LEAF_1, ftx_phase_ps, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_ftx gate 1")) u_ftx1_gate (ftx1_gclk, ftx_phase_ps, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_ftx gate 1 leaf 0")) u_ftx1_leaf0 (`FTX1_LEAF_0, ftx_phase_ps, seq_asleep, por_n);
  sdf_pulse_monitor #(.NAME("clk_ftx gate 1 leaf 1")) u_ftx1_leaf1 (`FTX1_LEAF_1, ftx_phase_ps, seq_asleep, por_n);

  initial begin
    $display("probe clk_core leaf 0: %0s", `CORE_LEAF_0_NAME);
    $display("probe clk_core leaf 1: %0s", `CORE_LEAF_1_NAME);
    $display("probe clk_core leaf 2: %0s", `CORE_LEAF_2_NAME);
    $display("probe clk_ftx gate 0 leaf 0: %0s", `FTX0_LEAF_0_NAME);
    $display("probe clk_ftx gate 0 leaf 1: %0s", `FTX0_LEAF_1_NAME);
    $display("probe clk_ftx gate 1 leaf 0: %0s", `FTX1_LEAF_0_NAME);
    $display("probe clk_ftx gate 1 leaf 1: %0s", `FTX1_LEAF_1_NAME);
  end

  // AHB-LITE MASTER
  // Inputs change on the falling edge of hclk and outputs are read 1 ns
  // before the rising edge that ends the data phase.
  task ahb_access(input write, input [11:0] address, input [31:0] wdata, output [31:0] rdata);
    integer             waits;
    reg                 done;
    reg [8*160-1:0]     text;
    begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = write;
      haddr = address;
      hsize = 3'd2;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      hwdata = wdata;
      done = 1'b0;
      for (waits = 0; waits < 8 && !done; waits = waits + 1) begin
        #9.0;
        if (hreadyout === 1'b1) done = 1'b1;
        else @(negedge hclk);
      end
      if (!done || hresp !== 1'b0) begin
        $sformat(text, "AHB access to 0x%03h: hreadyout %b hresp %b", address, hreadyout, hresp);
        problem(text);
      end
      rdata = hrdata;
    end
  endtask

  task reg_write(input [11:0] address, input [31:0] data);
    reg [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task reg_read(input [11:0] address, output [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
  endtask

  // SEQUENCE STEPS
  task wait_links_up(input half_rate, input real timeout_ns, output ok);
    reg [31:0] status;
    realtime   start;
    begin
      start = $realtime;
      ok = 1'b0;
      while (!ok && $realtime - start < timeout_ns) begin
        reg_read(REG_STATUS, status);
        if (status[1:0] === 2'b11 && status[4] === half_rate && seq_half_rate === half_rate
            && u_far0.in_data_mode && u_far1.in_data_mode)
          ok = 1'b1;
        else
          #1000.0;
      end
    end
  endtask

  task wait_asleep(input real timeout_ns, output ok);
    realtime start;
    begin
      start = $realtime;
      while (seq_asleep !== 1'b1 && $realtime - start < timeout_ns) #100.0;
      ok = seq_asleep === 1'b1;
    end
  endtask

  // MAIN SEQUENCE
  // Cycles 1, 5 and 9 run at half rate, because far end 0 reports no
  // full-rate capability from their wake to the next one. The wakes
  // alternate between seq_wake and CMD.wake. The last step retrains both
  // links without sleep, back to full rate, so the ftx gates close and open
  // again while clk_ftx runs.
  integer  cycle;
  reg      ok;
  reg      half_rate;
  realtime entry_start;
  realtime asleep_time;
  reg [8*32-1:0]  name;
  reg [8*160-1:0] detail;

  initial begin
    #(1000.0 + ({$random(seed)} % 200));
    por_n = 1'b1;
    wait_links_up(1'b0, 200_000.0, ok);
    result("power-on wake", ok, ok ? "both links up at full rate" : "links not up");
    reg_write(REG_IDLE_TIME, IDLE_TIME);
    reg_write(REG_TRAIN_CFG, TRAIN_CFG);

    for (cycle = 0; cycle < sleep_cycles; cycle = cycle + 1) begin
      entry_start = $realtime;
      wait_asleep(400_000.0, ok);
      $sformat(name, "cycle %0d", cycle);
      if (!ok) begin
        result(name, 1'b0, "never asleep");
      end else begin
        asleep_time = $realtime;
        #(500 + {$random(seed)} % 4500);
        half_rate = cycle % 4 == 1;
        u_far0.full_rate_capable = !half_rate;
        if (cycle % 2 == 0) begin
          seq_wake = 1'b1;
          #1200.0;
          seq_wake = 1'b0;
        end else begin
          reg_write(REG_CMD, 32'h1);
        end
        wait_links_up(half_rate, 400_000.0, ok);
        $sformat(detail, "asleep after %0.1f us, woken by %0s, %0s rate%0s", (asleep_time - entry_start) / 1000.0,
                 cycle % 2 == 0 ? "seq_wake" : "CMD.wake", half_rate ? "half" : "full", ok ? "" : ", links not up");
        result(name, ok, detail);
      end
    end

    u_far0.full_rate_capable = 1'b1;
    reg_write(REG_CMD, 32'h2);
    wait_links_up(1'b0, 400_000.0, ok);
    result("retrain", ok, ok ? "both links up at full rate" : "links not up");
    #2000.0;

    u_core_gate.report;
    u_core_leaf0.report;
    u_core_leaf1.report;
    u_core_leaf2.report;
    u_ftx0_gate.report;
    u_ftx0_leaf0.report;
    u_ftx0_leaf1.report;
    u_ftx1_gate.report;
    u_ftx1_leaf0.report;
    u_ftx1_leaf1.report;
    $sformat(detail, "%0d and %0d sent", u_far0.replies, u_far1.replies);
    result("far-end training replies", u_far0.replies > 0 && u_far1.replies > 0, detail);

    $display("SUMMARY stop-restart-sdf: %0d sleep cycles and one retrain, %0d problems, %0.1f us simulated",
             sleep_cycles, problems, $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1;
    #(limit_ns);
    $display("%0.1f ns run limit reached", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

// PULSE MONITOR
// Every phase of the probed clock is measured from edge to edge and must not
// be shorter than the source phase by more than SHORT_MARGIN. The margin
// takes in the difference between the rise and fall delays of the path from
// the clock port, which widens one phase and narrows the other.
module sdf_pulse_monitor #(
  parameter NAME = "clock",
  parameter real SHORT_MARGIN = 0.5
) (
  input        clock,
  input [31:0] phase_ps,
  input        asleep,
  input        por_n
);

  integer  pulses = 0;
  integer  short_phases = 0;
  integer  unknown_levels = 0;
  integer  asleep_pulses = 0;
  real     shortest_high = 1.0e9;
  real     shortest_low = 1.0e9;
  reg      level = 1'b0;
  realtime last_edge = -1.0;
  real     width;
  real     minimum;
  reg [8*160-1:0] text;

  always @(clock) begin
    if (clock !== 1'b0 && clock !== 1'b1) begin
      if (por_n === 1'b1) begin
        unknown_levels = unknown_levels + 1;
        $sformat(text, "%0s is %b", NAME, clock);
        stop_restart_sdf_tb.problem(text);
      end
    end else if (clock !== level) begin
      width = $realtime - last_edge;
      minimum = phase_ps / 1000.0 - SHORT_MARGIN;
      if (last_edge >= 0.0) begin
        if (level && width < shortest_high) shortest_high = width;
        if (!level && width < shortest_low) shortest_low = width;
        if (width < minimum) begin
          short_phases = short_phases + 1;
          $sformat(text, "%0s %0s phase of %0.3f ns, source phase %0.3f ns", NAME, level ? "high" : "low", width,
                   phase_ps / 1000.0);
          stop_restart_sdf_tb.problem(text);
        end
      end
      if (clock === 1'b1) pulses = pulses + 1;
      if (clock === 1'b1 && asleep === 1'b1 && por_n === 1'b1) begin
        asleep_pulses = asleep_pulses + 1;
        $sformat(text, "%0s pulse while seq_asleep is high", NAME);
        stop_restart_sdf_tb.problem(text);
      end
      level = clock;
      last_edge = $realtime;
    end
  end

  task report;
    reg [8*32-1:0]  label;
    reg [8*160-1:0] detail;
    begin
      $sformat(label, "%0s pulses", NAME);
      $sformat(detail, "%0d pulses, %0d while asleep, %0d short phases, %0d unknown, shortest high %0.3f ns, low %0.3f ns",
               pulses, asleep_pulses, short_phases, unknown_levels, shortest_high, shortest_low);
      stop_restart_sdf_tb.result(label, pulses > 0 && short_phases == 0 && unknown_levels == 0 && asleep_pulses == 0,
                                 detail);
    end
  endtask

endmodule

// PHY
// Lanes, lock and clocks as the zero-delay check's PHY model makes them.
// clk_ftx is held low for 300 ns when seq_half_rate changes, and each
// clk_bcr runs while its lane is on.
module sdf_phy (
  input      [1:0] seq_lane_en,
  input            seq_half_rate,
  output reg       clk_ftx,
  output reg       clk_bcr0,
  output reg       clk_bcr1,
  output reg [1:0] seq_lock
);

  realtime lock_delay = 1000.0;
  realtime rate_settle = 300.0;
  reg      half;

  initial begin
    clk_ftx = 1'b0;
    half = 1'b0;
    forever begin
      if ((seq_half_rate === 1'b1) != half) begin
        #(rate_settle);
        half = seq_half_rate === 1'b1;
      end
      if (half) begin
        #13.333 clk_ftx = 1'b1;
        #13.334 clk_ftx = 1'b0;
      end else begin
        #6.666 clk_ftx = 1'b1;
        #6.667 clk_ftx = 1'b0;
      end
    end
  end

  initial begin
    clk_bcr0 = 1'b0;
    forever begin
      wait (seq_lane_en[0] === 1'b1);
      #40.0;
      if (seq_lane_en[0] === 1'b1) begin
        clk_bcr0 = 1'b1;
        #40.0 clk_bcr0 = 1'b0;
      end
    end
  end

  initial begin
    clk_bcr1 = 1'b0;
    forever begin
      wait (seq_lane_en[1] === 1'b1);
      #40.0;
      if (seq_lane_en[1] === 1'b1) begin
        clk_bcr1 = 1'b1;
        #40.0 clk_bcr1 = 1'b0;
      end
    end
  end

  // A lane that turns off within the lock delay starts the delay again
  integer lane_changes0 = 0;
  integer lane_changes1 = 0;
  integer lane_seen0;
  integer lane_seen1;

  initial seq_lock = 2'b00;

  always @(seq_lane_en[0]) begin
    lane_changes0 = lane_changes0 + 1;
    if (seq_lane_en[0] !== 1'b1) seq_lock[0] = 1'b0;
  end

  always @(seq_lane_en[1]) begin
    lane_changes1 = lane_changes1 + 1;
    if (seq_lane_en[1] !== 1'b1) seq_lock[1] = 1'b0;
  end

  initial forever begin
    wait (seq_lane_en[0] === 1'b1);
    lane_seen0 = lane_changes0;
    #(lock_delay);
    if (lane_changes0 == lane_seen0) begin
      seq_lock[0] = 1'b1;
      wait (seq_lane_en[0] !== 1'b1);
    end
  end

  initial forever begin
    wait (seq_lane_en[1] === 1'b1);
    lane_seen1 = lane_changes1;
    #(lock_delay);
    if (lane_changes1 == lane_seen1) begin
      seq_lock[1] = 1'b1;
      wait (seq_lane_en[1] !== 1'b1);
    end
  end

endmodule

// FAR END
// Training only: the forward link is watched for training and idle words,
// and the back channel sends K28.5 and, while training words arrive, a
// training reply every REPLY_GAP symbols. Packets are not decoded.
module sdf_far_end (
  input            clk_ftx,
  input     [39:0] ftx_data,
  input            clk_bcr,
  output reg [9:0] bcr_sym,
  input            lane_en,
  input            half_rate
);

  localparam [7:0] CODE_COMMA = 8'hBC;     // K28.5
  localparam [7:0] CODE_START = 8'hFB;     // K27.7
  localparam [7:0] CODE_END = 8'hFD;       // K29.7
  localparam [7:0] CODE_TRAIN = 8'h4A;     // D10.2
  localparam [7:0] MESSAGE_TRAIN = 8'h03;
  localparam integer REPLY_GAP = 16;

  reg full_rate_capable = 1'b1;
  reg in_data_mode = 1'b0;
  reg training_seen = 1'b0;
  integer replies = 0;

  // 8B/10B ENCODER
  // Tables as in the standard, bit a leftmost, for a negative running
  // disparity. Each result is {running disparity after, symbol with bit a
  // in bit 0}.
  function [5:0] code_6b(input [4:0] x, input k28);
    if (k28) code_6b = 6'b001111;
    else
      case (x)
        5'd0:  code_6b = 6'b100111;
        5'd1:  code_6b = 6'b011101;
        5'd2:  code_6b = 6'b101101;
        5'd3:  code_6b = 6'b110001;
        5'd4:  code_6b = 6'b110101;
        5'd5:  code_6b = 6'b101001;
        5'd6:  code_6b = 6'b011001;
        5'd7:  code_6b = 6'b111000;
        5'd8:  code_6b = 6'b111001;
        5'd9:  code_6b = 6'b100101;
        5'd10: code_6b = 6'b010101;
        5'd11: code_6b = 6'b110100;
        5'd12: code_6b = 6'b001101;
        5'd13: code_6b = 6'b101100;
        5'd14: code_6b = 6'b011100;
        5'd15: code_6b = 6'b010111;
        5'd16: code_6b = 6'b011011;
        5'd17: code_6b = 6'b100011;
        5'd18: code_6b = 6'b010011;
        5'd19: code_6b = 6'b110010;
        5'd20: code_6b = 6'b001011;
        5'd21: code_6b = 6'b101010;
        5'd22: code_6b = 6'b011010;
        5'd23: code_6b = 6'b111010;
        5'd24: code_6b = 6'b110011;
        5'd25: code_6b = 6'b100110;
        5'd26: code_6b = 6'b010110;
        5'd27: code_6b = 6'b110110;
        5'd28: code_6b = 6'b001110;
        5'd29: code_6b = 6'b101110;
        5'd30: code_6b = 6'b011110;
        default: code_6b = 6'b101011;
      endcase
  endfunction

  function [3:0] code_4b(input [2:0] y, input k, input alternate);
    if (k)
      case (y)
        3'd0: code_4b = 4'b1011;
        3'd1: code_4b = 4'b0110;
        3'd2: code_4b = 4'b1010;
        3'd3: code_4b = 4'b1100;
        3'd4: code_4b = 4'b1101;
        3'd5: code_4b = 4'b0101;
        3'd6: code_4b = 4'b1001;
        default: code_4b = 4'b0111;
      endcase
    else
      case (y)
        3'd0: code_4b = 4'b1011;
        3'd1: code_4b = 4'b1001;
        3'd2: code_4b = 4'b0101;
        3'd3: code_4b = 4'b1100;
        3'd4: code_4b = 4'b1101;
        3'd5: code_4b = 4'b1010;
        3'd6: code_4b = 4'b0110;
        default: code_4b = alternate ? 4'b0111 : 4'b1110;
      endcase
  endfunction

  function integer ones6(input [5:0] bits);
    ones6 = bits[0] + bits[1] + bits[2] + bits[3] + bits[4] + bits[5];
  endfunction

  function integer ones4(input [3:0] bits);
    ones4 = bits[0] + bits[1] + bits[2] + bits[3];
  endfunction

  function [9:0] reverse10(input [9:0] bits);
    integer i;
    for (i = 0; i < 10; i = i + 1) reverse10[i] = bits[9 - i];
  endfunction

  function [10:0] encode(input [7:0] value, input k, input positive);
    reg [5:0] block6;
    reg [3:0] block4;
    reg       middle;
    reg       alternate;
    reg       after;
    begin
      block6 = code_6b(value[4:0], k && value[4:0] == 5'd28);
      if (positive && (ones6(block6) != 3 || block6 == 6'b111000)) block6 = ~block6;
      middle = positive;
      if (ones6(block6) != 3) middle = !positive;
      alternate = (!middle && (value[4:0] == 5'd17 || value[4:0] == 5'd18 || value[4:0] == 5'd20))
               || (middle && (value[4:0] == 5'd11 || value[4:0] == 5'd13 || value[4:0] == 5'd14));
      block4 = code_4b(value[7:5], k, alternate);
      if (middle && (ones4(block4) != 2 || block4 == 4'b1100 || k)) block4 = ~block4;
      after = middle;
      if (ones4(block4) > 2) after = 1'b1;
      else if (ones4(block4) < 2) after = 1'b0;
      encode = {after, reverse10({block6, block4})};
    end
  endfunction

  function [15:0] crc16_byte(input [15:0] crc, input [7:0] data);
    integer i;
    begin
      crc16_byte = crc ^ {data, 8'h00};
      for (i = 0; i < 8; i = i + 1)
        crc16_byte = crc16_byte[15] ? (crc16_byte << 1) ^ 16'h1021 : crc16_byte << 1;
    end
  endfunction

  // FORWARD CHANNEL
  // ftx_data is sampled on the rising edge of clk_ftx at the port, which
  // takes the word launched by the edge before. The word must have settled
  // within one period after the delays of the gated clock tree and the
  // output path.
  wire [9:0] comma_negative = encode(CODE_COMMA, 1'b1, 1'b0);
  wire [9:0] comma_positive = encode(CODE_COMMA, 1'b1, 1'b1);
  wire [9:0] train_symbol = encode(CODE_TRAIN, 1'b0, 1'b0);

  function is_comma(input [9:0] symbol);
    is_comma = symbol == comma_negative || symbol == comma_positive;
  endfunction

  localparam FORWARD_WAIT = 2'd0;
  localparam FORWARD_TRAIN = 2'd1;
  localparam FORWARD_DATA = 2'd2;

  reg [1:0] forward_state = FORWARD_WAIT;
  integer   train_run = 0;
  reg       training;
  reg       idle;

  always @(posedge clk_ftx) begin
    training = is_comma(ftx_data[9:0]) && ftx_data[19:10] == train_symbol;
    idle = is_comma(ftx_data[9:0]) && is_comma(ftx_data[19:10]) && is_comma(ftx_data[29:20])
        && is_comma(ftx_data[39:30]);
    if (lane_en !== 1'b1) begin
      forward_state = FORWARD_WAIT;
      train_run = 0;
    end else if (training) begin
      if (forward_state == FORWARD_DATA) forward_state = FORWARD_WAIT;
      train_run = train_run + 1;
      if (train_run >= 4) forward_state = FORWARD_TRAIN;
    end else if (forward_state != FORWARD_DATA) begin
      forward_state = forward_state == FORWARD_TRAIN && idle ? FORWARD_DATA : FORWARD_WAIT;
      train_run = 0;
    end
    in_data_mode = forward_state == FORWARD_DATA;
    training_seen = forward_state == FORWARD_TRAIN;
  end

  // BACK CHANNEL
  // Symbols change on the falling edge, half a period from the sampling
  // edge. A stopped clock abandons the frame in progress.
  reg [7:0]  frame_bytes [0:6];
  integer    frame_index = 7;
  integer    gap = REPLY_GAP;
  reg        positive = 1'b1;
  realtime   last_back_edge = 0.0;
  reg [15:0] crc;
  reg [10:0] coded;
  reg [7:0]  value;

  initial bcr_sym = encode(CODE_COMMA, 1'b1, 1'b0);

  always @(negedge clk_bcr) begin
    if ($realtime - last_back_edge > 200.0) begin
      frame_index = 7;
      gap = REPLY_GAP;
    end
    last_back_edge = $realtime;

    if (frame_index >= 7) begin
      if (gap > 0) begin
        gap = gap - 1;
      end else if (lane_en === 1'b1 && training_seen) begin
        crc = crc16_byte(crc16_byte(crc16_byte(16'hFFFF, MESSAGE_TRAIN), {7'b0, full_rate_capable}), 8'h00);
        frame_bytes[0] = CODE_START;
        frame_bytes[1] = MESSAGE_TRAIN;
        frame_bytes[2] = {7'b0, full_rate_capable};
        frame_bytes[3] = 8'h00;
        frame_bytes[4] = crc[15:8];
        frame_bytes[5] = crc[7:0];
        frame_bytes[6] = CODE_END;
        frame_index = 0;
        gap = REPLY_GAP;
        replies = replies + 1;
      end
    end

    value = frame_index < 7 ? frame_bytes[frame_index] : CODE_COMMA;
    coded = encode(value, frame_index == 0 || frame_index == 6 || frame_index >= 7, positive);
    positive = coded[10];
    bcr_sym <= coded[9:0];
    if (frame_index < 7) frame_index = frame_index + 1;
  end

endmodule
