`timescale 1ns / 1ps

// GATE OUTPUT PROBES
// The RTL paths are the default. A flat netlist keeps the gate instances
// under escaped names, so GATE_NETLIST selects the GCLK pins of those cells.
`ifdef GATE_NETLIST
`ifndef CORE_GCLK
`define CORE_GCLK dut.\u_clocks.u_core_gate.u_cell .GCLK
`endif
`ifndef FTX0_GCLK
`define FTX0_GCLK dut.\u_clocks.u_ftx0_gate.u_cell .GCLK
`endif
`ifndef FTX1_GCLK
`define FTX1_GCLK dut.\u_clocks.u_ftx1_gate.u_cell .GCLK
`endif
`else
`ifndef CORE_GCLK
`define CORE_GCLK dut.u_clocks.clk_core_g
`endif
`ifndef FTX0_GCLK
`define FTX0_GCLK dut.u_clocks.clk_ftx_g[0]
`endif
`ifndef FTX1_GCLK
`define FTX1_GCLK dut.u_clocks.clk_ftx_g[1]
`endif
`endif

module stop_restart_tb;

  typedef lpm_tb_codec_pkg::frame_t frame_t;

  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_IDLE_TIME = 12'h00C;
  localparam logic [11:0] REG_TRAIN_CFG = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h020;

  localparam int  SLEEP_CYCLES = 10;
  localparam real CORE_PHASE = 6.0;
  localparam real FTX_PHASE_FULL = 6.6665;         // half of 13.333 ns
  localparam real FTX_PHASE_HALF = 13.3335;
  localparam real TOLERANCE = 0.001;

  // Short idle time and training attempts keep the run to seconds.
  localparam logic [31:0] IDLE_TIME = 32'd12;
  localparam logic [31:0] TRAIN_CFG = 32'h0004_3218;  // settle 4, 3 link tries, 2 full-rate tries, 24 cycles

  // CLOCKS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic clk_aon = 1'b0;
  logic clk_ftx;
  logic clk_bcr0;
  logic clk_bcr1;

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(real'($urandom_range(999, 0)) / 100.0);
    forever #(CORE_PHASE) clk_core = ~clk_core;
  end

  initial begin
    #(real'($urandom_range(997, 3)) / 100.0);
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #(real'($urandom_range(4999, 1)) / 10.0);
    forever #250.0 clk_aon = ~clk_aon;
  end

  // DUT PORTS
  logic        pkt_valid = 1'b0;
  logic        pkt_ready;
  logic [63:0] pkt_data = '0;
  logic        pkt_sop = 1'b0;
  logic        pkt_eop = 1'b0;
  logic [2:0]  pkt_stream = '0;
  logic [7:0]  pkt_space;
  logic [39:0] ftx0_data;
  logic [39:0] ftx1_data;
  logic [9:0]  bcr0_sym;
  logic [9:0]  bcr1_sym;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        por_n = 1'b0;
  logic        seq_wake = 1'b0;
  logic [1:0]  seq_lock;
  logic [1:0]  seq_lane_en;
  logic        seq_half_rate;
  logic        seq_asleep;
  logic [lpm_pkg::SCAN_CHAINS-1:0] scan_out;

  lpm_rtb dut (
    .clk_core     (clk_core),
    .pkt_valid    (pkt_valid),
    .pkt_ready    (pkt_ready),
    .pkt_data     (pkt_data),
    .pkt_sop      (pkt_sop),
    .pkt_eop      (pkt_eop),
    .pkt_stream   (pkt_stream),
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
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  lpm_phy u_phy (
    .seq_lane_en  (seq_lane_en),
    .seq_half_rate(seq_half_rate),
    .clk_ftx      (clk_ftx),
    .clk_bcr0     (clk_bcr0),
    .clk_bcr1     (clk_bcr1),
    .seq_lock     (seq_lock)
  );

  lpm_far_end #(.LINK(0)) u_far0 (
    .clk_ftx  (clk_ftx),
    .ftx_data (ftx0_data),
    .clk_bcr  (clk_bcr0),
    .bcr_sym  (bcr0_sym),
    .lane_en  (seq_lane_en[0]),
    .half_rate(seq_half_rate)
  );

  lpm_far_end #(.LINK(1)) u_far1 (
    .clk_ftx  (clk_ftx),
    .ftx_data (ftx1_data),
    .clk_bcr  (clk_bcr1),
    .bcr_sym  (bcr1_sym),
    .lane_en  (seq_lane_en[1]),
    .half_rate(seq_half_rate)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;
  int problems = 0;

  function automatic void problem(string text);
    problems++;
    if (problems <= 40) $display("%0.3f ns ERROR %s", $realtime, text);
  endfunction

  function automatic void result(string name, bit ok, string detail);
    if (ok) passed++;
    else failed++;
    $display("%-28s %s  %s", name, ok ? "pass" : "FAIL", detail);
  endfunction

  // GATED CLOCK PULSES
  // The clk_ftx rate in use is taken from the width of each source pulse
  // rather than from seq_half_rate, which leads the PHY's change.
  logic [2:0] gated_clock;
  real        ftx_phase = FTX_PHASE_FULL;
  realtime    ftx_rise = 0.0;

  assign gated_clock[0] = `CORE_GCLK;
  assign gated_clock[1] = `FTX0_GCLK;
  assign gated_clock[2] = `FTX1_GCLK;

  always @(posedge clk_ftx) ftx_rise = $realtime;
  always @(negedge clk_ftx) ftx_phase = $realtime - ftx_rise > 10.0 ? FTX_PHASE_HALF : FTX_PHASE_FULL;

  int      pulses [3] = '{0, 0, 0};
  int      short_phases [3] = '{0, 0, 0};
  int      unknown_levels [3] = '{0, 0, 0};
  int      asleep_pulses [3] = '{0, 0, 0};
  real     shortest [3] = '{1.0e9, 1.0e9, 1.0e9};
  string   clock_names [3] = '{"clk_core gate", "clk_ftx gate 0", "clk_ftx gate 1"};

  for (genvar clock = 0; clock < 3; clock++) begin : g_pulse
    logic    level = 1'b0;
    realtime last_edge = -1.0;

    always @(gated_clock[clock]) begin
      real width;
      real minimum;
      if ($isunknown(gated_clock[clock])) begin
        if (por_n === 1'b1) begin
          unknown_levels[clock]++;
          problem($sformatf("%s output is %b", clock_names[clock], gated_clock[clock]));
        end
      end else if (gated_clock[clock] !== level) begin
        width = $realtime - last_edge;
        minimum = (clock == 0 ? CORE_PHASE : ftx_phase) - TOLERANCE;
        if (last_edge >= 0.0) begin
          if (width < shortest[clock]) shortest[clock] = width;
          if (width < minimum) begin
            short_phases[clock]++;
            problem($sformatf("%s %s phase of %0.3f ns, source phase %0.3f ns", clock_names[clock],
                              level ? "high" : "low", width, minimum + TOLERANCE));
          end
        end
        if (gated_clock[clock] === 1'b1) pulses[clock]++;
        // The sequencer closes every root gate before seq_asleep rises and
        // opens them only after it falls
        if (gated_clock[clock] === 1'b1 && seq_asleep === 1'b1 && por_n === 1'b1) begin
          asleep_pulses[clock]++;
          problem($sformatf("%s pulse while seq_asleep is high", clock_names[clock]));
        end
        level = gated_clock[clock];
        last_edge = $realtime;
      end
    end
  end

  // PROTOCOL LAYER DRIVER
  bit          traffic = 1'b0;
  bit          wake_packet = 1'b0;
  bit          driving = 1'b0;
  bit          word_taken = 1'b0;
  int          offer_stream = 0;
  int          offer_length = 0;
  int          word_index = 0;
  int          gap = 0;
  logic [63:0] offer_words[$];

  always @(negedge clk_core) begin
    logic [7:0] candidates;
    if (word_taken) begin
      word_taken = 1'b0;
      word_index++;
      if (word_index >= offer_length) driving = 1'b0;
      else if ($urandom_range(99, 0) < 10) gap = $urandom_range(3, 1);
    end

    if (!driving && (traffic || wake_packet) && $urandom_range(99, 0) >= 15) begin
      candidates = pkt_space;
      if (candidates != 8'h00 && !$isunknown(candidates)) begin
        do offer_stream = $urandom_range(7, 0); while (!candidates[offer_stream]);
        offer_length = $urandom_range(64, 2);
        offer_words.delete();
        for (int i = 0; i < offer_length; i++) offer_words.push_back({$urandom, $urandom});
        word_index = 0;
        gap = 0;
        driving = 1'b1;
        wake_packet = 1'b0;
      end
    end

    if (!driving || gap > 0 || (word_index == 0 && pkt_space[offer_stream] !== 1'b1)) begin
      if (gap > 0) gap--;
      pkt_valid = 1'b0;
      pkt_sop = 1'b0;
      pkt_eop = 1'b0;
      pkt_stream = 3'($urandom_range(7, 0));
      pkt_data = {$urandom, $urandom};
    end else begin
      pkt_valid = 1'b1;
      pkt_sop = word_index == 0;
      pkt_eop = word_index == offer_length - 1;
      pkt_stream = word_index == 0 ? 3'(offer_stream) : 3'($urandom_range(7, 0));
      pkt_data = offer_words[word_index];
    end
  end

  // ACCEPTED PACKETS
  frame_t      accepted [8][$];
  frame_t      incoming;
  bit          in_packet = 1'b0;
  bit          incoming_dropped = 1'b0;
  logic [7:0]  next_seq [8];
  int          packets_accepted = 0;
  int          space_drops = 0;

  initial for (int s = 0; s < 8; s++) next_seq[s] = 8'd0;

  always @(posedge clk_core) begin
    if (por_n === 1'b1 && pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      word_taken = 1'b1;
      if (!in_packet) begin
        in_packet = 1'b1;
        incoming.stream = int'(pkt_stream);
        incoming.words.delete();
        incoming_dropped = pkt_space[pkt_stream] !== 1'b1;
      end
      incoming.words.push_back(pkt_data);
      if ((incoming.words.size() >= 2 && pkt_eop === 1'b1) || incoming.words.size() >= 64) begin
        in_packet = 1'b0;
        if (incoming_dropped) begin
          space_drops++;
        end else begin
          incoming.seq = int'(next_seq[incoming.stream]);
          next_seq[incoming.stream]++;
          accepted[incoming.stream].push_back(incoming);
          packets_accepted++;
        end
      end
    end
  end

  // DELIVERY
  // The far end delivers frames only in sequence order, so each one must match
  // the oldest accepted packet of its stream, with the stamped fields in place.
  int packets_delivered = 0;
  int delivery_errors = 0;
  int delivered_per_stream [8] = '{default: 0};

  function automatic string compare(frame_t expected, frame_t frame);
    int last;
    logic [63:0] want;
    if (frame.seq != expected.seq)
      return $sformatf("seq %0d delivered where seq %0d was due", frame.seq, expected.seq);
    if (frame.words.size() != expected.words.size())
      return $sformatf("seq %0d has %0d words, %0d accepted", frame.seq, frame.words.size(), expected.words.size());
    last = frame.words.size() - 1;
    for (int i = 0; i <= last; i++) begin
      want = expected.words[i];
      if (i == 0) want[23:0] = {8'(expected.seq), 8'(expected.stream), 8'hFB};
      if (i == last) want[63:24] = {frame.words[i][63:32], 8'hFD};
      if (frame.words[i] !== want)
        return $sformatf("seq %0d word %0d is %h, %h accepted", frame.seq, i, frame.words[i], want);
    end
    return "";
  endfunction

  function automatic void take_delivered(int link, frame_t frame);
    string text;
    int    stream;
    stream = int'(frame.stream);
    if ((stream >= 4 ? 1 : 0) != link) begin
      delivery_errors++;
      problem($sformatf("link %0d delivered stream %0d, which is mapped to the other link", link, stream));
    end
    if (accepted[stream].size() == 0) begin
      delivery_errors++;
      problem($sformatf("link %0d delivered stream %0d seq %0d, which was never accepted or came twice", link,
                        stream, frame.seq));
      return;
    end
    text = compare(accepted[stream][0], frame);
    if (text != "") begin
      delivery_errors++;
      problem($sformatf("link %0d stream %0d lost or reordered: %s", link, stream, text));
    end
    void'(accepted[stream].pop_front());
    delivered_per_stream[stream]++;
    packets_delivered++;
  endfunction

  always @(negedge clk_core) begin
    while (u_far0.delivered.size() > 0) take_delivered(0, u_far0.delivered.pop_front());
    while (u_far1.delivered.size() > 0) take_delivered(1, u_far1.delivered.pop_front());
  end

`ifdef DROP_PACKET
  // BAD INPUT
  // One buffer write of the 41st packet is suppressed, so the buffer holds
  // that packet without one of its words.
  initial begin
    wait (packets_accepted == 40 && in_packet);
    @(negedge clk_core);
    while (dut.u_core.write_valid !== 1'b1) @(negedge clk_core);
    force dut.u_core.write_valid = 1'b0;
    @(negedge clk_core);
    release dut.u_core.write_valid;
  end
`endif

  function automatic int packets_pending();
    int count = 0;
    for (int s = 0; s < 8; s++) count += accepted[s].size();
    return count;
  endfunction

  // AHB-LITE MASTER
  // Inputs change on the falling edge of hclk and outputs are read 1 ns
  // before the rising edge that ends the data phase.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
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
    for (int waits = 0; waits < 8; waits++) begin
      #9.0;
      if (hreadyout === 1'b1) break;
      @(negedge hclk);
    end
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      problem($sformatf("AHB access to 0x%03h: hreadyout %b hresp %b", address, hreadyout, hresp));
    rdata = hrdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'h0, data);
  endtask

  // SEQUENCE STEPS
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Links up at the expected rate
  task automatic wait_links_up(bit half_rate, real timeout_ns, output bit ok);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    ok = 1'b0;
    while ($realtime - start < timeout_ns) begin
      reg_read(REG_STATUS, status);
      if (status[1:0] === 2'b11 && seq_half_rate === half_rate && u_far0.in_data_mode && u_far1.in_data_mode) begin
        ok = 1'b1;
        break;
      end
      #1000.0;
    end
  endtask

  task automatic wait_asleep(real timeout_ns, output bit ok);
    realtime start;
    start = $realtime;
    while (seq_asleep !== 1'b1 && $realtime - start < timeout_ns) #100.0;
    ok = seq_asleep === 1'b1;
  endtask

  task automatic wait_driver_idle();
    while (driving || in_packet) @(posedge clk_core);
  endtask

  // MAIN SEQUENCE
  // Cycles 4 to 6 run at half rate, because far end 0 reports no full-rate
  // capability from the wake of cycle 4 until the wake of cycle 7.
  initial begin
    bit      ok;
    bit      half_rate;
    int      wake_kind;
    realtime entry_start;
    realtime asleep_time;
    string   detail;
    string   wake_names [3] = '{"pkt_valid", "CMD.wake", "seq_wake"};

    #(1000.0 + real'($urandom_range(200, 0)));
    por_n = 1'b1;
    u_far0.reset_expectations();
    u_far1.reset_expectations();
    wait_links_up(1'b0, 200_000.0, ok);
    result("power-on wake", ok, ok ? "both links up" : "links not up");
    reg_write(REG_IDLE_TIME, IDLE_TIME);
    reg_write(REG_TRAIN_CFG, TRAIN_CFG);

    for (int cycle = 0; cycle < SLEEP_CYCLES; cycle++) begin
      traffic = 1'b1;
      wait_core($urandom_range(2_000, 600));
      traffic = 1'b0;
      wait_driver_idle();
      u_far0.announce_link_reset();
      u_far1.announce_link_reset();

      entry_start = $realtime;
      wait_asleep(400_000.0, ok);
      if (!ok) begin
        result($sformatf("cycle %0d", cycle), 1'b0, "never asleep");
        continue;
      end
      asleep_time = $realtime;
      #(real'($urandom_range(5_000, 500)));

      if (cycle == 4) u_far0.full_rate_capable = 1'b0;
      if (cycle == 7) u_far0.full_rate_capable = 1'b1;
      half_rate = cycle >= 4 && cycle <= 6;

      wake_kind = cycle % 3;
      case (wake_kind)
        0: wake_packet = 1'b1;
        1: reg_write(REG_CMD, 32'h1);
        default: begin
          seq_wake = 1'b1;
          #1200.0;
          seq_wake = 1'b0;
        end
      endcase
      wait_links_up(half_rate, 400_000.0, ok);
      if (wake_kind == 0 && wake_packet) ok = 1'b0;
      detail = $sformatf("asleep after %0.1f us, woken by %s, %s rate", (asleep_time - entry_start) / 1000.0,
                         wake_names[wake_kind], half_rate ? "half" : "full");
      if (!ok) detail = {detail, ", links not up"};
      result($sformatf("cycle %0d", cycle), ok, detail);
    end

    // Drain and judge
    traffic = 1'b0;
    wait_driver_idle();
    begin
      realtime start;
      start = $realtime;
      while (packets_pending() > 0 && $realtime - start < 400_000.0) #1000.0;
    end

    for (int clock = 0; clock < 3; clock++) begin
      result($sformatf("%s pulses", clock_names[clock]),
             pulses[clock] > 0 && short_phases[clock] == 0 && unknown_levels[clock] == 0 && asleep_pulses[clock] == 0,
             $sformatf("%0d pulses, %0d while asleep, %0d short phases, %0d unknown, shortest %0.3f ns", pulses[clock],
                       asleep_pulses[clock], short_phases[clock], unknown_levels[clock], shortest[clock]));
    end
    for (int s = 0; s < 8; s++) begin
      result($sformatf("stream %0d delivery", s), accepted[s].size() == 0 && delivered_per_stream[s] > 0,
             $sformatf("%0d delivered in order, %0d not delivered", delivered_per_stream[s], accepted[s].size()));
    end
    result("delivery order", delivery_errors == 0 && space_drops == 0,
           $sformatf("%0d lost, reordered or repeated, %0d space drops", delivery_errors, space_drops));

    $display("SUMMARY stop-restart: %0d sleep cycles, %0d packets accepted, %0d delivered, far-end link faults %0d, %0d problems",
             SLEEP_CYCLES, packets_accepted, packets_delivered, u_far0.errors + u_far1.errors, problems);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    real limit_ns = 20_000_000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("%0.1f ns run limit reached", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
