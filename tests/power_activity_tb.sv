`timescale 1ns / 1ps

// GATE OUTPUT PROBES
`ifndef CORE_GCLK
`define CORE_GCLK bench.dut.\u_clocks.u_core_gate.u_cell .GCLK
`endif
`ifndef FTX0_GCLK
`define FTX0_GCLK bench.dut.\u_clocks.u_ftx0_gate.u_cell .GCLK
`endif
`ifndef FTX1_GCLK
`define FTX1_GCLK bench.dut.\u_clocks.u_ftx1_gate.u_cell .GCLK
`endif

module power_activity_tb;

  // The bench runs its own test (+test=workload or +test=sleep) on the
  // netlist. This top only picks the window and writes the activity in it.
  lpm_rtb_tb bench ();

  string activity = "load";
  string vcd_file = "activity.vcd";
  string window_file = "window.txt";
  real   window_ns = 5_000.0;
  real   settle_ns = 2_000.0;

  // EDGE COUNTS
  int core_gate_edges = 0;
  int ftx_gate_edges = 0;
  int hclk_edges = 0;
  int aon_edges = 0;
  int bcr_edges = 0;
  int mode_changes = 0;

  always @(`CORE_GCLK) core_gate_edges++;
  always @(`FTX0_GCLK) ftx_gate_edges++;
  always @(`FTX1_GCLK) ftx_gate_edges++;
  always @(bench.hclk) hclk_edges++;
  always @(bench.clk_aon) aon_edges++;
  always @(bench.clk_bcr0) bcr_edges++;
  always @(bench.clk_bcr1) bcr_edges++;
  always @(bench.seq_asleep or bench.seq_half_rate or bench.u_far0.in_data_mode or bench.u_far1.in_data_mode)
    mode_changes++;

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void result(string name, bit ok, string detail);
    if (ok) passed++;
    else failed++;
    $display("%-24s %s  %s", name, ok ? "pass" : "FAIL", detail);
  endfunction

  function automatic bit links_full_rate();
    return bench.seq_asleep === 1'b0 && bench.seq_half_rate === 1'b0 && bench.u_far0.in_data_mode
           && bench.u_far1.in_data_mode;
  endfunction

  // WINDOWS
  realtime start_time;
  realtime end_time;

  // Every traced signal is dumped, whatever scope is given here. The cell
  // models trace only their ports, which is what the power analysis reads
  // below the lpm_rtb instance.
  task automatic open_window();
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    start_time = $realtime;
    core_gate_edges = 0;
    ftx_gate_edges = 0;
    hclk_edges = 0;
    aon_edges = 0;
    bcr_edges = 0;
    mode_changes = 0;
  endtask

  task automatic close_window();
    int file;
    end_time = $realtime;
    $dumpflush;
    file = $fopen(window_file, "w");
    $fdisplay(file, "%s %0.1f %0.1f", activity, start_time, end_time);
    $fclose(file);
    $display("WINDOW %s %0.1f ns to %0.1f ns", activity, start_time, end_time);
  endtask

  // Full load: the bench's steady state, with the rings full and ingress
  // limited by space, as the workload test starts its own figure.
  task automatic load_window();
    longint words;
    longint cycles;
    longint data [2];
    longint idle [2];
    bit     full_rate;
    real    rate;
    wait (bench.space_stalled);
    repeat (3_000) @(posedge bench.clk_core);
    full_rate = links_full_rate();
    words = bench.words_accepted;
    cycles = bench.core_cycles;
    data[0] = bench.data_words[0];
    data[1] = bench.data_words[1];
    idle[0] = bench.idle_words[0];
    idle[1] = bench.idle_words[1];
    open_window();
    #(window_ns);
    full_rate &= links_full_rate() && mode_changes == 0;
    close_window();
    rate = real'(bench.words_accepted - words) * 1000.0 / real'(bench.core_cycles - cycles);
    result("links at full rate", full_rate,
           full_rate ? "both links in data mode at full rate through the window"
                     : $sformatf("%0d changes of sleep, rate or data mode in the window", mode_changes));
    result("links busy", bench.idle_words[0] == idle[0] && bench.idle_words[1] == idle[1],
           $sformatf("%0d and %0d data words, %0d and %0d idle words on links 0 and 1", bench.data_words[0] - data[0],
                     bench.data_words[1] - data[1], bench.idle_words[0] - idle[0], bench.idle_words[1] - idle[1]));
    result("ingress", rate > 0.0, $sformatf("%0.0f words per 1,000 core cycles over %0d cycles", rate,
                                             bench.core_cycles - cycles));
    result("core gate", core_gate_edges > 0, $sformatf("%0d edges of the gated clk_core", core_gate_edges));
  endtask

  // Idle: the first sleep of the sleep test that holds packets, which is the
  // entry with an exhausted stream. The window starts once the entry's
  // register reads are over.
  task automatic idle_window();
    int  held;
    bit  asleep;
    do @(posedge bench.seq_asleep); while (bench.model.outstanding() == 0);
    #(settle_ns);
    held = bench.model.outstanding();
    asleep = bench.seq_asleep === 1'b1;
    open_window();
    #(window_ns);
    asleep &= bench.seq_asleep === 1'b1 && mode_changes == 0;
    close_window();
    result("asleep", asleep, asleep ? "seq_asleep high through the window"
                                    : $sformatf("%0d changes of sleep, rate or data mode in the window", mode_changes));
    result("packets held", held > 0 && bench.model.outstanding() == held,
           $sformatf("%0d packets in the buffer, not acknowledged", held));
    result("root gates closed", core_gate_edges == 0 && ftx_gate_edges == 0,
           $sformatf("%0d edges of the gated clk_core, %0d of the gated clk_ftx", core_gate_edges, ftx_gate_edges));
    result("always-on clocks", hclk_edges > 0 && aon_edges > 0,
           $sformatf("%0d hclk and %0d clk_aon edges, %0d clk_bcr edges", hclk_edges, aon_edges, bcr_edges));
  endtask

  initial begin
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("window=%s", window_file));
    void'($value$plusargs("window_ns=%f", window_ns));
    if (activity == "load") load_window();
    else if (activity == "idle") idle_window();
    else result("activity", 1'b0, {"unknown activity ", activity});
    result("bench", bench.errors == 0, $sformatf("%0d bench errors up to the end of the window", bench.errors));
    $display("SUMMARY power-activity: %s window of %0.1f ns, bench test %s", activity, window_ns, bench.test_name);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
