`timescale 1ns / 1ps

module lpm_rtb_tb;

  import lpm_ref_pkg::*;

  typedef lpm_tb_codec_pkg::frame_t frame_t;

  // RUN SETTINGS
  string   run_name = "workload";
  string   run_tests [$];               // tests of the run, in order
  int      run_turn = -1;               // index of the test that runs now
  string   test_name = "workload";
  int      seed = 1;
  real     core_period = 12.0;
  real     hclk_period = 20.0;
  real     aon_period = 500.0;
  real     watchdog_ns = 2_000_000.0;
  int      errors = 0;
  int      error_limit = 20;

  // CLOCKS
  logic    clk_core = 1'b0;
  logic    hclk = 1'b0;
  logic    clk_aon = 1'b0;
  logic    clk_ftx;
  logic    clk_bcr0;
  logic    clk_bcr1;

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
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        por_n = 1'b1;
  logic        seq_wake = 1'b0;
  logic [1:0]  seq_lock;
  logic [1:0]  seq_lane_en;
  logic        seq_half_rate;
  logic        seq_asleep;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [lpm_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [lpm_pkg::SCAN_CHAINS-1:0] scan_out;

  // Single slave on the bus, so the bus ready is the slave's own.
  assign hready = hreadyout;

  // POWER-ON
  // por_n falls at time zero instead of starting low. A signal that starts
  // low has no falling edge, so the asynchronous resets would never assert
  // and every flop would keep its random start.
  initial por_n = 1'b0;

  initial begin
    real offset;
    void'($value$plusargs("test=%s", run_name));
    split_run(run_name);
    test_name = run_tests[0];
    void'($value$plusargs("period_ns=%f", core_period));
    seed = default_seed(test_name);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model.trace = $test$plusargs("trace");
    offset = real'($urandom_range(1000, 0)) / 1000.0;
    #(offset * core_period);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(real'($urandom_range(997, 3)) / 100.0);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    #(real'($urandom_range(4999, 1)) / 10.0);
    forever #(aon_period / 2.0) clk_aon = ~clk_aon;
  end

  function automatic int default_seed(string name);
    int value = 17;
    for (int i = 0; i < name.len(); i++) value = value * 31 + int'(name[i]);
    return value & 32'h7FFF_FFFF;
  endfunction

  // A run names one test or several, separated by commas.
  function automatic void split_run(string text);
    int first;
    first = 0;
    run_tests.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        run_tests.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // DESIGN, PHY AND FAR ENDS
  lpm_rtb dut (
    .clk_core   (clk_core),
    .pkt_valid  (pkt_valid),
    .pkt_ready  (pkt_ready),
    .pkt_data   (pkt_data),
    .pkt_sop    (pkt_sop),
    .pkt_eop    (pkt_eop),
    .pkt_stream (pkt_stream),
    .pkt_space  (pkt_space),
    .clk_ftx    (clk_ftx),
    .ftx0_data  (ftx0_data),
    .ftx1_data  (ftx1_data),
    .clk_bcr0   (clk_bcr0),
    .clk_bcr1   (clk_bcr1),
    .bcr0_sym   (bcr0_sym),
    .bcr1_sym   (bcr1_sym),
    .hclk       (hclk),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .clk_aon    (clk_aon),
    .por_n      (por_n),
    .seq_wake   (seq_wake),
    .seq_lock   (seq_lock),
    .seq_lane_en(seq_lane_en),
    .seq_half_rate(seq_half_rate),
    .seq_asleep (seq_asleep),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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

  // REPORTING
  function automatic void fail(string text);
    errors++;
    $display("%0.1f ns ERROR [%s] %s", $realtime, test_name, text);
  endfunction

  always @(errors) begin
    if (errors >= error_limit) begin
      $display("%0.1f ns too many errors", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void note(string text);
    $display("%0.1f ns [%s] %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    note($sformatf("run %s done, %0d errors", run_name, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  // The limit of a run is the sum of the limits of its tests.
  function automatic real test_limit_ns(string name);
    if (name inside {"replay", "sleep", "reset_link", "command_pairs"}) return 5_000_000.0;
    return 2_000_000.0;
  endfunction

  initial begin
    #1;
    watchdog_ns = 0.0;
    foreach (run_tests[i]) watchdog_ns += test_limit_ns(run_tests[i]);
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("%0.1f ns [%s] watchdog expired", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // REFERENCE MODEL AND SHADOWS
  lpm_model    model = new();
  logic [7:0]  stream_map_now = 8'hF0;
  bit          monitors_on = 1'b0;
  bit          link_reset_expected [2] = '{1'b1, 1'b1};
  int          training_starts [2] = '{0, 0};
  realtime     last_training_word [2] = '{0.0, 0.0};
  realtime     start_word_time [2][$];
  int          bad_frames_allowed [2] = '{0, 0};
  int          bad_frames_seen [2] = '{0, 0};
  int          frames_seen [2] = '{0, 0};
  longint      words_accepted = 0;
  longint      core_cycles = 0;
  realtime     last_accept_first = 0.0;
  int          last_accept_stream = 0;

  // AHB-LITE MASTER
  // One process runs the bus. Inputs change on the falling edge of hclk and
  // outputs are read 1 ps later, which is the value that the next rising
  // edge samples. Callers queue a request and wait for its ticket.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          checked;          // an ERROR or unknown data is a failure
    bit          poll;             // read until (data & mask) == value or the timeout
    logic [31:0] mask;
    logic [31:0] value;
    real         timeout_ns;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
  } ahb_response_t;

  ahb_request_t  ahb_requests[$];
  ahb_response_t ahb_responses[int];
  int            ahb_tickets = 0;
  int            ahb_done = 0;

  task automatic ahb_submit(input ahb_request_t request, output ahb_response_t response);
    int ticket;
    ticket = ahb_tickets++;
    ahb_requests.push_back(request);
    while (ahb_done <= ticket) @(posedge hclk);
    response = ahb_responses[ticket];
    ahb_responses.delete(ticket);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    ahb_response_t response;
    ahb_submit('{write, address, wdata, size, 1'b0, 1'b0, 32'h0, 32'h0, 0.0}, response);
    rdata = response.rdata;
    error = response.error;
  endtask

  task automatic ahb_transfer(input ahb_request_t request, output ahb_response_t response);
    int waits;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = request.address;
    hwrite = request.write;
    hsize = request.size;
    #0.001;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 5) begin
      @(negedge hclk);
      #0.001;
      waits++;
    end
    if (waits >= 5) fail($sformatf("address phase of %s held by hreadyout", register_name(request.address)));

    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = request.write ? request.wdata : $urandom;
    #0.001;
    response.error = 1'b0;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 5) begin
      if (hresp === 1'b1) response.error = 1'b1;
      @(negedge hclk);
      #0.001;
      waits++;
    end
    if (waits >= 5) fail($sformatf("data phase of %s held by hreadyout", register_name(request.address)));
    if (hresp === 1'b1) response.error = 1'b1;
    response.rdata = hrdata;
    if (response.error && waits != 1) begin
      fail($sformatf("ERROR response to %s took %0d cycles", register_name(request.address), waits + 1));
    end
    if (request.checked && response.error) begin
      fail($sformatf("%s of %s got ERROR", request.write ? "write" : "read", register_name(request.address)));
    end
    if (request.checked && !request.write && $isunknown(response.rdata)) begin
      fail($sformatf("read of %s returned %h", register_name(request.address), response.rdata));
    end
  endtask

  initial begin : ahb_master
    ahb_request_t request;
    ahb_response_t response;
    realtime start;
    forever begin
      @(negedge hclk);
      if (ahb_requests.size() == 0) continue;
      request = ahb_requests.pop_front();
      start = $realtime;
      forever begin
        ahb_transfer(request, response);
        if (!request.poll || (response.rdata & request.mask) == (request.value & request.mask)) break;
        if ($realtime - start > request.timeout_ns) begin
          fail($sformatf("%s reads 0x%08x, expected 0x%08x (mask 0x%08x)", register_name(request.address),
                         response.rdata, request.value, request.mask));
          break;
        end
        #(300.0);
        @(negedge hclk);
      end
      ahb_responses[ahb_done] = response;
      ahb_done++;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_response_t response;
    ahb_submit('{1'b1, address, data, 3'd2, 1'b1, 1'b0, 32'h0, 32'h0, 0.0}, response);
    if (address == REG_STREAM_MAP) stream_map_now = data[7:0];
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_response_t response;
    ahb_submit('{1'b0, address, 32'h0, 3'd2, 1'b1, 1'b0, 32'h0, 32'h0, 0.0}, response);
    data = response.rdata;
  endtask

  // A link reset shows as training words on the forward link.
  int training_mark [2] = '{0, 0};

  function automatic void mark_training();
    training_mark = training_starts;
  endfunction

  task automatic wait_retrained(logic [1:0] links, real timeout_ns);
    realtime start;
    start = $realtime;
    for (int link = 0; link < LINKS; link++) begin
      if (!links[link]) continue;
      while (training_starts[link] == training_mark[link]) begin
        if ($realtime - start > timeout_ns) begin
          fail($sformatf("link %0d did not start training", link));
          break;
        end
        wait_ns(100.0);
      end
    end
  endtask

  // Lock of one link lost for lock_low_ns, then both links up again.
  task automatic retrain_link(int link, real lock_low_ns);
    far_announce(link);
    mark_training();
    u_phy.lose_lock(link, lock_low_ns);
    wait_retrained(2'b01 << link, 50_000.0);
    wait_links_up(2'b11, 200_000.0);
  endtask

  task automatic retrain_command();
    far_announce(0);
    far_announce(1);
    mark_training();
    reg_write(REG_CMD, CMD_RETRAIN);
    wait_retrained(2'b11, 50_000.0);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, real timeout_ns);
    ahb_response_t response;
    ahb_submit('{1'b0, address, 32'h0, 3'd2, 1'b1, 1'b1, mask, value, timeout_ns}, response);
  endtask

  // Back-to-back transfers with each address phase in the data phase of the
  // one before. The master process is idle while the queue is empty.
  task automatic ahb_pipeline(input logic [11:0] addresses[$], input bit writes[$], input logic [31:0] wdata[$],
                              output logic [31:0] rdata[$]);
    int count;
    count = addresses.size();
    rdata.delete();
    while (ahb_done != ahb_tickets) @(posedge hclk);
    for (int i = 0; i <= count; i++) begin
      @(negedge hclk);
      #0.0005;
      if (i < count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = addresses[i];
        hwrite = writes[i];
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
      if (i > 0) hwdata = writes[i - 1] ? wdata[i - 1] : 32'h0;
      #0.0005;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("pipelined transfer %0d: hreadyout %b hresp %b", i, hreadyout, hresp));
      if (i > 0) rdata.push_back(hrdata);
    end
  endtask

  // hreadyout low is allowed only as the first cycle of an ERROR response.
  logic ahb_low_last = 1'b0;

  always @(posedge hclk) begin
    if (monitors_on && por_n === 1'b1) begin
      if (hreadyout !== 1'b1) begin
        if (hresp !== 1'b1) fail("hreadyout low outside an ERROR response");
        if (ahb_low_last) fail("hreadyout low for two cycles");
        ahb_low_last <= 1'b1;
      end else begin
        if (ahb_low_last && hresp !== 1'b1) fail("second cycle of an ERROR response without hresp");
        if (!ahb_low_last && hresp !== 1'b0) fail("hresp high outside an ERROR response");
        ahb_low_last <= 1'b0;
      end
      if (irq === 1'bx) fail("irq unknown");
    end else begin
      ahb_low_last <= 1'b0;
    end
  end

  // The slave answers OKAY and ready from the first hclk edge in reset until
  // its first transfer, also from a random start.
  int  hclk_edges_in_reset = 0;
  bit  ahb_transfer_seen = 1'b0;

  always @(posedge hclk) begin
    if (por_n !== 1'b1) begin
      hclk_edges_in_reset <= hclk_edges_in_reset + 1;
      ahb_transfer_seen <= 1'b0;
    end else begin
      hclk_edges_in_reset <= 0;
      if (hsel === 1'b1 && htrans[1] === 1'b1) ahb_transfer_seen <= 1'b1;
    end
  end

  always @(negedge hclk) begin
    if ((por_n !== 1'b1 && hclk_edges_in_reset > 0) || (por_n === 1'b1 && !ahb_transfer_seen)) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b %s", hreadyout, hresp, por_n === 1'b1 ? "before the first transfer" : "in reset"));
      end
    end
  end

  // PROTOCOL LAYER DRIVER
  typedef struct {
    int stream;
    int length;             // words offered
    bit eop_on_first;       // format error: eop also on the first word
    bit omit_eop;           // no eop at all
    bit ignore_space;       // offer even when pkt_space is low
    int gap_after_first;    // idle cycles between the first and second word
    int gap_percent;        // chance of an idle cycle before each later word
  } offer_t;

  offer_t      offers[$];
  bit          driver_on = 1'b0;
  bit          auto_traffic = 1'b0;
  logic [7:0]  auto_streams = 8'hFF;
  int          auto_min_words = 2;
  int          auto_max_words = 64;
  int          auto_gap_percent = 0;
  int          auto_idle_percent = 0;
  bit          driving = 1'b0;
  offer_t      current;
  logic [63:0] current_words[$];
  int          word_index = 0;
  int          gap_count = 0;
  bit          word_taken = 1'b0;
  bit          space_stalled = 1'b0;    // auto traffic found no stream with space
  int          packets_offered = 0;

  function automatic offer_t make_offer(int stream, int length);
    offer_t offer;
    offer.stream = stream;
    offer.length = length;
    offer.eop_on_first = 1'b0;
    offer.omit_eop = 1'b0;
    offer.ignore_space = 1'b0;
    offer.gap_after_first = 0;
    offer.gap_percent = 0;
    return offer;
  endfunction

  function automatic void start_packet();
    logic [7:0] candidates;
    int pick;
    space_stalled = 1'b0;
    if (offers.size() > 0) begin
      current = offers.pop_front();
    end else if (auto_traffic) begin
      if (auto_idle_percent > 0 && $urandom_range(99, 0) < auto_idle_percent) return;
      candidates = auto_streams & pkt_space;
      if (candidates == 8'h0) begin
        space_stalled = 1'b1;
        return;
      end
      do pick = $urandom_range(7, 0); while (!candidates[pick]);
      current = make_offer(pick, $urandom_range(auto_max_words, auto_min_words));
      current.gap_percent = auto_gap_percent;
    end else begin
      return;
    end
    current_words.delete();
    for (int i = 0; i < current.length; i++) current_words.push_back({$urandom, $urandom});
    word_index = 0;
    gap_count = 0;
    driving = 1'b1;
    packets_offered++;
  endfunction

  always @(negedge clk_core) begin
    if (word_taken) begin
      word_taken = 1'b0;
      word_index++;
      if (word_index >= current.length) begin
        driving = 1'b0;
      end else if (word_index == 1) begin
        gap_count = current.gap_after_first;
      end else if (current.gap_percent > 0 && $urandom_range(99, 0) < current.gap_percent) begin
        gap_count = $urandom_range(3, 1);
      end
    end

    if (!driving && driver_on) start_packet();

    if (!driving || !driver_on || gap_count > 0 ||
        (word_index == 0 && !current.ignore_space && pkt_space[current.stream] !== 1'b1)) begin
      if (gap_count > 0) gap_count--;
      pkt_valid = 1'b0;
      pkt_sop = $urandom_range(1, 0);
      pkt_eop = $urandom_range(1, 0);
      pkt_stream = $urandom_range(7, 0);
      pkt_data = {$urandom, $urandom};
    end else begin
      pkt_valid = 1'b1;
      // Word 65 of an over-long offer starts a packet, so it carries pkt_sop.
      // A first word without pkt_sop and with pkt_eop has no stated count.
      pkt_sop = word_index == 0 || word_index == MAX_WORDS;
      pkt_data = current_words[word_index];
      pkt_stream = word_index == 0 ? 3'(current.stream) : 3'($urandom_range(7, 0));
      if (current.omit_eop) pkt_eop = 1'b0;
      else if (word_index == 0) pkt_eop = current.eop_on_first;
      else pkt_eop = word_index == current.length - 1;
    end
  end

  // CORE GATE AFTER POR_N
  // The core gate stays closed after por_n until the sequencer opens it,
  // which it can do only after the aon domain leaves reset two clk_aon edges
  // later, so pkt_ready must stay low until then. Every fall of por_n arms
  // the check, the one at time zero included.
  bit      por_fell = 1'b1;
  int      aon_edges_after_por = 2;
  realtime por_rise_time = 0.0;

  always @(negedge por_n) begin
    por_fell = 1'b1;
  end

  always @(posedge por_n) begin
    if (por_fell) begin
      aon_edges_after_por = 0;
      por_rise_time = $realtime;
    end
    por_fell = 1'b0;
  end

  always @(posedge clk_aon) begin
    if (por_n === 1'b1 && aon_edges_after_por < 2) aon_edges_after_por++;
  end

  // PACKET PORT MONITOR
  // Samples at the rising edge, so it sees the values that the design takes.
  int         committed_before;
  int         committed_stream;
  logic [7:0] committed_seq;
  realtime    commit_time [int];               // by stream * 256 + seq

  always @(posedge clk_core) begin
    core_cycles++;
    if (monitors_on && por_n === 1'b1) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (pkt_space[s] === 1'b1 && !model.room_possible(s)) begin
          fail($sformatf("pkt_space[%0d] high with %0d words and %0d packets held", s,
                         model.words_reserved(s), model.packets_reserved(s)));
        end
      end
      if (model.in_packet && pkt_ready !== 1'b1 && seq_asleep !== 1'b1) begin
        fail("pkt_ready low inside a packet");
      end
      if ($isunknown(pkt_ready) || $isunknown(pkt_space)) fail("packet port outputs unknown");
    end
    if (por_n !== 1'b1 && pkt_ready === 1'b1 && monitors_on) fail("pkt_ready high while por_n is low");
    if (por_n === 1'b1 && test_mode === 1'b0 && aon_edges_after_por < 2 && pkt_ready === 1'b1) begin
      fail($sformatf("pkt_ready high %0.1f ns after por_n rose, before the aon domain left reset", $realtime - por_rise_time));
      aon_edges_after_por = 2;
    end
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1 && por_n === 1'b1) begin
      if (!model.in_packet) begin
        last_accept_first = $realtime;
        last_accept_stream = int'(pkt_stream);
        if (model.trace) note($sformatf("first word: stream %0d sop %b eop %b", pkt_stream, pkt_sop, pkt_eop));
      end
      committed_before = model.packets_committed;
      model.take_word(pkt_data, pkt_sop, pkt_eop, pkt_stream, pkt_space, $realtime);
      if (model.packets_committed != committed_before) begin
        committed_stream = model.stream_now;
        committed_seq = model.next_seq[committed_stream] - 8'd1;
        commit_time[committed_stream * 256 + int'(committed_seq)] = $realtime;
      end
      words_accepted++;
      word_taken = 1'b1;
    end
  end

  // FORWARD LINK MONITORS
  // A word is read in the middle of its clk_ftx cycle and dated by the
  // rising edge that launched it.
  realtime last_ftx_edge = 0.0;
  word_kind_t previous_kind [2] = '{WORD_OTHER, WORD_OTHER};
  longint     idle_words [2] = '{0, 0};
  longint     data_words [2] = '{0, 0};
  longint     pad_words [2] = '{0, 0};

  always @(posedge clk_ftx) last_ftx_edge = $realtime;

  // Time from the lanes turning on to the first training word of link 0
  realtime lanes_on_time = 0.0;
  real     bring_up_ns = 0.0;

  always @(posedge seq_lane_en[0]) lanes_on_time = $realtime;

  function automatic void link_word(int link, logic [39:0] word);
    word_kind_t kind;
    kind = word_kind(word);
    if (kind == WORD_TRAINING) begin
      if (previous_kind[link] != WORD_TRAINING) begin
        training_starts[link]++;
        if (link == 0) bring_up_ns = last_ftx_edge - lanes_on_time;
        if (monitors_on && !link_reset_expected[link]) begin
          fail($sformatf("link %0d started training with no reset of its own", link));
        end
      end
      last_training_word[link] = last_ftx_edge;
    end
    if (kind == WORD_START) start_word_time[link].push_back(last_ftx_edge);
    if (kind == WORD_IDLE) idle_words[link]++;
    if (kind == WORD_START || kind == WORD_OTHER) data_words[link]++;
    if (kind == WORD_PAD) pad_words[link]++;
    if (start_word_time[link].size() > 64) void'(start_word_time[link].pop_front());
    previous_kind[link] = kind;
  endfunction

  always @(negedge clk_ftx) begin
    if (por_n === 1'b1) begin
      link_word(0, ftx0_data);
      link_word(1, ftx1_data);
    end
  end

  // ftx data may change only with a rising edge of clk_ftx, or when its
  // link reset asserts.
  always @(ftx0_data) begin
    if (monitors_on && por_n === 1'b1 && $realtime != last_ftx_edge && !link_reset_expected[0]) begin
      fail("ftx0_data changed away from a clk_ftx edge");
    end
  end

  always @(ftx1_data) begin
    if (monitors_on && por_n === 1'b1 && $realtime != last_ftx_edge && !link_reset_expected[1]) begin
      fail("ftx1_data changed away from a clk_ftx edge");
    end
  end

  // FAR-END SCOREBOARD
  typedef struct {
    int         stream;
    logic [7:0] seq;
    realtime    start_time;
  } frame_entry_t;

  frame_entry_t frame_log [2][$];

  // Sequence numbers of one stream's frames started after a given time.
  function automatic string frames_after(int link, int stream, realtime from, output logic [7:0] seqs[$]);
    string text = "";
    seqs.delete();
    foreach (frame_log[link][i]) begin
      if (frame_log[link][i].stream == stream && frame_log[link][i].start_time > from) begin
        seqs.push_back(frame_log[link][i].seq);
        text = {text, $sformatf(" %02x", frame_log[link][i].seq)};
      end
    end
    return text;
  endfunction

  // STREAM WAIT BOUND
  // Each scheduler picks round robin over the streams of its link, so once a
  // stream's previous packet is taken and its next one is committed, every
  // other stream of the link has at most one packet taken ahead of that
  // next one. Frames leave in the order in which they were taken, but up to
  // a full transmit FIFO later, so a frame counts only if it follows the
  // stream's previous frame and starts FAIR_LAG_NS after the commit. The
  // workload turns the check on, since it replays no frame.
  localparam real FAIR_READY_NS = 120.0;          // commit to the scheduler's request, 10 core cycles
  localparam real FAIR_LAG_NS = 1_200.0;          // take to start code, 32 entries of 26.7 ns and the pipelines

  bit         fairness_on = 1'b0;
  logic [7:0] first_sends [STREAMS] = '{default: 8'd0};
  realtime    previous_start [2][STREAMS] = '{default: '{default: 0.0}};
  int         fairness_checked = 0;

  function automatic void check_wait_bound(int link, int stream, logic [7:0] seq, realtime start);
    int      taken [STREAMS];
    int      key;
    realtime ready;
    if (!fairness_on) return;
    key = stream * 256 + int'(seq);
    ready = (commit_time.exists(key) ? commit_time[key] : 0.0) + FAIR_READY_NS + FAIR_LAG_NS;
    if (previous_start[link][stream] > ready) ready = previous_start[link][stream];
    previous_start[link][stream] = start;
    if (seq != first_sends[stream]) return;
    first_sends[stream] = seq + 8'd1;
    if (!commit_time.exists(key)) begin
      fail($sformatf("link %0d: frame of stream %0d seq %0d with no commit time", link, stream, seq));
      return;
    end
    foreach (taken[s]) taken[s] = 0;
    for (int i = frame_log[link].size() - 1; i >= 0 && frame_log[link][i].start_time > ready; i--) begin
      taken[frame_log[link][i].stream]++;
    end
    fairness_checked++;
    foreach (taken[s]) begin
      if (s != stream && taken[s] > 1) begin
        fail($sformatf("link %0d: stream %0d seq %0d waited while stream %0d had %0d frames taken, round robin allows 1",
                       link, stream, seq, s, taken[s]));
      end
    end
  endfunction

  function automatic void check_far_end(int link);
    frame_t frame;
    string problem;
    while (link == 0 ? u_far0.delivered.size() > 0 : u_far1.delivered.size() > 0) begin
      frame = link == 0 ? u_far0.delivered.pop_front() : u_far1.delivered.pop_front();
      problem = model.deliver(link, int'(frame.stream), 8'(frame.seq), frame.words, stream_map_now);
      if (problem != "") fail($sformatf("link %0d: %s", link, problem));
    end
    while (link == 0 ? u_far0.received.size() > 0 : u_far1.received.size() > 0) begin
      frame = link == 0 ? u_far0.received.pop_front() : u_far1.received.pop_front();
      frames_seen[link]++;
      frame_log[link].push_back('{int'(frame.stream), 8'(frame.seq), frame.start_time});
      if (frame_log[link].size() > 256) void'(frame_log[link].pop_front());
      if (model.trace) note($sformatf("link %0d frame stream %0d seq %0d, %0d words, %0d pads, crc %b%s", link, frame.stream,
                                      frame.seq, frame.words.size(), frame.pad_words, frame.crc_ok, frame.corrupted ? ", corrupted" : ""));
      if (frame.corrupted || !frame.crc_ok) begin
        bad_frames_seen[link]++;
        if (!frame.corrupted) fail($sformatf("link %0d: frame of stream %0d seq %0d with a bad CRC-32", link, frame.stream, frame.seq));
        continue;
      end
      problem = model.check_frame(int'(frame.stream), 8'(frame.seq), frame.words, frame.start_time);
      if (problem != "") fail($sformatf("link %0d frame: %s", link, problem));
      check_wait_bound(link, int'(frame.stream), 8'(frame.seq), frame.start_time);
    end
  endfunction

  always @(negedge clk_core) begin
    check_far_end(0);
    check_far_end(1);
  end

  // BACK-CHANNEL MONITOR
  // Times of the end code of each back-channel frame, as the design samples it.
  realtime back_end_time [2][$];

  always @(posedge clk_bcr0) begin
    if (is_k29_7(bcr0_sym)) back_end_time[0].push_back($realtime);
    if (back_end_time[0].size() > 16) void'(back_end_time[0].pop_front());
  end

  always @(posedge clk_bcr1) begin
    if (is_k29_7(bcr1_sym)) back_end_time[1].push_back($realtime);
    if (back_end_time[1].size() > 16) void'(back_end_time[1].pop_front());
  end

  // Waits for the end of the next back-channel frame of a link.
  task automatic wait_back_frame(int link, real timeout_ns);
    int count;
    realtime start;
    start = $realtime;
    count = back_end_time[link].size();
    back_end_time[link].delete();
    while (back_end_time[link].size() == 0) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("no back-channel frame on link %0d", link));
        break;
      end
      @(posedge clk_core);
    end
  endtask

  // STOP AND SLEEP MONITOR
  always @(posedge clk_aon) begin
    if (monitors_on && por_n === 1'b1 && seq_asleep === 1'b1) begin
      if (seq_lane_en !== 2'b00) fail("seq_asleep with a lane on");
      if (pkt_ready !== 1'b0) fail("seq_asleep with pkt_ready high");
    end
    if (monitors_on && por_n === 1'b1 && scan_out !== '0) fail("scan_out not zero in functional mode");
  end

  // FAR-END KNOBS BY LINK
  task automatic far_ack_hold(int link, bit hold);
    if (link == 0) u_far0.ack_hold = hold;
    else u_far1.ack_hold = hold;
  endtask

  task automatic far_send(int link, message_kind_t kind, int stream, logic [7:0] seq);
    if (link == 0) u_far0.send_message(8'(kind), 8'(stream), seq);
    else u_far1.send_message(8'(kind), 8'(stream), seq);
  endtask

  task automatic far_announce(int link);
    link_reset_expected[link] = 1'b1;
    if (link == 0) u_far0.announce_link_reset();
    else u_far1.announce_link_reset();
  endtask

  function automatic int far_acks_sent(int link);
    return link == 0 ? int'(u_far0.acks_sent) : int'(u_far1.acks_sent);
  endfunction

  // COMMON STEPS
  task automatic wait_ns(real ns);
    if (ns > 0.0) #(ns);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic power_on(real low_ns);
    monitors_on = 1'b0;
    driver_on = 1'b0;
    link_reset_expected = '{1'b1, 1'b1};
    por_n = 1'b0;
    seq_wake = 1'b0;
    #(low_ns);
    model.reset();
    stream_map_now = 8'hF0;
    u_far0.reset_expectations();
    u_far1.reset_expectations();
    flush_far_ends();
    por_n = 1'b1;
    wait_core(2);
    monitors_on = 1'b1;
  endtask

  function automatic void flush_far_ends();
    u_far0.delivered.delete();
    u_far0.received.delete();
    u_far1.delivered.delete();
    u_far1.received.delete();
  endfunction

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real timeout_ns, string what);
    note($sformatf("waiting for %s", what));
    expect_register(REG_STATUS, mask, value, timeout_ns);
  endtask

  // Links are up when both report it and the forward links carry idles.
  task automatic wait_links_up(logic [1:0] links, real timeout_ns);
    wait_status({30'h0, links}, {30'h0, links}, timeout_ns, $sformatf("links %b up", links));
    wait_ns(200.0);
    link_reset_expected = '{1'b0, 1'b0};
  endtask

  function automatic bit driver_idle();
    return !driving && offers.size() == 0 && !model.in_packet;
  endfunction

  // Everything offered is taken and everything committed reaches the far end.
  task automatic drain(real timeout_ns);
    realtime start;
    start = $realtime;
    auto_traffic = 1'b0;
    while (!driver_idle() || model.outstanding() > 0) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("drain: %0d packets not delivered, driver %s", model.outstanding(), driver_idle() ? "idle" : "busy"));
        for (int s = 0; s < STREAMS; s++) begin
          if (model.expected[s].size() > 0) note($sformatf("stream %0d waits for seq %0d", s, model.expected[s][0].seq));
        end
        break;
      end
      wait_ns(100.0);
    end
  endtask

  // Every stream acknowledged up to its last packet, nothing exhausted.
  task automatic expect_settled(real timeout_ns);
    for (int s = 0; s < STREAMS; s++) begin
      expect_register(REG_STREAM_STATUS + 12'(4 * s), 32'h1000_FFFF,
                      {16'h0, model.next_seq[s], model.next_seq[s]}, timeout_ns);
    end
  endtask

  task automatic expect_ingress_counters(real timeout_ns);
    expect_register(REG_PACKETS, 32'hFFFF, 32'(model.packets_committed), timeout_ns);
    expect_register(REG_INGRESS_DROPS, 32'hFFFF_FFFF, {16'(model.format_errors), 16'(model.space_drops)}, timeout_ns);
  endtask

  task automatic read_stream(int stream, output stream_window_t window);
    logic [31:0] data;
    reg_read(REG_STREAM_STATUS + 12'(4 * stream), data);
    window.oldest = data[7:0];
    window.next_to_send = data[15:8];
    window.allocate = data[23:16];
    window.end_sent = data[23:16];
    window.retries = int'(data[27:24]);
    window.exhausted = data[28];
  endtask

  task automatic wait_start_word(int link, real timeout_ns);
    realtime start;
    start = $realtime;
    while (start_word_time[link].size() == 0) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("no frame started on link %0d", link));
        break;
      end
      @(negedge clk_ftx);
    end
  endtask

  task automatic send_packets(int stream, int count, int min_words, int max_words);
    offer_t offer;
    for (int i = 0; i < count; i++) begin
      offer = make_offer(stream, $urandom_range(max_words, min_words));
      offers.push_back(offer);
    end
  endtask

  task automatic wait_offers_taken(real timeout_ns);
    realtime start;
    start = $realtime;
    while (!driver_idle()) begin
      if ($realtime - start > timeout_ns) begin
        fail("offered packets not taken");
        break;
      end
      wait_core(4);
    end
  endtask

  task automatic wait_delivered(real timeout_ns);
    realtime start;
    start = $realtime;
    wait_offers_taken(timeout_ns);
    while (model.outstanding() > 0) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%0d packets not delivered", model.outstanding()));
        break;
      end
      wait_ns(100.0);
    end
  endtask

  // Common start: power on at the minimum reset length and wait for both links.
  task automatic start_block();
    power_on(1000.0 + real'($urandom_range(200, 0)));
    wait_links_up(2'b11, 150_000.0);
    driver_on = 1'b1;
  endtask

  // TEST: WORKLOAD
  function automatic longint backlog();
    return words_accepted - (data_words[0] + data_words[1]) / 2;
  endfunction

  task automatic test_workload();
    longint words_start;
    longint cycles_start;
    longint delivered_start;
    int held_start;
    longint idle_start [2];
    longint pad_start [2];
    int figure;
    longint backlog_start;
    int window = 24_000;
    start_block();
    fairness_on = 1'b1;

    auto_streams = 8'hFF;
    auto_min_words = 2;
    auto_max_words = 64;
    auto_traffic = 1'b1;

    // Steady state begins once the rings are full and ingress waits for
    // space, so the words held in the buffer no longer grow.
    fork
      begin
        wait (space_stalled);
        note("rings full, ingress limited by space");
      end
      wait_core(40_000);
    join_any
    wait_core(3_000);

    idle_start[0] = idle_words[0];
    idle_start[1] = idle_words[1];
    pad_start[0] = pad_words[0];
    pad_start[1] = pad_words[1];
    words_start = words_accepted;
    cycles_start = core_cycles;
    delivered_start = model.words_delivered;
    held_start = model.words_committed - model.words_delivered;

    // The window ends where the words accepted but not yet on the links are
    // back to their number at the start, so that the rings' filling and
    // draining cancel and the figure is the steady-state rate.
    backlog_start = backlog();
    wait_core(window);
    while (core_cycles - cycles_start < 3 * window && (backlog() > backlog_start + 2 || backlog() < backlog_start - 2)) begin
      wait_core(1);
    end
    figure = int'((real'(words_accepted - words_start) * 1000.0) / real'(core_cycles - cycles_start));
    note($sformatf("accepted %0d words and delivered %0d in %0d core cycles, backlog %0d then %0d words",
                   words_accepted - words_start, model.words_delivered - delivered_start, core_cycles - cycles_start,
                   backlog_start, backlog()));
    note($sformatf("idle words %0d and %0d, pad words %0d and %0d on links 0 and 1", idle_words[0] - idle_start[0],
                   idle_words[1] - idle_start[1], pad_words[0] - pad_start[0], pad_words[1] - pad_start[1]));
    $display("FIGURE ingress_words_per_kcycle %0d", figure);
    if (figure < 900) fail($sformatf("ingress throughput %0d words per 1,000 cycles, below 900", figure));

    scheduler_queue_cases();

    // Short packets at full load make both schedulers fetch descriptors
    // every few cycles, so that they often meet on the descriptor port
    // while the wait bound is checked.
    auto_max_words = 4;
    wait_core(6_000);
    note($sformatf("wait bound checked on %0d frames", fairness_checked));
    if (fairness_checked == 0) fail("no frame checked against the round-robin wait bound");

    drain(200_000.0);
    expect_settled(50_000.0);
    expect_ingress_counters(20_000.0);
    for (int link = 0; link < LINKS; link++) begin
      expect_register(link_register(REG_DROPPED_MESSAGES, link), 32'hFFFF, 32'h0, 2_000.0);
      expect_register(link_register(REG_RX_CRC_ERRORS, link), 32'hFFFF, 32'h0, 2_000.0);
      expect_register(link_register(REG_RX_CODE_ERRORS, link), 32'hFFFF, 32'h0, 2_000.0);
      expect_register(link_register(REG_RX_DISPARITY_ERRORS, link), 32'hFFFF, 32'h0, 2_000.0);
    end
  endtask

  // TWO-WORD PACKETS AT FULL LOAD
  // A 2-word frame lasts 4 clk_ftx cycles, so each link needs a new packet
  // about every 4.4 core cycles. A link must send no idle or pad word while
  // a packet of one of its streams has been committed for WAIT_LIMIT_NS and
  // has not started. Every committed packet is sent once in the workload, so
  // a link's packets wait while its ripe commits outnumber its start codes.
  // The limit is twice the idle-link latency of 10 core and 8 clk_ftx cycles.
  localparam real WAIT_LIMIT_NS = 500.0;

  bit         send_check_on = 1'b0;
  logic [7:0] commit_seen [STREAMS] = '{default: 8'd0};
  realtime    commit_queue [2][$];
  longint     commits_ripe [2] = '{0, 0};
  longint     starts_seen [2] = '{0, 0};
  longint     waiting_gaps [2] = '{0, 0};

  always @(negedge clk_core) begin
    for (int s = 0; s < STREAMS; s++) begin
      while (commit_seen[s] != model.next_seq[s]) begin
        commit_queue[stream_map_now[s]].push_back($realtime);
        commit_seen[s]++;
      end
    end
  end

  function automatic void check_link_gap(int link, logic [39:0] word);
    word_kind_t kind;
    kind = word_kind(word);
    while (commit_queue[link].size() > 0 && commit_queue[link][0] + WAIT_LIMIT_NS <= last_ftx_edge) begin
      void'(commit_queue[link].pop_front());
      commits_ripe[link]++;
    end
    if (kind == WORD_START) starts_seen[link]++;
    if (send_check_on && (kind == WORD_IDLE || kind == WORD_PAD) && commits_ripe[link] > starts_seen[link]) begin
      waiting_gaps[link]++;
      if (waiting_gaps[link] <= 3) begin
        fail($sformatf("link %0d sent an %s word while %0d packets of its streams waited", link,
                       kind == WORD_IDLE ? "idle" : "pad", commits_ripe[link] - starts_seen[link]));
      end
    end
  endfunction

  always @(negedge clk_ftx) begin
    if (por_n === 1'b1 && monitors_on) begin
      check_link_gap(0, ftx0_data);
      check_link_gap(1, ftx1_data);
    end
  end

  task automatic two_word_workload();
    longint words_start;
    longint cycles_start;
    longint backlog_start;
    longint idle_start [2];
    int figure;
    int window = 12_000;

    // The longer packets of the last phase leave the rings first.
    auto_min_words = 2;
    auto_max_words = 2;
    wait_core(8_000);

    idle_start[0] = idle_words[0] + pad_words[0];
    idle_start[1] = idle_words[1] + pad_words[1];
    words_start = words_accepted;
    cycles_start = core_cycles;
    backlog_start = backlog();
    send_check_on = 1'b1;
    wait_core(window);
    while (core_cycles - cycles_start < 3 * window && (backlog() > backlog_start + 2 || backlog() < backlog_start - 2)) begin
      wait_core(1);
    end
    send_check_on = 1'b0;

    figure = int'((real'(words_accepted - words_start) * 1000.0) / real'(core_cycles - cycles_start));
    note($sformatf("2-word packets: accepted %0d words in %0d core cycles, %0d and %0d idle or pad words, %0d and %0d while packets waited",
                   words_accepted - words_start, core_cycles - cycles_start, idle_words[0] + pad_words[0] - idle_start[0],
                   idle_words[1] + pad_words[1] - idle_start[1], waiting_gaps[0], waiting_gaps[1]));
    $display("FIGURE two_word_words_per_kcycle %0d", figure);
    if (figure < 900) fail($sformatf("2-word packets: ingress throughput %0d words per 1,000 cycles, below 900", figure));
    if (starts_seen[0] == 0 || starts_seen[1] == 0) fail("2-word packets: no frame started on a link");
  endtask

  // One stream of long packets and one of short packets on a link. The
  // long stream keeps about three packets committed, so the scheduler holds
  // two of them, chosen while no other stream of the link was ready, when
  // each short packet is committed. The wait bound lets only one of them
  // go ahead of the short packet.
  task automatic passed_over_wait(int long_stream, int short_stream);
    int checked;
    checked = fairness_checked;
    for (int round = 0; round < 10; round++) begin
      send_packets(long_stream, 3, 64, 64);
      send_packets(short_stream, 1, 2, 2);
    end
    wait_delivered(200_000.0);
    note($sformatf("wait bound checked on %0d frames of streams %0d and %0d", fairness_checked - checked,
                   long_stream, short_stream));
  endtask

  // Streams s and s + 2 of a link are brought to the same sequence number,
  // and then every stream gets a 2-word packet in turn, so that both
  // schedulers fetch every few cycles. A fetch that names the partner
  // stream then finds a packet of the same number, which is either not yet
  // committed or out of round-robin order, so the far-end checks or the
  // wait bound catch it.
  task automatic aligned_streams_case();
    logic [7:0] distance;
    int checked;
    checked = fairness_checked;
    for (int s = 0; s < STREAMS; s++) begin
      if (s[1]) continue;
      distance = model.next_seq[s + 2] - model.next_seq[s];
      if (distance < 8'd128) send_packets(s, int'(distance), 2, 2);
      else send_packets(s + 2, 256 - int'(distance), 2, 2);
    end
    wait_delivered(100_000.0);
    for (int round = 0; round < 100; round++) begin
      for (int s = 0; s < STREAMS; s++) send_packets(s, 1, 2, 2);
    end
    wait_delivered(100_000.0);
    note($sformatf("aligned streams: wait bound checked on %0d frames", fairness_checked - checked));
  endtask

  task automatic scheduler_queue_cases();
    two_word_workload();
    drain(200_000.0);
    passed_over_wait(0, 1);
    passed_over_wait(5, 4);
    aligned_streams_case();
    auto_traffic = 1'b1;
  endtask

  // TEST: LATENCY
  // Review cases: latency counted from the first word, and the frame opens on
  // the first word (slow protocol layer). The figure runs from the clk_core
  // edge that takes the first word to the start of the clk_ftx cycle that
  // carries its start code. A late second word must show as pad words at the
  // frame start and never as a broken frame, which the far end checks.
  task automatic test_latency();
    real worst = 0.0;
    real limit;
    real latency;
    int stream;
    int lengths[2] = '{2, 64};
    offer_t offer;
    start_block();
    limit = 10.0 * core_period + 8.0 * 13.333;

    for (int round = 0; round < 3; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        foreach (lengths[l]) begin
          for (int slow = 0; slow < 2; slow++) begin
            // Empty link: nothing queued and every ACK back.
            wait_delivered(50_000.0);
            wait_ns(3_000.0 + real'($urandom_range(100, 0)));
            do stream = $urandom_range(7, 0); while (int'(stream_map_now[stream]) != link);
            offer = make_offer(stream, lengths[l]);
            offer.gap_after_first = slow ? 20 : 0;
            start_word_time[link].delete();
            offers.push_back(offer);
            wait_delivered(50_000.0);
            latency = -1.0;
            foreach (start_word_time[link][i]) begin
              if (start_word_time[link][i] > last_accept_first) begin
                latency = start_word_time[link][i] - last_accept_first;
                break;
              end
            end
            if (latency < 0.0) begin
              fail($sformatf("no start code seen on link %0d", link));
              continue;
            end
            note($sformatf("link %0d, %0d words, second word %0d cycles late: %0.2f ns", link, lengths[l],
                           offer.gap_after_first, latency));
            if (latency > worst) worst = latency;
          end
        end
      end
    end
    $display("FIGURE idle_latency_ns %0.2f", worst);
    if (worst > limit) fail($sformatf("idle latency %0.2f ns over %0.2f ns", worst, limit));
    drain(50_000.0);
    expect_settled(20_000.0);
  endtask

  // TEST: REPLAY
  int retry_limit = 8;

  task automatic set_replay(int timeout_cycles, int retries);
    retry_limit = retries;
    reg_write(REG_REPLAY_CFG, {12'h0, 4'(retries), 16'(timeout_cycles)});
  endtask

  // Applies one message to the model and to the design, then compares.
  task automatic message_case(int link, int stream, message_kind_t kind, logic [7:0] seq, string label);
    stream_window_t current_window;
    stream_window_t predicted;
    stream_window_t seen;
    logic [31:0] dropped_before;
    logic [31:0] naks_before;
    bit taken;
    read_stream(stream, current_window);
    current_window.end_sent = model.next_seq[stream];
    predicted = current_window;
    taken = apply_message(predicted, kind, seq, retry_limit);
    reg_read(link_register(REG_DROPPED_MESSAGES, link), dropped_before);
    reg_read(link_register(REG_NAKS, link), naks_before);
    far_send(link, kind, stream, seq);
    wait_ns(3_000.0);

    // A taken NAK replays up to end-of-sent, so next-to-send ends there.
    if (taken && kind == MESSAGE_NAK && !predicted.exhausted) predicted.next_to_send = predicted.end_sent;
    expect_register(REG_STREAM_STATUS + 12'(4 * stream), 32'h1FFF_FFFF, stream_status_word(predicted), 20_000.0);
    expect_register(link_register(REG_DROPPED_MESSAGES, link), 32'hFFFF, dropped_before + (taken ? 0 : 1), 5_000.0);
    expect_register(link_register(REG_NAKS, link), 32'hFFFF, naks_before + (taken && kind == MESSAGE_NAK ? 1 : 0), 5_000.0);
    read_stream(stream, seen);
    note($sformatf("%s: %s(%0d) %s, O %0d N %0d retries %0d", label, kind == MESSAGE_ACK ? "ACK" : "NAK", seq,
                   taken ? "taken" : "dropped", seen.oldest, seen.next_to_send, seen.retries));
  endtask

  function automatic int register_value(logic [31:0] data);
    return int'(data[15:0]);
  endfunction

  task automatic read_counter(logic [11:0] base, int link, output int value);
    logic [31:0] data;
    reg_read(link_register(base, link), data);
    value = int'(data[15:0]);
  endtask

  // Brings a stream to O = N = E = A = target with short packets.
  task automatic prefill(int stream, logic [7:0] target);
    while (model.next_seq[stream] != target) begin
      offers.push_back(make_offer(stream, 2));
      wait_offers_taken(20_000.0);
    end
    wait_delivered(100_000.0);
    expect_register(REG_STREAM_STATUS + 12'(4 * stream), 32'h1000_FFFF, {16'h0, target, target}, 20_000.0);
  endtask

  // Queues one packet and waits until its first word is taken.
  task automatic offer_now(int stream, int length);
    offers.push_back(make_offer(stream, length));
    wait_offers_taken(20_000.0);
  endtask

  task automatic expect_stream(int stream, logic [31:0] mask, logic [31:0] value, real timeout_ns);
    expect_register(REG_STREAM_STATUS + 12'(4 * stream), mask, value, timeout_ns);
  endtask

  // Window order O <= N <= A, as far as STREAM_STATUS shows it.
  task automatic check_window_order(int stream, string label);
    stream_window_t window;
    read_stream(stream, window);
    if (distance(window.oldest, window.next_to_send) > distance(window.oldest, window.allocate) ||
        distance(window.oldest, window.allocate) > DESCRIPTORS) begin
      fail($sformatf("%s: stream %0d out of order, O %02x N %02x A %02x", label, stream,
                     window.oldest, window.next_to_send, window.allocate));
    end
  endtask

  task automatic test_replay();
    int link;
    int stream;
    int count_before;
    int count_after;
    int dropped_before;
    int naks_before;
    realtime mark;
    realtime calibration;
    logic [7:0] base;
    logic [7:0] seqs[$];
    string seen;
    stream_window_t window;
    start_block();
    set_replay(60_000, 8);

    // Corrupted frames draw a NAK from the far end
    u_far0.corrupt_frames(2);
    send_packets(1, 6, 2, 40);
    wait_delivered(100_000.0);
    expect_settled(20_000.0);
    expect_register(link_register(REG_NAKS, 0), 32'hFFFF, 32'h1, 5_000.0);

    // Review case, ACK/NAK window: stale, duplicate and out-of-window
    // messages across the sequence wrap
    stream = 5;
    link = 1;
    prefill(stream, 8'd250);
    far_ack_hold(link, 1'b1);
    send_packets(stream, 10, 2, 6);
    wait_delivered(100_000.0);
    wait_ns(2_000.0);
    message_case(link, stream, MESSAGE_ACK, 8'd249, "duplicate of the last ACK");
    message_case(link, stream, MESSAGE_ACK, 8'd200, "stale ACK");
    message_case(link, stream, MESSAGE_ACK, 8'd10, "ACK beyond end-of-sent");
    message_case(link, stream, MESSAGE_NAK, 8'd4, "NAK at end-of-sent");
    message_case(link, stream, MESSAGE_ACK, 8'd252, "ACK inside the window");
    message_case(link, stream, MESSAGE_ACK, 8'd252, "duplicate ACK");
    message_case(link, stream, MESSAGE_ACK, 8'd251, "stale ACK");
    message_case(link, stream, MESSAGE_NAK, 8'd255, "NAK before the wrap");
    message_case(link, stream, MESSAGE_NAK, 8'd255, "duplicate NAK");
    message_case(link, stream, MESSAGE_NAK, 8'd1, "NAK across the wrap");
    message_case(link, stream, MESSAGE_NAK, 8'd0, "stale NAK");
    message_case(link, stream, MESSAGE_ACK, 8'd0, "duplicate across the wrap");
    message_case(link, stream, MESSAGE_NAK, 8'd200, "NAK far outside");
    message_case(link, stream, MESSAGE_ACK, 8'd3, "ACK of the last packet");
    message_case(link, stream, MESSAGE_ACK, 8'd3, "duplicate at the end");
    message_case(link, stream, MESSAGE_NAK, 8'd4, "NAK with nothing outstanding");
    far_ack_hold(link, 1'b0);
    drain(50_000.0);
    expect_settled(20_000.0);

    // Review case: ACKs of packets 0 to 9 lost, timeout, replay of 0, and
    // ACK(9) must be taken although N was rewound
    stream = 6;
    link = 1;
    set_replay(1_500, 8);
    read_counter(REG_TIMEOUTS, link, count_before);
    read_counter(REG_DROPPED_MESSAGES, link, dropped_before);
    u_far1.drop_acks(10);
    offer_now(stream, 64);
    send_packets(stream, 9, 2, 8);
    wait_delivered(100_000.0);
    start_word_time[link].delete();
    wait_start_word(link, 100_000.0);
    mark = start_word_time[link][0] - 1.0;
    far_send(link, MESSAGE_ACK, stream, 8'd9);
    expect_stream(stream, 32'h1FFF_FFFF, {3'b0, 1'b0, 4'd0, 8'd10, 8'd10, 8'd10}, 20_000.0);
    wait_ns(60_000.0);
    expect_register(link_register(REG_TIMEOUTS, link), 32'hFFFF, 32'(count_before + 1), 2_000.0);
    expect_register(link_register(REG_DROPPED_MESSAGES, link), 32'hFFFF, 32'(dropped_before), 2_000.0);
    seen = frames_after(link, stream, mark, seqs);
    if (seqs.size() != 1 || seqs[0] != 8'd0) fail($sformatf("replay after the timeout sent%s, expected only 00", seen));

    // Retries exhausted and the packets held; exhaustion ends at a retrain
    stream = 3;
    link = 0;
    set_replay(1_000, 2);
    read_counter(REG_TIMEOUTS, link, count_before);
    far_ack_hold(link, 1'b1);
    send_packets(stream, 4, 2, 30);
    wait_delivered(100_000.0);
    expect_stream(stream, 32'h1F00_00FF, {3'b0, 1'b1, 4'd2, 24'h0}, 100_000.0);
    expect_register(REG_STATUS, 32'h1 << (STATUS_EXHAUSTED + stream), 32'h1 << (STATUS_EXHAUSTED + stream), 5_000.0);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_EXHAUSTED, 32'h1 << IRQ_EXHAUSTED, 5_000.0);
    mark = $realtime;
    wait_ns(30_000.0);
    expect_register(link_register(REG_TIMEOUTS, link), 32'hFFFF, 32'(count_before + 3), 2_000.0);
    seen = frames_after(link, stream, mark, seqs);
    if (seqs.size() != 0) fail($sformatf("exhausted stream sent%s", seen));
    far_ack_hold(link, 1'b0);
    expect_stream(stream, 32'h1FFF_FFFF, {3'b0, 1'b1, 4'd0, 8'd4, 8'd4, 8'd4}, 20_000.0);
    send_packets(stream, 2, 2, 20);
    wait_offers_taken(20_000.0);
    mark = $realtime;
    wait_ns(20_000.0);
    seen = frames_after(link, stream, mark, seqs);
    if (seqs.size() != 0) fail($sformatf("exhausted stream sent%s after an ACK", seen));
    expect_stream(stream, 32'h10FF_0000, {3'b0, 1'b1, 4'd0, 8'd6, 16'h0}, 2_000.0);
    retrain_link(link, 1_000.0);
    wait_delivered(50_000.0);
    expect_settled(20_000.0);
    expect_register(REG_STATUS, 32'hFF00, 32'h0, 5_000.0);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_EXHAUSTED);

    // Review case: an ACK arrives during a timeout replay on a full ring
    stream = 0;
    link = 0;
    set_replay(2_000, 8);
    far_ack_hold(link, 1'b1);
    send_packets(stream, 4, 64, 64);
    wait_delivered(100_000.0);
    wait_core(4);
    if (pkt_space[stream] !== 1'b0) fail("ring of four 64-word packets still reports space");
    start_word_time[link].delete();
    wait_start_word(link, 100_000.0);
    far_send(link, MESSAGE_ACK, stream, model.next_seq[stream] - 8'd1);
    far_ack_hold(link, 1'b0);
    send_packets(stream, 6, 64, 64);
    drain(100_000.0);
    expect_settled(20_000.0);

    protocol_cases();

    // Random traffic with lost ACKs and corrupted frames
    set_replay(3_000, 8);
    auto_streams = 8'hFF;
    auto_traffic = 1'b1;
    u_far0.drop_acks(5);
    u_far1.corrupt_frames(3);
    wait_core(20_000);
    drain(200_000.0);
    expect_settled(50_000.0);
    expect_ingress_counters(10_000.0);
  endtask

  // Directed cases of the lpm_rtb protocol models document: stream 2 on
  // link 0 from O = 0x40 with a retry limit of 1. Cases that name a stage
  // of the scoreboard pipeline are swept in steps of one or two core
  // cycles over the arrival of the message, since the bench sees no stage.
  task automatic protocol_cases();
    int stream = 2;
    int link = 0;
    int count_before;
    int count_after;
    int dropped_before;
    int naks_before;
    realtime mark;
    realtime calibration;
    logic [7:0] base;
    logic [7:0] seqs[$];
    string seen;
    stream_window_t window;
    set_replay(60_000, 1);
    prefill(stream, 8'h40);

    // Case 1: ACKs of 0x40 and 0x41 lost, the replayed 0x40 answered with ACK(0x41)
    set_replay(1_500, 1);
    read_counter(REG_TIMEOUTS, link, count_before);
    read_counter(REG_DROPPED_MESSAGES, link, dropped_before);
    u_far0.drop_acks(2);
    offer_now(stream, 64);
    offer_now(stream, 3);
    wait_delivered(50_000.0);
    start_word_time[link].delete();
    wait_start_word(link, 100_000.0);
    mark = start_word_time[link][0] - 1.0;
    far_send(link, MESSAGE_ACK, stream, 8'h41);
    expect_stream(stream, 32'h1FFF_FFFF, {3'b0, 1'b0, 4'd0, 8'h42, 8'h42, 8'h42}, 20_000.0);
    wait_ns(40_000.0);
    expect_register(link_register(REG_TIMEOUTS, link), 32'hFFFF, 32'(count_before + 1), 2_000.0);
    expect_register(link_register(REG_DROPPED_MESSAGES, link), 32'hFFFF, 32'(dropped_before), 2_000.0);
    seen = frames_after(link, stream, mark, seqs);
    if (seqs.size() != 1 || seqs[0] != 8'h40) fail($sformatf("case 1: replay sent%s, expected only 40", seen));

    // Case 2: ring full, retrain, ACK(0x43) while the replay reads 0x43
    set_replay(60_000, 1);
    far_ack_hold(link, 1'b1);
    send_packets(stream, 4, 64, 64);
    wait_delivered(50_000.0);
    wait_core(4);
    if (pkt_space[stream] !== 1'b0) fail("case 2: full ring reports space");
    far_announce(link);
    mark_training();
    u_phy.lose_lock(link, 1_000.0);
    wait_retrained(2'b01, 50_000.0);
    start_word_time[link].delete();
    wait_start_word(link, 100_000.0);
    start_word_time[link].delete();
    wait_start_word(link, 100_000.0);
    wait_ns(200.0);
    far_send(link, MESSAGE_ACK, stream, 8'h43);
    send_packets(stream, 4, 64, 64);
    expect_stream(stream, 32'h0000_00FF, 32'h44, 20_000.0);
    far_ack_hold(link, 1'b0);
    wait_links_up(2'b11, 50_000.0);
    wait_delivered(100_000.0);
    expect_settled(20_000.0);

    // Cases 5 and 6: an out-of-window ACK, and an ACK with no effect, met by
    // the first word of a new packet of the same stream
    for (int step = 0; step < 48; step++) begin
      base = model.next_seq[stream];
      read_counter(REG_DROPPED_MESSAGES, link, dropped_before);
      far_send(link, MESSAGE_ACK, stream, step % 2 == 0 ? base + 8'd5 : base - 8'd1);
      wait_back_frame(link, 10_000.0);
      wait_core(step / 2);
      mark = $realtime;
      offer_now(stream, 2 + step % 3);
      wait_delivered(20_000.0);
      expect_stream(stream, 32'h10FF_FFFF, {3'b0, 1'b0, 4'd0, base + 8'd1, base + 8'd1, base + 8'd1}, 10_000.0);
      expect_register(link_register(REG_DROPPED_MESSAGES, link), 32'hFFFF,
                      32'(dropped_before + (step % 2 == 0 ? 1 : 0)), 5_000.0);
      seen = frames_after(link, stream, mark, seqs);
      if (seqs.size() != 1 || seqs[0] != base) fail($sformatf("case %0d step %0d: sent%s", 5 + step % 2, step, seen));
    end

    // Case 7: NAK(P) and then ACK(P), with the replay of P held back by a
    // long frame of stream 1 on the same link
    for (int step = 0; step < 30; step++) begin
      base = model.next_seq[stream];
      read_counter(REG_NAKS, link, naks_before);
      far_ack_hold(link, 1'b1);
      offer_now(stream, 2 + step % 4);
      wait_delivered(20_000.0);
      start_word_time[link].delete();
      offer_now(1, 64);
      wait_start_word(link, 20_000.0);
      wait_ns(real'(step) * 24.0 - 300.0 > 0.0 ? real'(step) * 24.0 - 300.0 : 0.0);
      far_send(link, MESSAGE_NAK, stream, base);
      far_send(link, MESSAGE_ACK, stream, base);
      wait_ns(4_000.0);
      expect_stream(stream, 32'h1F00_00FF, {3'b0, 1'b0, 4'd0, 16'h0, base + 8'd1}, 10_000.0);
      far_ack_hold(link, 1'b0);
      wait_delivered(20_000.0);
      expect_settled(20_000.0);
      expect_register(link_register(REG_NAKS, link), 32'hFFFF, 32'(naks_before + 1), 5_000.0);
    end

    // Cases 8 and 10: ACK(0x40) or ACK(0x41) against the timer expiry of
    // three packets. The first round finds the expiry.
    set_replay(400, 1);
    calibration = 0.0;
    for (int step = 0; step < 34; step++) begin
      base = model.next_seq[stream];
      far_ack_hold(link, 1'b1);
      offer_now(stream, 64);
      offer_now(stream, 2);
      offer_now(stream, 2);
      wait_delivered(20_000.0);
      mark = start_word_time[link][$];
      start_word_time[link].delete();
      if (step == 0) begin
        wait_start_word(link, 50_000.0);
        calibration = start_word_time[link][0] - mark;
        note($sformatf("replay starts %0.1f ns after the last frame of the stream", calibration));
      end else begin
        wait_ns(calibration - ($realtime - mark) - 640.0 + real'((step - 1) % 17) * 24.0 - 200.0);
        far_send(link, MESSAGE_ACK, stream, step < 18 ? base : base + 8'd1);
        wait_ns(3_000.0);
        check_window_order(stream, $sformatf("case %0d step %0d", step < 18 ? 8 : 10, step));
        if (step >= 18) begin
          seen = frames_after(link, stream, mark + 1.0, seqs);
          foreach (seqs[i]) begin
            if (seqs[i] == base + 8'd1) fail($sformatf("case 10 step %0d: %02x sent again (frames%s)", step, base + 8'd1, seen));
          end
        end
      end
      far_ack_hold(link, 1'b0);
      wait_delivered(20_000.0);
      expect_settled(20_000.0);
    end
    set_replay(60_000, 1);

    // Case 9: NAK(P+1) of three sent packets met by the start of P+3
    for (int step = 0; step < 24; step++) begin
      base = model.next_seq[stream];
      far_ack_hold(link, 1'b1);
      send_packets(stream, 3, 2, 6);
      wait_delivered(20_000.0);
      mark = $realtime;
      far_send(link, MESSAGE_NAK, stream, base + 8'd1);
      wait_back_frame(link, 10_000.0);
      wait_core(step);
      offer_now(stream, 64);
      wait_delivered(20_000.0);
      wait_ns(3_000.0);
      seen = frames_after(link, stream, mark, seqs);
      if (!(seqs.size() == 4 && seqs[0] == base + 8'd3 && seqs[1] == base + 8'd1 && seqs[2] == base + 8'd2 && seqs[3] == base + 8'd3) &&
          !(seqs.size() == 3 && seqs[0] == base + 8'd1 && seqs[1] == base + 8'd2 && seqs[2] == base + 8'd3)) begin
        fail($sformatf("case 9 step %0d: frames%s after NAK(%02x)", step, seen, base + 8'd1));
      end
      far_ack_hold(link, 1'b0);
      expect_settled(20_000.0);
    end
    set_replay(60_000, 8);
  endtask

  // TEST: SPACE
  // Review case: ingress never stalls mid-packet for space. The packet port
  // monitor fails on pkt_ready low inside a packet in every run.
  task automatic test_space();
    offer_t offer;
    int stream;
    int accepted;
    logic [31:0] data;
    stream_window_t window;
    start_block();
    set_replay(60_000, 8);

    // Four 64-word packets fill a ring
    stream = 4;
    far_ack_hold(1, 1'b1);
    accepted = 0;
    while (pkt_space[stream] === 1'b1 && accepted < 10) begin
      offers.push_back(make_offer(stream, 64));
      wait_offers_taken(20_000.0);
      wait_core(3);
      accepted++;
    end
    if (accepted != 4) fail($sformatf("ring took %0d packets of 64 words, expected 4", accepted));

    // Offered against a low pkt_space: dropped and counted
    offer = make_offer(stream, 5);
    offer.ignore_space = 1'b1;
    offers.push_back(offer);
    wait_offers_taken(20_000.0);
    expect_ingress_counters(5_000.0);
    read_stream(stream, window);
    if (window.allocate != 8'd4) fail($sformatf("space drop advanced the sequence to %0d", window.allocate));
    far_ack_hold(1, 1'b0);
    wait_delivered(50_000.0);
    expect_settled(20_000.0);

    // 32 descriptors before the ring is full
    stream = 0;
    far_ack_hold(0, 1'b1);
    accepted = 0;
    while (pkt_space[stream] === 1'b1 && accepted < 40) begin
      offers.push_back(make_offer(stream, 2));
      wait_offers_taken(20_000.0);
      wait_core(3);
      accepted++;
    end
    if (accepted != 32) fail($sformatf("stream took %0d short packets, expected 32", accepted));
    far_ack_hold(0, 1'b0);
    wait_delivered(50_000.0);

    // Format errors: eop on the first word, a 65-word packet cut at 64
    offer = make_offer(1, 6);
    offer.eop_on_first = 1'b1;
    offers.push_back(offer);
    offer = make_offer(1, 64);
    offer.omit_eop = 1'b1;
    offers.push_back(offer);
    offers.push_back(make_offer(1, 3));
    offer = make_offer(2, 65);
    offers.push_back(offer);
    offers.push_back(make_offer(2, 4));
    wait_delivered(50_000.0);
    expect_ingress_counters(5_000.0);

    // A followed packet on an idle link that fills its ring
    stream = 6;
    far_ack_hold(1, 1'b1);
    send_packets(stream, 3, 64, 64);
    wait_delivered(50_000.0);
    wait_ns(2_000.0);
    if (pkt_space[stream] !== 1'b1) fail("ring with 64 free words reports no space");
    offer = make_offer(stream, 64);
    offers.push_back(offer);
    wait_delivered(50_000.0);
    wait_core(4);
    if (pkt_space[stream] !== 1'b0) fail("full ring still reports space");
    far_ack_hold(1, 1'b0);

    // Random traffic with the rule broken now and then
    auto_streams = 8'hFF;
    auto_traffic = 1'b1;
    repeat (20) begin
      wait_core($urandom_range(800, 200));
      offer = make_offer($urandom_range(7, 0), $urandom_range(64, 2));
      offer.ignore_space = 1'b1;
      offer.gap_percent = 20;
      offers.push_back(offer);
    end
    drain(200_000.0);
    expect_settled(50_000.0);
    expect_ingress_counters(10_000.0);
  endtask

  // TEST: AHB
  // Review case: an AHB access to a stopped or reset domain completes.
  task automatic test_ahb();
    register_t entry;
    logic [31:0] data;
    logic [31:0] pattern;
    logic [11:0] bad_addresses[$];
    logic [11:0] addresses[$];
    bit writes[$];
    logic [31:0] wdata[$];
    logic [31:0] rdata[$];
    bit error;

    // Test mode with scan_en low hands por_n to every domain, so the block
    // runs as usual with its gates open
    test_mode = 1'b1;
    start_block();
    reg_write(REG_IRQ_ENABLE, 32'h0000_0015);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0015, 0.0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    send_packets(5, 8, 2, 32);
    send_packets(1, 6, 2, 32);
    wait_delivered(50_000.0);
    expect_settled(20_000.0);
    driver_on = 1'b0;
    monitors_on = 1'b0;
    por_n = 1'b0;
    wait_ns(100.0);
    test_mode = 1'b0;

    start_block();
    reg_write(REG_CTRL, 32'h0);

    // Reset values
    for (int index = 0; index < REGISTERS; index++) begin
      entry = register_entry(index);
      if (entry.access == ACCESS_WO) continue;
      reg_read(entry.address, data);
      if (entry.address == REG_STATUS) begin
        if (data != 32'h3) fail($sformatf("STATUS after power-on reads 0x%08x, expected 0x00000003", data));
      end else if (entry.address == REG_CTRL) begin
        continue;
      end else if (entry.address == REG_TX_FRAMES || entry.address == link_register(REG_TX_FRAMES, 1)) begin
        if (data != 32'h0) fail($sformatf("%s after power-on with no traffic reads 0x%08x", register_name(entry.address), data));
      end else if (data != entry.reset_value) begin
        fail($sformatf("%s reset value 0x%08x, expected 0x%08x", register_name(entry.address), data, entry.reset_value));
      end
    end

    // Access types
    for (int index = 0; index < REGISTERS; index++) begin
      entry = register_entry(index);
      case (entry.access)
        ACCESS_RW: begin
          for (int p = 0; p < 3; p++) begin
            pattern = p == 0 ? 32'hFFFF_FFFF : p == 1 ? 32'hA5A5_5A5A : 32'h0;
            if (entry.address == REG_LINK_CFG) pattern = pattern | 32'h0000_0440;
            if (entry.address == REG_TRAIN_CFG) pattern = pattern | 32'h0000_0010;
            reg_write(entry.address, pattern);
            reg_read(entry.address, data);
            if (data != (pattern & entry.field_mask)) begin
              fail($sformatf("%s wrote 0x%08x, read 0x%08x", register_name(entry.address), pattern, data));
            end
          end
          reg_write(entry.address, entry.address == REG_CTRL ? 32'h0 : entry.reset_value);
        end
        ACCESS_RO: begin
          reg_read(entry.address, pattern);
          reg_write(entry.address, ~pattern);
          reg_read(entry.address, data);
          if (!entry.dynamic && data != pattern) fail($sformatf("read-only %s changed by a write to 0x%08x", register_name(entry.address), data));
        end
        ACCESS_WO: begin
          reg_write(entry.address, 32'h0);
          reg_read(entry.address, data);
          if (data != 32'h0) fail($sformatf("%s reads 0x%08x", register_name(entry.address), data));
        end
        default: ;
      endcase
    end

    // ERROR responses change nothing
    bad_addresses = '{12'h02C, 12'h030, 12'h03C, 12'h088, 12'h0FC, 12'h120, 12'h200, 12'hFFC, 12'h001, 12'h00E, 12'h102};
    foreach (bad_addresses[i]) begin
      ahb_access(1'b0, bad_addresses[i], 32'h0, 3'd2, data, error);
      if (!error) fail($sformatf("read of 0x%03x got OKAY", bad_addresses[i]));
      ahb_access(1'b1, bad_addresses[i], 32'hFFFF_FFFF, 3'd2, data, error);
      if (!error) fail($sformatf("write of 0x%03x got OKAY", bad_addresses[i]));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, REG_IDLE_TIME, 32'h0000_1234, 3'(size), data, error);
      if (!error) fail($sformatf("write of size %0d got OKAY", size));
      ahb_access(1'b0, REG_ID, 32'h0, 3'(size), data, error);
      if (!error) fail($sformatf("read of size %0d got OKAY", size));
    end
    expect_register(REG_IDLE_TIME, 32'hFFFF_FFFF, 32'd2000, 0.0);

    // Back-to-back transfers with zero wait states
    addresses = '{REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_ID, REG_IRQ_ENABLE, REG_IDLE_TIME, REG_IDLE_TIME};
    writes = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    wdata = '{32'h25, 32'h0, 32'h0, 32'h0, 32'd2000, 32'h0};
    ahb_pipeline(addresses, writes, wdata, rdata);
    if (rdata[1] != 32'h25 || rdata[2] != 32'h4C50_4D01 || rdata[5] != 32'd2000) begin
      fail($sformatf("pipelined reads 0x%08x 0x%08x 0x%08x", rdata[1], rdata[2], rdata[5]));
    end

    // IRQ_STATUS is write-one-to-clear and irq follows the enable
    u_far0.bad_crc16(1);
    send_packets(0, 2, 2, 8);
    wait_delivered(20_000.0);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'h1 << IRQ_ERROR, 20_000.0);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE zero");
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_ERROR);
    wait_ns(100.0);
    if (irq !== 1'b1) fail("irq low with an enabled event");
    reg_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'h1 << IRQ_ERROR, 0.0);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR);
    expect_register(REG_IRQ_STATUS, IRQ_MASK, 32'h0, 0.0);
    wait_ns(100.0);
    if (irq !== 1'b0) fail("irq high after its event was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_register(link_register(REG_RX_CRC_ERRORS, 0), 32'hFFFF, 32'h1, 5_000.0);

    // Link registers while link 0 is in reset and while its clocks are stopped
    driver_on = 1'b1;
    auto_streams = 8'hFF;
    auto_idle_percent = 50;
    auto_traffic = 1'b1;
    far_announce(0);
    mark_training();
    u_phy.lose_lock(0, 3_000.0);
    repeat (60) link_register_sweep(0);
    wait_retrained(2'b01, 50_000.0);
    wait_links_up(2'b11, 100_000.0);

    far_announce(0);
    u_phy.unplug(0);
    repeat (40) link_register_sweep(0);
    reg_write(link_register(REG_RX_CRC_ERRORS, 0), 32'h0);
    u_phy.plug(0);
    retrain_command();
    wait_links_up(2'b11, 200_000.0);

    // Every register during sleep, with the core and link clocks stopped
    drain(100_000.0);
    reg_write(REG_IDLE_TIME, 32'd8);
    reg_write(REG_CTRL, 32'h1);
    far_announce(0);
    far_announce(1);
    driver_on = 1'b0;
    wait (seq_asleep === 1'b1);
    for (int index = 0; index < REGISTERS; index++) begin
      entry = register_entry(index);
      if (entry.access == ACCESS_WO) continue;
      reg_read(entry.address, data);
    end
    reg_write(REG_REPLAY_CFG, 32'h0008_2000);
    expect_register(REG_REPLAY_CFG, 32'hFFFF_FFFF, 32'h0008_2000, 0.0);
    expect_register(REG_STATUS, 32'h1 << STATUS_ASLEEP, 32'h1 << STATUS_ASLEEP, 5_000.0);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CMD, CMD_WAKE);
    wait_links_up(2'b11, 200_000.0);
    driver_on = 1'b1;
    send_packets(0, 4, 2, 64);
    send_packets(7, 4, 2, 64);
    drain(100_000.0);
    expect_settled(20_000.0);
  endtask

  // Reads every register of one link and writes LINK_CFG with its own value.
  task automatic link_register_sweep(int link);
    logic [31:0] data;
    for (int offset = 0; offset < 8; offset++) reg_read(link_register(REG_RX_CRC_ERRORS, link) + 12'(4 * offset), data);
    reg_read(REG_STATUS, data);
    reg_read(REG_LINK_CFG, data);
    reg_write(REG_LINK_CFG, data);
  endtask

  // TEST: SLEEP
  // Review case: sleep entry against arrival in each aon phase. The
  // traffic of each cycle also carries the faults of protocol models case 12.
  realtime sleep_expiry;

  task automatic sleep_faults();
    int stream;
    case ($urandom_range(4, 0))
      0: if ($urandom_range(1, 0)) u_far0.drop_acks($urandom_range(3, 1)); else u_far1.drop_acks($urandom_range(3, 1));
      1: if ($urandom_range(1, 0)) u_far0.corrupt_frames($urandom_range(2, 1)); else u_far1.corrupt_frames($urandom_range(2, 1));
      2: begin
        stream = $urandom_range(7, 0);
        repeat (2) begin
          if (stream_map_now[stream]) u_far1.send_message(8'(MESSAGE_ACK), 8'(stream), u_far1.expected[stream] - 8'd1);
          else u_far0.send_message(8'(MESSAGE_ACK), 8'(stream), u_far0.expected[stream] - 8'd1);
        end
      end
      3: begin
        hold_link = $urandom_range(1, 0);
        hold_ns = real'($urandom_range(6_000, 1_000));
      end
      default: ;
    endcase
  endtask

  // ACK delay of protocol models case 12, run beside the test
  int  hold_link = 0;
  real hold_ns = 0.0;

  initial begin
    forever begin
      wait_ns(500.0);
      if (hold_ns > 0.0) begin
        far_ack_hold(hold_link, 1'b1);
        wait_ns(hold_ns);
        far_ack_hold(hold_link, 1'b0);
        hold_ns = 0.0;
      end
    end
  end

  // Goes to sleep from an idle block and returns once seq_asleep is high.
  task automatic wait_asleep(real timeout_ns);
    realtime start;
    start = $realtime;
    while (seq_asleep !== 1'b1) begin
      if ($realtime - start > timeout_ns) begin
        fail("no sleep entry");
        break;
      end
      wait_ns(100.0);
    end
  endtask

  task automatic test_sleep();
    realtime last_word;
    realtime mark;
    real offset;
    int starts;
    int count;
    stream_window_t window;
    start_block();
    reg_write(REG_IDLE_TIME, 32'd12);
    auto_streams = 8'hFF;
    auto_idle_percent = 20;

    // First cycle measures the time from the last word to seq_asleep.
    auto_traffic = 1'b1;
    wait_core(2_000);
    auto_traffic = 1'b0;
    wait_offers_taken(20_000.0);
    last_word = $realtime;
    far_announce(0);
    far_announce(1);
    wait_asleep(100_000.0);
    sleep_expiry = $realtime - last_word;
    note($sformatf("asleep %0.0f ns after the last word", sleep_expiry));
    expect_register(REG_STATUS, 32'h3F, 32'h20, 5_000.0);
    reg_write(REG_CMD, CMD_WAKE);
    wait_links_up(2'b11, 200_000.0);

    // Ten cycles with a packet arriving at a stepped offset from the expiry
    for (int cycle = 0; cycle < 10; cycle++) begin
      auto_traffic = 1'b1;
      sleep_faults();
      if (cycle % 4 == 3) retrain_link(cycle % 8 == 3 ? 0 : 1, 1_000.0);
      wait_core($urandom_range(1_500, 500));
      auto_traffic = 1'b0;
      wait_offers_taken(20_000.0);
      last_word = $realtime;
      far_announce(0);
      far_announce(1);
      offset = -2_000.0 + real'(cycle) * 430.0;
      wait_ns(sleep_expiry + offset > 0.0 ? sleep_expiry + offset : 0.0);
      note($sformatf("cycle %0d, arrival %0.0f ns from the expiry, asleep %b", cycle, offset, seq_asleep));
      send_packets($urandom_range(7, 0), 1, 2, 64);
      wait_offers_taken(400_000.0);
      wait_links_up(2'b11, 200_000.0);
      wait_delivered(100_000.0);
    end

    // Wake by CMD.wake and by seq_wake
    for (int cycle = 0; cycle < 4; cycle++) begin
      drain(100_000.0);
      far_announce(0);
      far_announce(1);
      wait_asleep(100_000.0);
      wait_ns(real'($urandom_range(3_000, 200)));
      if (cycle % 2 == 0) begin
        reg_write(REG_CMD, CMD_WAKE);
      end else begin
        seq_wake = 1'b1;
        wait_ns(1_200.0);
        seq_wake = 1'b0;
      end
      wait_links_up(2'b11, 200_000.0);
      send_packets($urandom_range(7, 0), 2, 2, 64);
      wait_delivered(100_000.0);
    end
    drain(100_000.0);
    expect_settled(20_000.0);

    // Protocol models case 12: no drop under these faults, then one foreign NAK
    expect_register(link_register(REG_DROPPED_MESSAGES, 0), 32'hFFFF, 32'h0, 0.0);
    expect_register(link_register(REG_DROPPED_MESSAGES, 1), 32'hFFFF, 32'h0, 0.0);
    reg_write(REG_CTRL, 32'h0);
    prefill(1, 8'h40);
    u_far0.send_message(8'(MESSAGE_NAK), 8'd1, 8'h00);
    expect_register(link_register(REG_DROPPED_MESSAGES, 0), 32'hFFFF, 32'h1, 10_000.0);
    reg_write(REG_CTRL, 32'h1);

    // Protocol models case 3: an exhausted stream and a lock loss after the
    // sleep request; the link must not train before the entry completes
    sleep_exhausted_case(1'b0);

    // Protocol models case 4: an exhausted stream whose delayed ACK arrives
    // during the entry; it stays exhausted until the wake
    sleep_exhausted_case(1'b1);
    unacknowledged_sleep_case();

    reg_write(REG_CTRL, 32'h0);
    drain(100_000.0);
    expect_settled(20_000.0);
    expect_ingress_counters(10_000.0);
  endtask

  task automatic wait_ready_low(real timeout_ns);
    realtime start;
    start = $realtime;
    while (pkt_ready !== 1'b0) begin
      if ($realtime - start > timeout_ns) begin
        fail("pkt_ready never fell for the sleep request");
        break;
      end
      @(posedge clk_core);
    end
  endtask

  // A packet of stream 6 that is sent but not acknowledged makes every sleep
  // request end in abort. Once the ACK is back the block sleeps, and
  // CMD.retrain wakes it.
  task automatic unacknowledged_sleep_case();
    int stream = 6;
    int link = 1;
    realtime start;
    logic [7:0] base;
    reg_write(REG_CTRL, 32'h0);
    drain(100_000.0);
    expect_settled(20_000.0);
    base = model.next_seq[stream];
    far_ack_hold(link, 1'b1);
    offer_now(stream, 4);
    wait_delivered(20_000.0);
    reg_write(REG_CTRL, 32'h1);
    start = $realtime;
    while ($realtime - start < 40_000.0) begin
      if (seq_asleep === 1'b1) begin
        fail("asleep with a packet of stream 6 not acknowledged");
        break;
      end
      wait_ns(100.0);
    end
    expect_stream(stream, 32'h10FF_00FF, {3'b0, 1'b0, 4'd0, base + 8'd1, 8'd0, base}, 0.0);
    far_announce(0);
    far_announce(1);
    far_ack_hold(link, 1'b0);
    wait_asleep(100_000.0);
    expect_stream(stream, 32'h00FF_00FF, {8'd0, base + 8'd1, 8'd0, base + 8'd1}, 0.0);
    wait_ns(real'($urandom_range(2_000, 200)));
    reg_write(REG_CMD, CMD_RETRAIN);
    wait_links_up(2'b11, 200_000.0);
  endtask

  task automatic sleep_exhausted_case(bit late_ack);
    int stream = 2;
    int link = 0;
    int starts;
    realtime last_word;
    logic [7:0] base;
    logic [31:0] data;
    set_replay(400, 1);
    base = model.next_seq[stream];
    if (late_ack) begin
      far_ack_hold(link, 1'b1);
      offer_now(stream, 4);
      wait_delivered(20_000.0);
    end
    u_far0.corrupt_frames(1_000);
    offer_now(stream, 6);
    if (!late_ack) offer_now(stream, 5);
    wait_offers_taken(20_000.0);
    last_word = $realtime;
    expect_stream(stream, 32'h1000_0000, 32'h1000_0000, 100_000.0);
    if (model.trace) note($sformatf("far end 0: hold %b, %0d ACKs, %0d NAKs sent, %0d lost", u_far0.ack_hold,
                                    u_far0.acks_sent, u_far0.naks_sent, u_far0.messages_lost));

    // The sleep request holds ingress, so pkt_ready falls when it reaches
    // the core.
    far_announce(0);
    far_announce(1);
    wait_ready_low(100_000.0);
    wait_ns(100.0);
    if (late_ack) begin
      u_far0.send_message(8'(MESSAGE_ACK), 8'(stream), base);
    end else begin
      starts = training_starts[link];
      u_phy.lose_lock(link, 30_000.0);
    end
    wait_asleep(100_000.0);
    if (!late_ack && training_starts[link] != starts) fail("case 3: link 0 trained during the sleep entry");
    reg_read(REG_STREAM_STATUS + 12'(4 * stream), data);
    if (data[28] !== 1'b1 || data[7:0] == data[23:16]) fail($sformatf("asleep without the exhausted packets held: 0x%08x", data));
    if (late_ack && data[7:0] != base + 8'd1) fail($sformatf("case 4: delayed ACK not taken, STREAM_STATUS 0x%08x", data));
    u_far0.corrupt_frames(0);
    far_ack_hold(link, 1'b0);
    wait_ns(late_ack ? 2_000.0 : 31_000.0);
    reg_write(REG_CMD, CMD_WAKE);
    wait_links_up(2'b11, 200_000.0);
    wait_delivered(50_000.0);
    expect_settled(20_000.0);
    set_replay(60_000, 8);
  endtask

  // ACK FRAME CUT BY A CLOCK STOP
  // Link 0 loses lock and clk_bcr0 stops in the middle of an ACK frame. A
  // reset of link 0 (a retrain, or por_n) asserts and is released while the
  // clock is stopped. The clock starts again with the frame's two CRC bytes
  // and end code, which the receiver must not take, because a reset leaves
  // it out of lock. Taken, ACK(O+1) would move O, or count a dropped message
  // after por_n, where the window is empty.
  localparam int CUT_STREAM = 1;
  localparam int CUT_AT_SYMBOL = 4;              // first symbol sampled after the stop

  task automatic cut_ack_frame(bit by_por);
    stream_window_t start_window;
    stream_window_t end_window;
    int dropped_before;
    int naks_before;
    int dropped_after;
    int naks_after;
    logic [7:0] acked;
    logic [7:0] oldest;
    realtime start;
    string reset_name;
    reset_name = by_por ? "por_n" : "a retrain";

    far_ack_hold(0, 1'b1);
    send_packets(CUT_STREAM, 3, 2, 16);
    wait_delivered(50_000.0);
    wait_ns(1_000.0);
    read_stream(CUT_STREAM, start_window);
    read_counter(REG_DROPPED_MESSAGES, 0, dropped_before);
    read_counter(REG_NAKS, 0, naks_before);
    oldest = start_window.oldest;
    acked = start_window.oldest + 8'd1;
    // ACK(FF) after por_n would be ACK(O-1), which is neither taken nor counted
    if (by_por && acked == 8'hFF) acked = 8'h00;

    u_far0.keep_frame_over_stop();
    far_send(0, MESSAGE_ACK, CUT_STREAM, acked);
    start = $realtime;
    while (!(u_far0.frame_index == CUT_AT_SYMBOL + 1 && u_far0.frame_bytes[1] == 8'(MESSAGE_ACK)
             && u_far0.frame_bytes[3] == acked)) begin
      if ($realtime - start > 10_000.0) begin
        fail($sformatf("ACK(%02x) frame never reached symbol %0d", acked, CUT_AT_SYMBOL));
        break;
      end
      wait_ns(5.0);
    end

    // The poll ends within 5 ns of the falling edge, so the held clock
    // gives no rising edge to the symbol just set.
    mark_training();
    u_phy.hold_bcr(0);
    u_phy.lose_lock(0, 1_000.0);
    if (by_por) begin
      wait_ns(100.0);
      power_on(1000.0);
      driver_on = 1'b1;
      oldest = 8'h00;
      dropped_before = 0;
      naks_before = 0;
    end else begin
      far_announce(0);
    end
    wait_retrained(2'b01, 50_000.0);
    u_phy.release_bcr(0);
    wait_links_up(2'b11, 150_000.0);
    wait_ns(2_000.0);

    read_stream(CUT_STREAM, end_window);
    read_counter(REG_DROPPED_MESSAGES, 0, dropped_after);
    read_counter(REG_NAKS, 0, naks_after);
    if (end_window.oldest != oldest) begin
      fail($sformatf("cut ACK(%02x) taken after %s: O %02x, expected %02x", acked, reset_name, end_window.oldest, oldest));
    end
    if (dropped_after != dropped_before || naks_after != naks_before) begin
      fail($sformatf("cut ACK(%02x) taken after %s: DROPPED_MESSAGES %0d, NAKS %0d, expected %0d and %0d",
                     acked, reset_name, dropped_after, naks_after, dropped_before, naks_before));
    end
    far_ack_hold(0, 1'b0);
  endtask

  // TEST: RESET_POR
  // The first power-on starts from a random state when the run adds
  // +verilator+rand+reset+2. Later rounds assert por_n alone in mid-traffic
  // at its minimum length, once together with both link resets, and offer a
  // first word and an AHB transfer from the first cycle after reset. The
  // last power-on comes while clk_bcr0 is stopped inside an ACK frame.
  task automatic test_reset_por();
    offer_t offer;
    real bring_up [$];
    real wake_bring_up;
    start_block();
    bring_up.push_back(bring_up_ns);
    auto_streams = 8'hFF;
    auto_traffic = 1'b1;

    for (int round = 0; round < 5; round++) begin
      wait_core($urandom_range(6_000, 2_000));
      // A retrain command toggles CMD.retrain, which must leave no
      // command behind for the next power-on.
      if (round == 3) begin
        retrain_command();
        wait_links_up(2'b11, 150_000.0);
      end
      if (round > 0) begin
        auto_traffic = 1'b0;
        wait_offers_taken(20_000.0);
        expect_ingress_counters(5_000.0);
        auto_traffic = 1'b1;
        wait_core($urandom_range(300, 20));
      end
      if (round == 2) begin
        far_announce(0);
        far_announce(1);
        u_phy.lose_lock(0, 3_000.0);
        u_phy.lose_lock(1, 3_000.0);
        wait_ns(real'($urandom_range(2_500, 300)));
      end
      // One round asserts por_n in the first cycle of an ERROR response
      if (round == 1) begin
        fork
          begin
            logic [31:0] data;
            bit error;
            ahb_access(1'b0, 12'h0FC, 32'h0, 3'd2, data, error);
          end
        join_none
        wait (hreadyout === 1'b0);
        wait_ns(2.0);
      end
      monitors_on = 1'b0;
      far_announce(0);
      far_announce(1);
      por_n = 1'b0;
      wait_ns(1.0);
      if (pkt_ready !== 1'b0) fail("pkt_ready high right after por_n fell");
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("hreadyout %b hresp %b right after por_n fell", hreadyout, hresp));
      wait_ns(999.0);
      model.reset();
      stream_map_now = 8'hF0;
      u_far0.reset_expectations();
      u_far1.reset_expectations();
      flush_far_ends();
      link_reset_expected = '{1'b1, 1'b1};

      // Even rounds abandon the packet in progress, odd rounds go on with it,
      // unless only its last word is left.
      if (round % 2 == 0 || word_index >= current.length - 1) driving = 1'b0;
      offer = make_offer($urandom_range(7, 0), $urandom_range(64, 2));
      offer.ignore_space = 1'b1;
      offers.push_front(offer);
      fork
        begin
          @(negedge hclk);
          por_n = 1'b1;
        end
        first_ahb_accesses();
      join
      monitors_on = 1'b1;
      wait_links_up(2'b11, 150_000.0);
      bring_up.push_back(bring_up_ns);
      expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4C50_4D01, 0.0);
    end
    drain(200_000.0);
    expect_settled(50_000.0);
    expect_ingress_counters(10_000.0);

    // After por_n the sequencer runs the same sequence as at a wake, so
    // each power-on reaches training as fast as a wake does, within one
    // aon cycle.
    reg_write(REG_IDLE_TIME, 32'd8);
    far_announce(0);
    far_announce(1);
    wait_asleep(100_000.0);
    reg_write(REG_IDLE_TIME, 32'd2000);
    reg_write(REG_CMD, CMD_WAKE);
    wait_links_up(2'b11, 150_000.0);
    wake_bring_up = bring_up_ns;
    foreach (bring_up[i]) begin
      note($sformatf("power-on %0d: training %0.1f ns after the lanes, %0.1f ns at a wake", i, bring_up[i], wake_bring_up));
      if (bring_up[i] > wake_bring_up + aon_period || bring_up[i] < wake_bring_up - aon_period) begin
        fail($sformatf("power-on %0d reached training %0.1f ns after the lanes, a wake %0.1f ns", i, bring_up[i], wake_bring_up));
      end
    end

    cut_ack_frame(1'b1);
    expect_settled(20_000.0);
  endtask

  // The ahb domain leaves reset two hclk edges after por_n rises, so the
  // first transfer has its address phase at the third edge. The request is
  // queued after the second edge and driven at the falling edge before the
  // third.
  task automatic first_ahb_accesses();
    logic [31:0] data;
    bit error;
    @(posedge por_n);
    @(posedge hclk);
    @(posedge hclk);
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
    if (error || data != 32'h4C50_4D01) fail($sformatf("first read after reset: 0x%08x, error %b", data, error));
    ahb_access(1'b1, REG_IRQ_ENABLE, 32'h0000_001A, 3'd2, data, error);
    ahb_access(1'b0, REG_IRQ_ENABLE, 32'h0, 3'd2, data, error);
    if (error || data != 32'h0000_001A) fail($sformatf("write in the first cycles after reset read back 0x%08x", data));
    ahb_access(1'b1, REG_IRQ_ENABLE, 32'h0, 3'd2, data, error);
  endtask

  // TEST: RESET_LINK
  // Review cases: a link reset in each cycle of an ACK transfer, and the
  // scoreboard takes no message from a link in reset. A retrain while
  // clk_bcr0 is stopped inside an ACK frame comes first.
  task automatic test_reset_link();
    int link;
    int other;
    int other_training;
    int stream;
    realtime edge_time;
    logic [7:0] acked;
    logic [7:0] seqs[$];
    string seen;
    stream_window_t window;
    start_block();
    set_replay(8_000, 8);
    cut_ack_frame(1'b0);
    auto_streams = 8'hFF;
    auto_idle_percent = 10;
    auto_traffic = 1'b1;

    // Retrain of one link by lose_lock in mid-traffic
    for (int round = 0; round < 6; round++) begin
      link = round % 2;
      other = 1 - link;
      wait_core($urandom_range(3_000, 800));
      other_training = training_starts[other];
      retrain_link(link, real'($urandom_range(3_000, 600)));
      if (training_starts[other] != other_training) fail($sformatf("link %0d retrained with link %0d", other, link));
    end

    // ACK transfer swept against the link reset
    auto_traffic = 1'b0;
    drain(100_000.0);
    link = 0;
    stream = 1;
    // Protocol models case 11: the first packet after link-up is O, with O
    // taken before or after the ACK.
    for (int step = 0; step < 24; step++) begin
      read_stream(stream, window);
      far_ack_hold(link, 1'b1);
      send_packets(stream, 3, 2, 16);
      wait_delivered(50_000.0);
      wait_ns(1_000.0);
      @(posedge clk_aon);
      edge_time = $realtime;
      far_announce(link);
      mark_training();
      u_phy.lose_lock(link, 600.0);
      wait_ns(real'(step) * 100.0 + 20.0);
      acked = model.next_seq[stream] - 8'd2;
      far_send(link, MESSAGE_ACK, stream, acked);
      far_ack_hold(link, 1'b0);
      wait_retrained(2'b01 << link, 50_000.0);
      wait_links_up(2'b11, 100_000.0);
      wait_delivered(50_000.0);
      wait_ns(3_000.0);
      seen = frames_after(link, stream, edge_time, seqs);
      if (seqs.size() > 0 && seqs[0] != window.oldest && seqs[0] != acked + 8'd1) begin
        fail($sformatf("step %0d: first frames after link-up%s, O was %02x and ACK(%02x) sent", step, seen, window.oldest, acked));
      end
    end
    expect_settled(50_000.0);

    // Retrain command with traffic on both links
    auto_traffic = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_core($urandom_range(3_000, 1_000));
      retrain_command();
      wait_links_up(2'b11, 150_000.0);
    end
    drain(200_000.0);
    expect_settled(50_000.0);
    expect_ingress_counters(10_000.0);
  endtask

  // TEST: TRAINING
  // Review case: half-rate fallback or failure of one link never retrains the other.
  localparam int LOCK_FLAPS = 600;

  task automatic test_training();
    logic [31:0] data;
    int other_training;
    start_block();
    reg_write(REG_TRAIN_CFG, 32'h0008_3320);
    if (seq_half_rate !== 1'b0) fail("power-on training did not end at full rate");
    expect_register(REG_STATUS, 32'h1F, 32'h03, 0.0);

    // Half rate at a wake when no far end answers at full rate
    u_far0.reply_at_full_rate = 1'b0;
    u_far1.reply_at_full_rate = 1'b0;
    reg_write(REG_IDLE_TIME, 32'd8);
    far_announce(0);
    far_announce(1);
    wait_asleep(100_000.0);
    reg_write(REG_IDLE_TIME, 32'd2000);
    reg_write(REG_CMD, CMD_WAKE);
    wait_status(32'h1F, 32'h13, 400_000.0, "half-rate training at a wake");
    link_reset_expected = '{1'b0, 1'b0};
    if (seq_half_rate !== 1'b1) fail("seq_half_rate low after fallback");
    if (u_phy.ftx_rate_changes == 0) fail("clk_ftx never changed rate");
    auto_streams = 8'hFF;
    auto_idle_percent = 30;
    auto_traffic = 1'b1;
    wait_core(4_000);
    u_far0.reply_at_full_rate = 1'b1;
    u_far1.reply_at_full_rate = 1'b1;

    // Back to full rate by the retrain command
    retrain_command();
    wait_status(32'h1F, 32'h03, 400_000.0, "full-rate training");
    link_reset_expected = '{1'b0, 1'b0};

    // Half rate when one far end reports no full-rate capability
    u_far1.full_rate_capable = 1'b0;
    retrain_command();
    wait_status(32'h1F, 32'h13, 400_000.0, "half rate for a far end without full rate");
    link_reset_expected = '{1'b0, 1'b0};
    u_far1.full_rate_capable = 1'b1;
    retrain_command();
    wait_status(32'h1F, 32'h03, 400_000.0, "full rate again");
    link_reset_expected = '{1'b0, 1'b0};

    // More than 512 lock losses in one training attempt of each link, with
    // lock_count and loss_count at 1 and replies held back, so that no link
    // reset clears the counter before it is read
    reg_write(REG_TRAIN_CFG, 32'h0008_33FF);
    reg_write(REG_LINK_CFG, 32'h0000_0111);
    for (int link = 0; link < LINKS; link++) begin
      if (link == 0) begin
        u_far0.reply_at_full_rate = 1'b0;
        u_far0.reply_at_half_rate = 1'b0;
      end else begin
        u_far1.reply_at_full_rate = 1'b0;
        u_far1.reply_at_half_rate = 1'b0;
      end
      far_announce(link);
      mark_training();
      u_phy.lose_lock(link, 1_000.0);
      wait_retrained(2'b01 << link, 50_000.0);
      if (link == 0) u_far0.lock_flaps(LOCK_FLAPS);
      else u_far1.lock_flaps(LOCK_FLAPS);
      wait_ns(real'(LOCK_FLAPS) * 160.0 + 1_000.0);
      expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'(LOCK_FLAPS), 5_000.0);
      expect_register(link_register(REG_RX_CODE_ERRORS, link), 32'hFFFF, 32'(LOCK_FLAPS), 1_000.0);
      if (link == 0) begin
        u_far0.reply_at_full_rate = 1'b1;
        u_far0.reply_at_half_rate = 1'b1;
      end else begin
        u_far1.reply_at_full_rate = 1'b1;
        u_far1.reply_at_half_rate = 1'b1;
      end
      wait_links_up(2'b11, 400_000.0);
    end
    reg_write(REG_LINK_CFG, 32'h0000_0441);
    reg_write(REG_TRAIN_CFG, 32'h0008_3320);

    // Link 0 fails to retrain while link 1 carries traffic
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FAILED);
    other_training = training_starts[1];
    u_far0.reply_at_full_rate = 1'b0;
    u_far0.reply_at_half_rate = 1'b0;
    far_announce(0);
    mark_training();
    u_phy.lose_lock(0, 1_000.0);
    wait_retrained(2'b01, 50_000.0);
    wait_status(32'h1F, 32'h06, 400_000.0, "link 0 failed, link 1 up");
    expect_register(REG_IRQ_STATUS, 32'h1, 32'h1, 10_000.0);
    wait_ns(200.0);
    if (irq !== 1'b1) fail("irq low with link 0 failed and enabled");
    if (training_starts[1] != other_training) fail("link 1 retrained while link 0 failed");
    if (seq_half_rate !== 1'b0) fail("rate changed by the failure of one link");
    auto_streams = 8'hF0;
    wait_core(6_000);
    if (training_starts[1] != other_training) fail("link 1 retrained while link 0 was down");

    // Recovery by the retrain command
    u_far0.reply_at_full_rate = 1'b1;
    u_far0.reply_at_half_rate = 1'b1;
    reg_write(REG_IRQ_STATUS, 32'h3);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    retrain_command();
    wait_status(32'h1F, 32'h03, 400_000.0, "recovery by retrain");
    link_reset_expected = '{1'b0, 1'b0};
    auto_streams = 8'hFF;
    wait_core(4_000);
    drain(200_000.0);
    expect_settled(50_000.0);
  endtask

  // TEST: ERRORS
  task automatic test_errors();
        start_block();
    set_replay(4_000, 8);
    auto_streams = 8'hFF;
    auto_idle_percent = 30;
    auto_traffic = 1'b1;
    wait_core(3_000);

    // Back-channel frames with a bad CRC-16, a code error or a disparity error
    u_far0.bad_crc16(3);
    expect_register(link_register(REG_RX_CRC_ERRORS, 0), 32'hFFFF, 32'd3, 50_000.0);
    u_far1.code_error(2);
    expect_register(link_register(REG_RX_CODE_ERRORS, 1), 32'hFFFF, 32'd2, 50_000.0);
    u_far0.disparity_error(2);
    expect_register(link_register(REG_RX_DISPARITY_ERRORS, 0), 32'hFFFF, 32'd2, 50_000.0);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'h1 << IRQ_ERROR, 5_000.0);
    expect_register(link_register(REG_RX_LOCK_LOSSES, 0), 32'hFFFF, 32'd0, 1_000.0);
    expect_register(link_register(REG_RX_LOCK_LOSSES, 1), 32'hFFFF, 32'd0, 1_000.0);
    wait_core(2_000);

    // Loss of lock in the middle of a frame
    for (int round = 0; round < 4; round++) begin
      int link = round % 2;
      start_word_time[link].delete();
      wait_start_word(link, 100_000.0);
      wait_ns(real'($urandom_range(200, 20)));
      retrain_link(link, 600.0);
    end

    // A burst of invalid symbols takes the receiver out of lock
    far_announce(1);
    mark_training();
    u_far1.code_error_burst(8);
    wait_retrained(2'b10, 50_000.0);
    wait_links_up(2'b11, 100_000.0);
    drain(200_000.0);
    expect_settled(50_000.0);
    wrong_length_case();
  endtask

  // An ACK in a frame of eight or six symbols is dropped with no count
  // (lpm_rtb specification, Back channel).
  task automatic wrong_length_case();
    int stream = 1;
    int link = 0;
    int crc_before;
    int dropped_before;
    int lengths[3] = '{8, 6, 8};
    logic [7:0] base;
    read_counter(REG_RX_CRC_ERRORS, link, crc_before);
    read_counter(REG_DROPPED_MESSAGES, link, dropped_before);
    base = model.next_seq[stream];
    far_ack_hold(link, 1'b1);
    offer_now(stream, 4);
    wait_delivered(20_000.0);
    foreach (lengths[i]) begin
      u_far0.wrong_length(1, lengths[i]);
      far_send(link, MESSAGE_ACK, stream, base);
      wait_ns(2_000.0);
      expect_stream(stream, 32'h00FF_00FF, {8'd0, base + 8'd1, 8'd0, base}, 0.0);
    end
    expect_register(link_register(REG_RX_CRC_ERRORS, link), 32'hFFFF, 32'(crc_before), 5_000.0);
    expect_register(link_register(REG_DROPPED_MESSAGES, link), 32'hFFFF, 32'(dropped_before), 5_000.0);
    far_ack_hold(link, 1'b0);
    wait_delivered(20_000.0);
    expect_settled(20_000.0);
  endtask

  // TEST: SETTINGS
  // Review case: settings are sent again after a link reset. LINK_CFG is
  // changed only while both links are idle, because the transmitter may take
  // a new scramble setting at any word.
  task automatic traffic_burst(int cycles);
    auto_streams = 8'hFF;
    auto_idle_percent = 40;
    auto_traffic = 1'b1;
    wait_core(cycles);
    auto_traffic = 1'b0;
    drain(200_000.0);
  endtask

  task automatic set_scramble(bit enable, int writes);
    repeat (writes) reg_write(REG_LINK_CFG, {20'h0, 4'd4, 4'd4, 3'b0, enable});
    wait_ns(2_000.0);
    u_far0.scramble = enable;
    u_far1.scramble = enable;
  endtask

  task automatic test_settings();
    logic [31:0] value;
    int starts;
    start_block();
    traffic_burst(2_000);

    // Scramble off written once, then each link retrains
    set_scramble(1'b0, 1);
    retrain_link(0, 1_000.0);
    retrain_link(1, 1_000.0);
    traffic_burst(3_000);

    // Scramble off written twice, then retrains by lock loss and by command
    set_scramble(1'b0, 2);
    retrain_link(0, 1_000.0);
    retrain_link(1, 1_000.0);
    traffic_burst(3_000);
    retrain_command();
    wait_links_up(2'b11, 200_000.0);
    traffic_burst(2_000);
    set_scramble(1'b1, 1);

    // loss_count written twice and ending at 2: three invalid symbols retrain link 0
    reg_write(REG_LINK_CFG, 32'h0000_0841);
    reg_write(REG_LINK_CFG, 32'h0000_0241);
    retrain_link(0, 1_000.0);
    far_announce(0);
    mark_training();
    u_far0.code_error_burst(3);
    wait_retrained(2'b01, 20_000.0);
    wait_links_up(2'b11, 100_000.0);

    // loss_count written once to 8: six invalid symbols keep the lock
    reg_write(REG_LINK_CFG, 32'h0000_0841);
    retrain_link(0, 1_000.0);
    starts = training_starts[0];
    u_far0.code_error_burst(6);
    wait_ns(10_000.0);
    if (training_starts[0] != starts) fail("six invalid symbols with loss_count 8 retrained link 0");
    expect_register(link_register(REG_RX_CODE_ERRORS, 0), 32'hFFFF, 32'd6, 10_000.0);
    expect_register(link_register(REG_RX_LOCK_LOSSES, 0), 32'hFFFF, 32'd0, 1_000.0);
    reg_write(REG_LINK_CFG, 32'h0000_0441);

    // Snapshots across a link reset carry the old value or a new count
    u_far1.bad_crc16(2);
    traffic_burst(2_000);
    expect_register(link_register(REG_RX_CRC_ERRORS, 1), 32'hFFFF, 32'd2, 20_000.0);
    far_announce(1);
    mark_training();
    u_phy.lose_lock(1, 2_000.0);
    repeat (60) begin
      reg_read(link_register(REG_RX_CRC_ERRORS, 1), value);
      if (value != 32'd2 && value != 32'd0) fail($sformatf("RX_CRC_ERRORS[1] read 0x%08x across a link reset", value));
      reg_read(link_register(REG_RX_CODE_ERRORS, 1), value);
      if (value != 32'd0) fail($sformatf("RX_CODE_ERRORS[1] read 0x%08x across a link reset", value));
      reg_read(link_register(REG_TX_FRAMES, 1), value);
      if (value > 32'hFFFF) fail($sformatf("TX_FRAMES[1] read 0x%08x across a link reset", value));
      wait_ns(150.0);
    end
    wait_retrained(2'b10, 20_000.0);
    wait_links_up(2'b11, 100_000.0);
    expect_register(link_register(REG_RX_CRC_ERRORS, 1), 32'hFFFF, 32'd0, 5_000.0);
    expect_register(link_register(REG_TX_FRAMES, 1), 32'hFFFF, 32'd0, 5_000.0);
    traffic_burst(2_000);
    expect_settled(50_000.0);

    // Two writes in a row: the destination must take the second one
    // (lpm_rtb interface, Collisions). A timeout of 60,000 cycles followed
    // by 400 must give a timeout within 8 us. The gap between the writes
    // steps over the handshake of the first.
    for (int gap = 0; gap < 16; gap++) begin
      far_ack_hold(0, 1'b1);
      set_replay(60_000, 8);
      repeat (gap) @(posedge hclk);
      set_replay(400, 8);
      read_counter(REG_TIMEOUTS, 0, starts);
      offer_now(1, 4);
      wait_delivered(20_000.0);
      wait_ns(8_000.0);
      read_counter(REG_TIMEOUTS, 0, value);
      if (value == starts) fail($sformatf("REPLAY_CFG written twice %0d hclk cycles apart: the core kept the first value", gap));
      far_ack_hold(0, 1'b0);
      wait_delivered(20_000.0);
      expect_settled(20_000.0);
    end
    set_replay(60_000, 8);

    // Scramble off and on again with no retrain between; the LFSR steps
    // while scrambling is off, so the far end stays in step.
    set_scramble(1'b0, 1);
    traffic_burst(2_000);
    set_scramble(1'b1, 1);
    traffic_burst(3_000);
    expect_settled(50_000.0);
  endtask

  // TEST: LOCK_IRQ
  // A lock loss is a burst of invalid back-channel symbols from the far end.
  // The burst keeps the receiver out of lock for 16 clk_bcr cycles (1.28 us),
  // more than two clk_aon cycles, so the sequencer always sees the loss and
  // retrains the link. A loss shorter than one clk_aon cycle may leave the
  // link up with its count kept, which these cases must not depend on.
  localparam int LOSS_SYMBOLS = 16;
  localparam int CLEAR_WRITES = 250;              // 5 us of clear writes, one per hclk cycle
  localparam logic [31:0] LOCK_IRQ_MASK = 32'h0000_0030;

  logic [1:0] lock_status_model = 2'b00;          // IRQ_STATUS[5:4] as the model has it
  logic [1:0] lock_enable_model = 2'b00;
  bit         irq_low_expected = 1'b0;

  always @(negedge hclk) begin
    if (irq_low_expected && irq !== 1'b0) begin
      fail($sformatf("irq high with IRQ_ENABLE[5:4] %b and IRQ_STATUS[5:4] %b", lock_enable_model, lock_status_model));
      irq_low_expected = 1'b0;
    end
  end

  task automatic lose_receiver_lock(int link);
    if (link == 0) u_far0.code_error_burst(LOSS_SYMBOLS);
    else u_far1.code_error_burst(LOSS_SYMBOLS);
  endtask

  task automatic hold_replies(int link, bit hold);
    if (link == 0) begin
      u_far0.reply_at_full_rate = !hold;
      u_far0.reply_at_half_rate = !hold;
    end else begin
      u_far1.reply_at_full_rate = !hold;
      u_far1.reply_at_half_rate = !hold;
    end
  endtask

  // Reads IRQ_STATUS and compares bits 5:4 with the model. Bits 3:0 are
  // not compared, because the code errors of each burst set bit 3.
  task automatic check_lock_status(string what);
    logic [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    if (data[31:6] != '0) fail($sformatf("%s: IRQ_STATUS reads 0x%08x, bits 31:6 not zero", what, data));
    if (data[5:4] !== lock_status_model) begin
      fail($sformatf("%s: IRQ_STATUS[5:4] reads %b, expected %b", what, data[5:4], lock_status_model));
    end
    lock_status_model = data[5:4];
  endtask

  // irq changes at the hclk edge that ends the data phase, which is where
  // reg_write returns, so it is read a few nanoseconds later.
  task automatic check_irq(string what);
    bit expected;
    expected = irq_level({lock_status_model, 4'h0}, {lock_enable_model, 4'h0});
    wait_ns(30.0);
    if (irq !== expected) begin
      fail($sformatf("%s: irq %b with IRQ_STATUS[5:4] %b and IRQ_ENABLE[5:4] %b", what, irq, lock_status_model, lock_enable_model));
    end
  endtask

  task automatic write_lock_enable(logic [31:0] value);
    logic [31:0] data;
    reg_write(REG_IRQ_ENABLE, value);
    lock_enable_model = value[5:4];
    reg_read(REG_IRQ_ENABLE, data);
    if (data != (value & IRQ_MASK)) fail($sformatf("IRQ_ENABLE wrote 0x%08x, read 0x%08x", value, data));
  endtask

  task automatic write_lock_clear(logic [31:0] value, string what);
    logic [IRQ_BITS-1:0] status;
    reg_write(REG_IRQ_STATUS, value);
    status = irq_status_next({lock_status_model, 4'h0}, value[IRQ_BITS-1:0], '0);
    lock_status_model = status[5:4];
    check_irq(what);
    check_lock_status(what);
  endtask

  // Reads IRQ_STATUS back to back until the bit of the link is set, so that
  // it is seen well inside the 1 to 1.5 us before the link reset.
  task automatic wait_lock_irq(int link, real timeout_ns, output logic [31:0] status);
    realtime start;
    start = $realtime;
    do begin
      reg_read(REG_IRQ_STATUS, status);
      if (status[lock_loss_bit(link)] === 1'b1) return;
    end while ($realtime - start < timeout_ns);
    fail($sformatf("lock loss of link %0d: IRQ_STATUS[%0d] not set within %0.0f ns, IRQ_STATUS 0x%08x",
                   link, lock_loss_bit(link), timeout_ns, status));
  endtask

  task automatic wait_irq_high(string what, real timeout_ns);
    realtime start;
    start = $realtime;
    while (irq !== 1'b1) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: irq did not rise within %0.0f ns", what, timeout_ns));
        break;
      end
      @(negedge hclk);
    end
  endtask

  // Lock loss of one link while it is up, and its retrain
  task automatic lock_loss_up(int link, string what);
    logic [31:0] status;
    logic [1:0]  expected;
    realtime     start;
    far_announce(link);
    mark_training();
    start = $realtime;
    lose_receiver_lock(link);
    if (lock_enable_model[link]) wait_irq_high(what, 5_000.0);
    wait_lock_irq(link, 5_000.0, status);
    note($sformatf("%s: IRQ_STATUS[%0d] seen %0.0f ns after the burst started", what, lock_loss_bit(link), $realtime - start));
    expected = lock_status_model | (2'b01 << link);
    if (status[5:4] !== expected) begin
      fail($sformatf("%s: IRQ_STATUS[5:4] reads %b, expected %b", what, status[5:4], expected));
    end
    lock_status_model = status[5:4];
  endtask

  task automatic wait_link_back(int link);
    wait_retrained(2'b01 << link, 50_000.0);
    wait_links_up(2'b11, 100_000.0);
  endtask

  task automatic test_lock_irq();
    logic [31:0] data;
    logic [31:0] patterns[$];
    logic [11:0] addresses[$];
    bit          writes[$];
    logic [31:0] wdata[$];
    logic [31:0] rdata[$];
    logic [IRQ_BITS-1:0] status;
    int          bit_index;
    int          other;

    // Reset values in the first transfers after por_n
    power_on(1000.0 + real'($urandom_range(200, 0)));
    repeat (2) @(posedge hclk);
    reg_read(REG_IRQ_STATUS, data);
    if (data != 32'h0) fail($sformatf("IRQ_STATUS after power-on reads 0x%08x, expected 0", data));
    reg_read(REG_IRQ_ENABLE, data);
    if (data != 32'h0) fail($sformatf("IRQ_ENABLE after power-on reads 0x%08x, expected 0", data));
    wait_links_up(2'b11, 150_000.0);

    // Sleep stays off, so clk_bcr never stops soon after a loss. A loss
    // counted a few clk_bcr cycles before a stop may never reach a snapshot.
    reg_write(REG_CTRL, 32'h0);
    lock_status_model = 2'b00;
    check_lock_status("after both links came up");

    // IRQ_ENABLE[5:4] holds what was written and bits 31:6 read 0
    patterns = '{32'h0000_0010, 32'h0000_0020, 32'h0000_0030, 32'hFFFF_FFFF, 32'hFFFF_FFCF, 32'hA5A5_5A5A, 32'h0};
    foreach (patterns[i]) write_lock_enable(patterns[i]);
    write_lock_clear(32'hFFFF_FFFF, "write of 0xFFFFFFFF to IRQ_STATUS");

    // Read right behind a write of IRQ_ENABLE returns the new value
    addresses = '{REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE};
    writes = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    wdata = '{32'h10, 32'h0, 32'h20, 32'h0, 32'h0, 32'h0};
    ahb_pipeline(addresses, writes, wdata, rdata);
    if (rdata[1] != 32'h10 || rdata[3] != 32'h20 || rdata[5] != 32'h0) begin
      fail($sformatf("IRQ_ENABLE read right behind writes of 0x10, 0x20 and 0: 0x%08x 0x%08x 0x%08x", rdata[1], rdata[3], rdata[5]));
    end

    // Lock loss of each link with its enable at 0: only its own bit is set,
    // irq stays low until the enable is written, and the bit is RW1C
    for (int link = 0; link < LINKS; link++) begin
      bit_index = lock_loss_bit(link);
      other = lock_loss_bit(1 - link);
      write_lock_enable(32'h0);
      irq_low_expected = 1'b1;
      lock_loss_up(link, $sformatf("lock loss of link %0d, enable 0", link));
      wait_link_back(link);
      check_lock_status($sformatf("link %0d back up after its lock loss", link));
      irq_low_expected = 1'b0;
      check_irq($sformatf("link %0d lock loss with IRQ_ENABLE[%0d] 0", link, bit_index));

      write_lock_enable(32'h1 << bit_index);
      check_irq($sformatf("IRQ_ENABLE[%0d] set after the lock loss of link %0d", bit_index, link));
      write_lock_clear(32'h0, $sformatf("0 written to IRQ_STATUS[%0d]", bit_index));
      write_lock_clear(32'h1 << other, $sformatf("1 written to IRQ_STATUS[%0d] only", other));
      write_lock_clear(IRQ_MASK & ~(32'h1 << bit_index), $sformatf("1 written to every IRQ_STATUS bit but %0d", bit_index));

      // Clear, with a read of IRQ_STATUS right behind it
      addresses = '{REG_IRQ_STATUS, REG_IRQ_STATUS};
      writes = '{1'b1, 1'b0};
      wdata = '{32'h1 << bit_index, 32'h0};
      ahb_pipeline(addresses, writes, wdata, rdata);
      status = irq_status_next({lock_status_model, 4'h0}, 6'(32'h1 << bit_index), '0);
      lock_status_model = status[5:4];
      if (rdata[1][5:4] !== lock_status_model) begin
        fail($sformatf("IRQ_STATUS read right behind the clear of bit %0d: [5:4] %b, expected %b", bit_index,
                       rdata[1][5:4], lock_status_model));
      end
      check_irq($sformatf("IRQ_STATUS[%0d] cleared", bit_index));
      check_lock_status($sformatf("IRQ_STATUS[%0d] cleared", bit_index));
    end

    // Second loss of each link, enable set
    // The count restarts from the 0 of the last link reset, which snapshots
    // took long before, so it raises the bit again. A count back at its old
    // value before any snapshot of the reset domain would raise nothing. The
    // bit is cleared as soon as it is seen, so the snapshots that follow
    // (the same count, then 0 after the link reset) must raise nothing. The
    // clear can land on either side of the link reset, and lock_loss_training
    // checks both snapshots at known times.
    for (int link = 0; link < LINKS; link++) begin
      bit_index = lock_loss_bit(link);
      write_lock_enable(32'h1 << bit_index);
      check_irq($sformatf("link %0d up with IRQ_ENABLE[%0d] set", link, bit_index));
      lock_loss_up(link, $sformatf("second lock loss of link %0d, enable 1", link));
      check_irq($sformatf("second lock loss of link %0d", link));
      write_lock_clear(32'h1 << bit_index, $sformatf("IRQ_STATUS[%0d] cleared after the second loss", bit_index));
      wait_link_back(link);
      wait_ns(5_000.0);
      check_lock_status($sformatf("link %0d back up after a cleared lock loss", link));
      check_irq($sformatf("link %0d back up after a cleared lock loss", link));
    end

    // Loss on both links at once; clearing one bit leaves the other
    write_lock_enable(32'h30);
    far_announce(0);
    far_announce(1);
    mark_training();
    lose_receiver_lock(0);
    lose_receiver_lock(1);
    wait_irq_high("lock loss of both links", 5_000.0);
    expect_register(REG_IRQ_STATUS, LOCK_IRQ_MASK, LOCK_IRQ_MASK, 5_000.0);
    lock_status_model = 2'b11;
    check_irq("lock loss of both links");
    write_lock_clear(32'h10, "IRQ_STATUS[4] cleared with both bits set");
    write_lock_clear(32'h20, "IRQ_STATUS[5] cleared");
    wait_retrained(2'b11, 50_000.0);
    wait_links_up(2'b11, 100_000.0);
    check_lock_status("both links back up");

    // The rest of the cases have their own tasks
    for (int link = 0; link < LINKS; link++) lock_irq_against_clear(link);
    for (int link = 0; link < LINKS; link++) lock_loss_training(link);
    phy_lock_loss(0);

    // por_n with both bits and both enables set
    write_lock_enable(32'h30);
    lock_loss_up(1, "lock loss of link 1 before por_n");
    power_on(1000.0);
    repeat (2) @(posedge hclk);
    reg_read(REG_IRQ_STATUS, data);
    if (data != 32'h0) fail($sformatf("IRQ_STATUS after por_n with bit 5 set reads 0x%08x, expected 0", data));
    reg_read(REG_IRQ_ENABLE, data);
    if (data != 32'h0) fail($sformatf("IRQ_ENABLE after por_n with bits 5:4 set reads 0x%08x, expected 0", data));
    if (irq !== 1'b0) fail("irq high after por_n");
    wait_links_up(2'b11, 150_000.0);
  endtask

  // Clear writes to IRQ_STATUS fill every hclk cycle from 200 ns before the
  // loss to well after its link reset, so the event of the loss meets a
  // clear in its own cycle. The bit must be set by it and then live for
  // exactly one cycle, until the next clear, which irq shows as a pulse of
  // one hclk cycle.
  task automatic lock_irq_against_clear(int link);
    logic [11:0] addresses[$];
    bit          writes[$];
    logic [31:0] wdata[$];
    logic [31:0] rdata[$];
    int          bit_index;
    int          pulses;
    int          high_cycles;
    bit          streaming;
    bit          last;
    realtime     start;
    realtime     pulse_time;
    bit_index = lock_loss_bit(link);
    write_lock_enable(32'h1 << bit_index);
    write_lock_clear(IRQ_MASK, $sformatf("IRQ_STATUS cleared before the clear writes of link %0d", link));
    for (int i = 0; i < CLEAR_WRITES; i++) begin
      addresses.push_back(REG_IRQ_STATUS);
      writes.push_back(1'b1);
      wdata.push_back(32'h1 << bit_index);
    end
    far_announce(link);
    mark_training();
    pulses = 0;
    high_cycles = 0;
    last = 1'b0;
    streaming = 1'b1;
    start = $realtime;
    fork
      begin
        ahb_pipeline(addresses, writes, wdata, rdata);
        streaming = 1'b0;
      end
      begin
        wait_ns(200.0);
        lose_receiver_lock(link);
      end
      begin
        while (streaming) begin
          @(negedge hclk);
          if (irq === 1'b1) begin
            high_cycles++;
            if (!last) pulses++;
            pulse_time = $realtime - start;
          end
          last = irq === 1'b1;
        end
      end
    join
    note($sformatf("link %0d: %0d irq pulses under %0d clear writes over %0.0f ns, the last %0.0f ns after they began",
                   link, pulses, CLEAR_WRITES, $realtime - start, pulse_time));
    if (pulses == 0) begin
      fail($sformatf("lock loss of link %0d under a clear write in every cycle: irq never rose, the clear in the event's cycle left IRQ_STATUS[%0d] at 0",
                     link, bit_index));
    end else if (pulses > 1 || high_cycles != 1) begin
      fail($sformatf("lock loss of link %0d under a clear write in every cycle: %0d irq pulses over %0d hclk cycles, expected one of one cycle",
                     link, pulses, high_cycles));
    end
    lock_status_model = 2'b00;
    check_irq($sformatf("clear writes of link %0d ended", link));
    check_lock_status($sformatf("clear writes of link %0d ended", link));
    wait_link_back(link);
    check_lock_status($sformatf("link %0d back up after the clear writes", link));
  endtask

  // During training a loss starts no retrain and the count stays, so the
  // snapshots repeat one non-zero count for as long as needed. The far end
  // holds its training replies and the attempt lasts 255 aon cycles.
  task automatic lock_loss_training(int link);
    logic [31:0] status;
    logic [31:0] count;
    logic [15:0] previous;
    int          bit_index;
    bit_index = lock_loss_bit(link);
    write_lock_enable(32'h0);
    reg_write(REG_TRAIN_CFG, 32'h0008_33FF);
    hold_replies(link, 1'b1);
    far_announce(link);
    mark_training();
    u_phy.lose_lock(link, 1_000.0);
    wait_retrained(2'b01 << link, 50_000.0);
    wait_ns(3_000.0);
    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'h0, 1_000.0);
    write_lock_clear(IRQ_MASK, $sformatf("link %0d training, IRQ_STATUS cleared", link));

    lose_receiver_lock(link);
    wait_lock_irq(link, 5_000.0, status);
    lock_status_model = status[5:4];
    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'h1, 2_000.0);
    note($sformatf("link %0d training: one loss counted, IRQ_STATUS 0x%08x", link, status));
    write_lock_clear(32'h1 << bit_index, $sformatf("link %0d training, first loss cleared", link));

    // Repeated snapshots of the count, about three in each microsecond
    previous = 16'd1;
    for (int step = 0; step < 10; step++) begin
      wait_ns(1_000.0);
      reg_read(link_register(REG_RX_LOCK_LOSSES, link), count);
      if (count[15:0] != 16'd1) fail($sformatf("RX_LOCK_LOSSES[%0d] reads %0d in training with one loss", link, count[15:0]));
      if (counter_rise(previous, count[15:0])) lock_status_model[link] = 1'b1;
      previous = count[15:0];
      check_lock_status($sformatf("link %0d training, RX_LOCK_LOSSES repeated at %0d", link, count[15:0]));
    end

    // A second loss in the same attempt
    lose_receiver_lock(link);
    wait_lock_irq(link, 5_000.0, status);
    lock_status_model = status[5:4];
    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'h2, 2_000.0);
    check_lock_status($sformatf("link %0d training, second loss", link));

    // The link comes up with its count kept, then a PHY lock loss retrains
    // it and the link reset takes the count from 2 to 0
    hold_replies(link, 1'b0);
    wait_links_up(2'b11, 400_000.0);
    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'h2, 1_000.0);
    write_lock_clear(32'h1 << bit_index, $sformatf("link %0d up with two losses counted", link));
    far_announce(link);
    mark_training();
    u_phy.lose_lock(link, 1_000.0);
    wait_link_back(link);
    wait_ns(2_000.0);
    reg_read(link_register(REG_RX_LOCK_LOSSES, link), count);
    if (count[15:0] != 16'd0) fail($sformatf("RX_LOCK_LOSSES[%0d] reads %0d after the link reset", link, count[15:0]));
    if (counter_rise(16'd2, count[15:0])) lock_status_model[link] = 1'b1;
    check_lock_status($sformatf("link %0d reset with RX_LOCK_LOSSES from 2 to 0", link));
    reg_write(REG_TRAIN_CFG, 32'h0008_3340);
  endtask

  // A PHY lock loss that stops clk_bcr is seen as a retrain, because the
  // receiver counts nothing, so no lock-loss bit is set. It comes well after
  // the last burst, which then has reached its snapshot.
  task automatic phy_lock_loss(int link);
    logic [31:0] count;
    write_lock_enable(32'h30);
    u_phy.stop_bcr_without_lock = 1'b1;
    far_announce(link);
    mark_training();
    u_phy.lose_lock(link, 3_000.0);
    wait_link_back(link);
    u_phy.stop_bcr_without_lock = 1'b0;
    wait_ns(2_000.0);
    reg_read(link_register(REG_RX_LOCK_LOSSES, link), count);
    if (count[15:0] != 16'd0) fail($sformatf("RX_LOCK_LOSSES[%0d] reads %0d after a PHY lock loss", link, count[15:0]));
    check_lock_status($sformatf("PHY lock loss of link %0d with clk_bcr stopped", link));
    check_irq($sformatf("PHY lock loss of link %0d with clk_bcr stopped", link));
  endtask

  // TEST: RATE NEGOTIATION
  task automatic far_rate(int link, bit capable, bit replies_at_full, real delay_ns);
    if (link == 0) begin
      u_far0.full_rate_capable = capable;
      u_far0.reply_at_full_rate = replies_at_full;
      u_far0.reply_delay_ns = delay_ns;
    end else begin
      u_far1.full_rate_capable = capable;
      u_far1.reply_at_full_rate = replies_at_full;
      u_far1.reply_delay_ns = delay_ns;
    end
  endtask

  // Waits until both links are up or one has failed, then compares
  // STATUS[4:0] and seq_half_rate, and again after a full attempt.
  task automatic expect_rate(logic [4:0] expected, string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    do begin
      wait_ns(2_000.0);
      reg_read(REG_STATUS, data);
    end while (data[1:0] != 2'b11 && data[3:2] == 2'b00 && $realtime - start < 600_000.0);
    note($sformatf("%s: STATUS[4:0] %05b after %0.1f us", what, data[4:0], ($realtime - start) / 1000.0));
    if (data[4:0] !== expected) begin
      fail($sformatf("%s: STATUS[4:0] reads %05b, expected %05b", what, data[4:0], expected));
    end
    if (seq_half_rate !== expected[STATUS_HALF_RATE]) begin
      fail($sformatf("%s: seq_half_rate %b, expected %b", what, seq_half_rate, expected[STATUS_HALF_RATE]));
    end
    link_reset_expected = '{1'b0, 1'b0};
    wait_ns(40_000.0);
    reg_read(REG_STATUS, data);
    if (data[4:0] !== expected) begin
      fail($sformatf("%s: STATUS[4:0] reads %05b 40 us later, expected %05b", what, data[4:0], expected));
    end
  endtask

  task automatic expect_training_starts(int first[2], int link0, int link1, string what);
    int expected[2];
    expected = '{link0, link1};
    for (int link = 0; link < LINKS; link++) begin
      if (training_starts[link] - first[link] != expected[link]) begin
        fail($sformatf("%s: link %0d trained %0d times, expected %0d", what, link,
                       training_starts[link] - first[link], expected[link]));
      end
    end
  endtask

  task automatic sleep_and_wake();
    reg_write(REG_IDLE_TIME, 32'd8);
    far_announce(0);
    far_announce(1);
    wait_asleep(100_000.0);
    reg_write(REG_IDLE_TIME, 32'd2000);
    reg_write(REG_CMD, CMD_WAKE);
  endtask

  // The link that trains first is up until the fallback resets it, which
  // its far end must then expect again.
  task automatic announce_after_data_mode(int link);
    realtime start;
    start = $realtime;
    while (!(link == 0 ? u_far0.in_data_mode : u_far1.in_data_mode)) begin
      if ($realtime - start > 40_000.0) begin
        fail($sformatf("link %0d did not enter data mode", link));
        break;
      end
      wait_ns(100.0);
    end
    far_announce(link);
  endtask

  task automatic rate_traffic();
    auto_streams = 8'hFF;
    auto_idle_percent = 30;
    auto_traffic = 1'b1;
    wait_core(3_000);
    drain(200_000.0);
    expect_settled(50_000.0);
  endtask

  // The rate stays open until each link has trained or used its full-rate
  // attempts, so a late answer without full rate still brings half rate.
  task automatic test_rate_late();
    int first[2];
    start_block();
    expect_register(REG_STATUS, 32'h1F, 32'h03, 0.0);

    // Far end 0 without full rate answers 15 us into the first attempt
    far_rate(0, 1'b0, 1'b1, 15_000.0);
    first = training_starts;
    retrain_command();
    announce_after_data_mode(1);
    expect_rate(5'h13, "retrain, far end 0 without full rate and 15 us late");
    expect_training_starts(first, 2, 2, "retrain, far end 0 late");
    rate_traffic();

    first = training_starts;
    sleep_and_wake();
    announce_after_data_mode(1);
    expect_rate(5'h13, "wake, far end 0 without full rate and 15 us late");
    expect_training_starts(first, 2, 2, "wake, far end 0 late");

    // The same on link 1
    far_rate(0, 1'b1, 1'b1, 0.0);
    far_rate(1, 1'b0, 1'b1, 25_000.0);
    first = training_starts;
    retrain_command();
    announce_after_data_mode(0);
    expect_rate(5'h13, "retrain, far end 1 without full rate and 25 us late");
    expect_training_starts(first, 2, 2, "retrain, far end 1 late");

    // A late answer with full rate keeps full rate
    far_rate(1, 1'b1, 1'b1, 25_000.0);
    first = training_starts;
    retrain_command();
    expect_rate(5'h03, "retrain, far end 1 with full rate and 25 us late");
    expect_training_starts(first, 1, 1, "retrain, far end 1 late at full rate");

    // A link that never answers at full rate, beside one that trains at
    // once, has full_tries attempts in the negotiation and link_tries more
    // at full rate, and then stays down
    reg_write(REG_TRAIN_CFG, 32'h0008_3320);
    far_rate(1, 1'b1, 1'b1, 0.0);
    far_rate(0, 1'b1, 1'b0, 0.0);
    first = training_starts;
    retrain_command();
    expect_rate(5'h06, "retrain, far end 0 silent at full rate");
    expect_training_starts(first, 6, 1, "retrain, far end 0 silent at full rate");
    far_rate(0, 1'b1, 1'b1, 0.0);
    reg_write(REG_TRAIN_CFG, 32'h0008_3340);
    reg_write(REG_IRQ_STATUS, 32'h3);
    first = training_starts;
    retrain_command();
    expect_rate(5'h03, "retrain, both far ends with full rate");
    expect_training_starts(first, 1, 1, "retrain, both far ends with full rate");
    rate_traffic();
  endtask

  // TEST: IDLE_COUNT
  // Short packets at a steady rate, with gaps well below IDLE_TIME, must
  // never let the idle count expire. A sleep request shows at the port as a
  // fall of pkt_ready outside a reset, even when the core answers abort.
  bit      idle_watch = 1'b0;
  string   steady_case = "";                   // fail at once on a request in this case
  realtime steady_start = 0.0;
  int      ready_falls = 0;
  realtime first_fall_time = 0.0;
  realtime ready_fall_time = 0.0;
  realtime last_word_time = 0.0;
  longint  words_counted = 0;

  always @(negedge clk_core) begin
    if (words_accepted != words_counted) begin
      words_counted = words_accepted;
      last_word_time = $realtime;
    end
  end

  always @(negedge pkt_ready) begin
    if (idle_watch && por_n === 1'b1) begin
      if (ready_falls == 0) first_fall_time = $realtime;
      ready_falls++;
      ready_fall_time = $realtime;
      if (steady_case != "" && ready_falls == 1) begin
        fail($sformatf("%s: sleep request %0.0f ns after the start and %0.0f ns after the last word, although ingress was never idle for IDLE_TIME",
                       steady_case, $realtime - steady_start, $realtime - last_word_time));
      end
    end
  end

  // Offers a packet every period_ns for span_ns, rotating over the streams
  // of stream_mask, and sets CTRL.sleep_enable after the third packet.
  // Sleep is turned off again before the last gap, so that no entry follows
  // the case.
  task automatic steady_packets(string what, logic [7:0] stream_mask, int words, real period_ns, real span_ns,
                                bit ignore_space);
    offer_t  offer;
    realtime start;
    int      stream;
    int      count;
    start = $realtime;
    stream = 0;
    count = 0;
    ready_falls = 0;
    steady_case = what;
    steady_start = start;
    idle_watch = 1'b1;
    while ($realtime - start < span_ns) begin
      while (!stream_mask[stream]) stream = (stream + 1) % STREAMS;
      offer = make_offer(stream, words);
      offer.ignore_space = ignore_space;
      offers.push_back(offer);
      stream = (stream + 1) % STREAMS;
      count++;
      if (count == 3) reg_write(REG_CTRL, 32'h1);
      if ($realtime - start + period_ns >= span_ns) reg_write(REG_CTRL, 32'h0);
      wait_ns(start + real'(count) * period_ns - $realtime);
    end
    wait_offers_taken(20_000.0);
    idle_watch = 1'b0;
    steady_case = "";
    note($sformatf("%s: %0d packets, %0d sleep requests", what, count, ready_falls));
    if (ready_falls > 1) fail($sformatf("%s: %0d sleep requests in %0.0f ns", what, ready_falls, span_ns));
    if (seq_asleep !== 1'b0) fail($sformatf("%s: asleep under steady traffic", what));
  endtask

  task automatic test_idle_count();
    int          stream;
    int          accepted;
    int          idle_time;
    realtime     enabled;
    real         delay;
    real         period;
    real         earliest;
    real         latest;

    start_block();
    set_replay(60_000, 8);
    reg_write(REG_CTRL, 32'h0);

    // Two-word packets every 2 us at IDLE_TIME 12 (6 us)
    reg_write(REG_IDLE_TIME, 32'd12);
    steady_packets("2-word packets every 2 us, IDLE_TIME 12", 8'hFF, 2, 2_000.0, 100_000.0, 1'b0);
    wait_delivered(50_000.0);

    // Two-word packets every microsecond at IDLE_TIME 16
    reg_write(REG_IDLE_TIME, 32'd16);
    steady_packets("2-word packets every 1 us, IDLE_TIME 16", 8'hFF, 2, 1_000.0, 40_000.0, 1'b0);
    wait_delivered(50_000.0);

    // Packets dropped for space: stream 4 is filled with its ACKs held
    stream = 4;
    far_ack_hold(1, 1'b1);
    accepted = 0;
    while (pkt_space[stream] === 1'b1 && accepted < 10) begin
      offers.push_back(make_offer(stream, 64));
      wait_offers_taken(20_000.0);
      wait_core(3);
      accepted++;
    end
    if (pkt_space[stream] !== 1'b0) fail("stream 4 still has space after ten 64-word packets");
    reg_write(REG_IDLE_TIME, 32'd12);
    steady_packets("2-word packets dropped for space every 2 us, IDLE_TIME 12", 8'h10, 2, 2_000.0, 40_000.0, 1'b1);
    expect_ingress_counters(5_000.0);
    far_ack_hold(1, 1'b0);
    wait_delivered(50_000.0);
    expect_settled(20_000.0);

    // Sleep enabled right after the last of many short packets: the
    // request must follow that word after IDLE_TIME + 5 to IDLE_TIME + 9
    // aon cycles, whatever the count was before
    idle_time = 40;
    reg_write(REG_IDLE_TIME, 32'(idle_time));
    earliest = real'(idle_time + 5) * aon_period - 50.0;
    latest = real'(idle_time + 9) * aon_period + 100.0;
    for (int round = 0; round < 4; round++) begin
      period = 2_000.0 + real'($urandom_range(499, 0));
      for (int i = 0; i < 15; i++) begin
        offers.push_back(make_offer(i % STREAMS, 2));
        wait_ns(period);
      end
      wait_offers_taken(20_000.0);
      wait_delivered(20_000.0);
      far_announce(0);
      far_announce(1);
      ready_falls = 0;
      idle_watch = 1'b1;
      reg_write(REG_CTRL, 32'h1);
      enabled = $realtime;
      while (ready_falls == 0 && $realtime - enabled < 100_000.0) wait_ns(50.0);
      idle_watch = 1'b0;
      delay = ready_fall_time - last_word_time;
      if (ready_falls == 0) begin
        fail($sformatf("no sleep request within 100 us of setting CTRL.sleep_enable, IDLE_TIME %0d", idle_time));
      end else begin
        note($sformatf("sleep request %0.0f ns after the last word, IDLE_TIME %0d", delay, idle_time));
        if (delay < earliest || delay > latest) begin
          fail($sformatf("sleep request %0.0f ns after the last word, %0.2f of IDLE_TIME %0d (%0.0f ns), expected %0.0f to %0.0f ns",
                         delay, delay / (real'(idle_time) * aon_period), idle_time, real'(idle_time) * aon_period,
                         earliest, latest));
        end
      end
      wait_asleep(100_000.0);
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_CMD, CMD_WAKE);
      wait_links_up(2'b11, 200_000.0);
    end

    drain(100_000.0);
    expect_settled(20_000.0);
    expect_ingress_counters(10_000.0);
  endtask

  // TEST: IDLE_LAG
  // Each word that transfers restarts the idle count within its own
  // two-flop delay into clk_aon. With CTRL.sleep_enable 0 and ingress idle
  // for longer than IDLE_TIME, one packet of 2 to 8 words transfers and CTRL
  // is written 0x1 0.14 to 0.77 us after its last word. The packet is
  // offered at eight phases over two clk_aon cycles, so that it meets every
  // point of the activity report's period. The sleep request must follow
  // the last word after IDLE_TIME + 5 to IDLE_TIME + 9 aon cycles, as after
  // any word. A word that reached the count only with a later report let
  // the idle count from before the packet, already past IDLE_TIME, raise
  // the request 1.6 to 2.3 us after the packet.
  localparam int IDLE_LAG_PHASES = 8;
  localparam int IDLE_LAG_OFFSETS = 4;

  task automatic test_idle_lag();
    int      idle_time;
    int      words;
    int      trial;
    real     phase;
    real     offset;
    real     delay;
    real     earliest;
    real     latest;
    realtime enabled;

    start_block();
    set_replay(60_000, 8);
    reg_write(REG_CTRL, 32'h0);
    idle_time = 20;
    reg_write(REG_IDLE_TIME, 32'(idle_time));
    earliest = real'(idle_time + 5) * aon_period - 50.0;
    latest = real'(idle_time + 9) * aon_period + 100.0;
    trial = 0;
    for (int p = 0; p < IDLE_LAG_PHASES; p++) begin
      for (int o = 0; o < IDLE_LAG_OFFSETS; o++) begin
        phase = real'(p) * 2.0 * aon_period / real'(IDLE_LAG_PHASES);
        offset = 140.0 + real'(o) * 210.0;
        words = 2 + (trial % 7);
        // Ingress idle for longer than IDLE_TIME, with sleep off
        wait_ns(real'(idle_time + 8) * aon_period);
        @(posedge clk_aon);
        wait_ns(phase);
        offers.push_back(make_offer(trial % STREAMS, words));
        wait_offers_taken(20_000.0);
        wait_ns(last_word_time + offset - $realtime);
        far_announce(0);
        far_announce(1);
        ready_falls = 0;
        idle_watch = 1'b1;
        reg_write(REG_CTRL, 32'h1);
        enabled = $realtime;
        while (ready_falls == 0 && $realtime - enabled < 100_000.0) wait_ns(50.0);
        idle_watch = 1'b0;
        delay = ready_fall_time - last_word_time;
        if (ready_falls == 0) begin
          fail($sformatf("no sleep request within 100 us of setting CTRL.sleep_enable, IDLE_TIME %0d", idle_time));
        end else begin
          note($sformatf("%0d words at phase %0.0f ns, CTRL %0.0f ns after the last word: sleep request %0.0f ns after it",
                         words, phase, offset, delay));
          if (delay < earliest || delay > latest) begin
            fail($sformatf("%0d words at phase %0.0f ns of two aon cycles, CTRL.sleep_enable written %0.0f ns after the last word: sleep request %0.0f ns after that word, expected %0.0f to %0.0f ns (IDLE_TIME %0d + 5 to + 9 aon cycles)",
                           words, phase, offset, delay, earliest, latest, idle_time));
          end
        end
        wait_asleep(100_000.0);
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_CMD, CMD_WAKE);
        wait_links_up(2'b11, 200_000.0);
        trial++;
      end
    end

    drain(100_000.0);
    expect_settled(20_000.0);
    expect_ingress_counters(10_000.0);
  endtask

  // TEST: COMMAND_PAIRS
  // Two writes of one CMD bit with 0 to 31 reads of ID between them, so
  // 1 to 32 hclk cycles apart. Each write starts its command, so the pair
  // retrains both links while awake and wakes the block while asleep.
  localparam int COMMAND_SPACINGS = 32;
  localparam real COMMAND_WAIT_NS = 40_000.0;

  task automatic command_pair(logic [31:0] command, int reads);
    logic [11:0] addresses[$];
    bit          writes[$];
    logic [31:0] wdata[$];
    logic [31:0] rdata[$];
    addresses.push_back(REG_CMD);
    writes.push_back(1'b1);
    wdata.push_back(command);
    repeat (reads) begin
      addresses.push_back(REG_ID);
      writes.push_back(1'b0);
      wdata.push_back(32'h0);
    end
    addresses.push_back(REG_CMD);
    writes.push_back(1'b1);
    wdata.push_back(command);
    ahb_pipeline(addresses, writes, wdata, rdata);
  endtask

  task automatic test_command_pairs();
    realtime start;
    bit      trained;
    start_block();
    reg_write(REG_CTRL, 32'h0);

    // CMD.retrain twice while awake
    for (int reads = 0; reads < COMMAND_SPACINGS; reads++) begin
      far_announce(0);
      far_announce(1);
      mark_training();
      wait_ns(real'($urandom_range(1_000, 0)));
      command_pair(CMD_RETRAIN, reads);
      start = $realtime;
      trained = 1'b0;
      while (!trained && $realtime - start < COMMAND_WAIT_NS) begin
        wait_ns(100.0);
        trained = training_starts[0] != training_mark[0] && training_starts[1] != training_mark[1];
      end
      if (!trained) begin
        fail($sformatf("CMD.retrain written twice %0d hclk cycles apart: training started on links %b within %0.0f ns, expected 11",
                       reads + 1, {training_starts[1] != training_mark[1], training_starts[0] != training_mark[0]},
                       COMMAND_WAIT_NS));
      end
      wait_links_up(2'b11, 200_000.0);
    end

    // CMD.wake twice while asleep
    reg_write(REG_IDLE_TIME, 32'd4);
    for (int reads = 0; reads < COMMAND_SPACINGS; reads++) begin
      far_announce(0);
      far_announce(1);
      reg_write(REG_CTRL, 32'h1);
      wait_asleep(100_000.0);
      reg_write(REG_CTRL, 32'h0);
      wait_ns(real'($urandom_range(2_000, 200)));
      command_pair(CMD_WAKE, reads);
      start = $realtime;
      while (seq_asleep === 1'b1 && $realtime - start < COMMAND_WAIT_NS) wait_ns(100.0);
      if (seq_asleep !== 1'b0) begin
        fail($sformatf("CMD.wake written twice %0d hclk cycles apart: still asleep %0.0f ns later", reads + 1,
                       COMMAND_WAIT_NS));
        seq_wake = 1'b1;
        wait_ns(1_200.0);
        seq_wake = 1'b0;
      end
      wait_links_up(2'b11, 200_000.0);
    end

    send_packets(3, 4, 2, 64);
    wait_delivered(50_000.0);
    expect_settled(20_000.0);
  endtask

  // TEST: RESET_ACK
  // A message that meets a link reset is taken as sent or lost, never
  // changed. Each retrain command is written just after a clk_aon edge, so
  // the sequencer raises both link resets four clk_aon edges later, and an
  // ACK(O-1) on each link is timed to enter its ACK FIFO 20 to 40 ns before
  // that. The aim only makes the hazard likely, and the check is on the
  // stream table and the counters. The first round confirms the aim: a
  // frame of stream 3 is cut by the reset, and ftx0_data drops to idle at
  // the reset itself.
  localparam int RESET_ACK_ROUNDS = 16;
  localparam int RESET_ACK_EDGES = 4;               // CMD write to link reset, clk_aon edges

  realtime bcr_rise [2] = '{0.0, 0.0};
  realtime ftx0_changes [$];

  always @(posedge clk_bcr0) bcr_rise[0] = $realtime;
  always @(posedge clk_bcr1) bcr_rise[1] = $realtime;

  always @(ftx0_data) begin
    ftx0_changes.push_back($realtime);
    if (ftx0_changes.size() > 16) void'(ftx0_changes.pop_front());
  end

  // Rising clk_bcr edge at which the ACK FIFO takes a frame whose end code
  // is sampled one edge earlier, the latest one at least 20 ns before the
  // given time.
  function automatic realtime fifo_write_edge(int link, realtime limit);
    return bcr_rise[link] + 80.0 * $floor((limit - 20.0 - bcr_rise[link]) / 80.0);
  endfunction

  task automatic test_reset_ack();
    int          acked_stream [2] = '{1, 5};
    logic [7:0]  oldest [STREAMS];
    int          dropped_before [2];
    int          naks_before [2];
    int          count;
    realtime     reset_time;
    realtime     write_edge [2];
    realtime     lead [2];
    int          first;
    int          aimed;
    stream_window_t window;
    start_block();
    set_replay(60_000, 8);

    // Streams 1 and 5 acknowledged up to 2, stream 0 with 0 and 1 unanswered
    send_packets(1, 3, 2, 16);
    send_packets(5, 3, 2, 16);
    wait_delivered(50_000.0);
    expect_settled(20_000.0);
    far_ack_hold(0, 1'b1);
    far_ack_hold(1, 1'b1);
    send_packets(0, 2, 2, 16);
    wait_delivered(50_000.0);
    wait_ns(2_000.0);
    for (int s = 0; s < STREAMS; s++) begin
      read_stream(s, window);
      oldest[s] = window.oldest;
    end
    if (oldest[0] != 8'h00) fail($sformatf("stream 0 starts at O %02x, expected 00", oldest[0]));
    for (int link = 0; link < LINKS; link++) begin
      read_counter(REG_DROPPED_MESSAGES, link, dropped_before[link]);
      read_counter(REG_NAKS, link, naks_before[link]);
    end

    aimed = 0;
    for (int round = 0; round < RESET_ACK_ROUNDS; round++) begin
      // clk_bcr moves 20 ns against clk_aon each clk_aon period, so one
      // edge in four gives a lead of 20 to 40 ns on link 0.
      do begin
        @(posedge clk_aon);
        reset_time = $realtime + RESET_ACK_EDGES * aon_period;
        write_edge[0] = fifo_write_edge(0, reset_time);
      end while (reset_time - write_edge[0] >= 40.0);
      write_edge[1] = fifo_write_edge(1, reset_time);
      foreach (lead[link]) lead[link] = reset_time - write_edge[link];

      if (round == 0) offers.push_back(make_offer(3, 64));
      far_announce(0);
      far_announce(1);
      mark_training();
      reg_write(REG_CMD, CMD_RETRAIN);

      // The far end starts a frame at the first falling clk_bcr edge after
      // the message is queued, and its end code is sampled 520 ns later.
      first = write_edge[1] < write_edge[0] ? 1 : 0;
      for (int step = 0; step < LINKS; step++) begin
        int link;
        link = step == 0 ? first : 1 - first;
        wait_ns(write_edge[link] - 620.0 - $realtime);
        far_send(link, MESSAGE_ACK, acked_stream[link], oldest[acked_stream[link]] - 8'd1);
      end
      wait_ns(reset_time + 1.0 - $realtime);
      if (back_end_time[0].size() > 0 && reset_time - back_end_time[0][$] - 80.0 >= 20.0
          && reset_time - back_end_time[0][$] - 80.0 < 40.0) aimed++;
      if (round == 0 && !(ftx0_changes.size() > 0 && ftx0_changes[$] == reset_time)) begin
        fail($sformatf("link 0 was not reset %0d clk_aon edges after the CMD write, the aim of this run is off", RESET_ACK_EDGES));
      end

      wait_retrained(2'b11, 50_000.0);
      wait_links_up(2'b11, 150_000.0);
      wait_ns(2_000.0);

      for (int s = 0; s < STREAMS; s++) begin
        read_stream(s, window);
        if (window.oldest != oldest[s]) begin
          fail($sformatf("round %0d: STREAM_STATUS[%0d] reads O %02x after a retrain, expected %02x (ACK(%0d, %02x) entered link 0's ACK FIFO %0.1f ns before the link reset, ACK(%0d, %02x) link 1's %0.1f ns before)",
                         round, s, window.oldest, oldest[s], acked_stream[0], oldest[acked_stream[0]] - 8'd1, lead[0],
                         acked_stream[1], oldest[acked_stream[1]] - 8'd1, lead[1]));
          oldest[s] = window.oldest;
        end
      end
      for (int link = 0; link < LINKS; link++) begin
        read_counter(REG_DROPPED_MESSAGES, link, count);
        if (count != dropped_before[link]) begin
          fail($sformatf("round %0d: DROPPED_MESSAGES[%0d] reads %0d after a retrain, expected %0d (ACK entered %0.1f ns before the link reset)",
                         round, link, count, dropped_before[link], lead[link]));
          dropped_before[link] = count;
        end
        read_counter(REG_NAKS, link, count);
        if (count != naks_before[link]) begin
          fail($sformatf("round %0d: NAKS[%0d] reads %0d after a retrain, expected %0d", round, link, count, naks_before[link]));
          naks_before[link] = count;
        end
      end
    end
    note($sformatf("%0d of %0d ACKs on link 0 entered the ACK FIFO 20 to 40 ns before the link reset", aimed, RESET_ACK_ROUNDS));
    if (aimed < RESET_ACK_ROUNDS / 2) fail($sformatf("only %0d of %0d ACKs were placed before the link reset", aimed, RESET_ACK_ROUNDS));

    far_ack_hold(0, 1'b0);
    far_ack_hold(1, 1'b0);
    drain(50_000.0);
    expect_settled(20_000.0);
  endtask

  // TEST: REPLAY_TIMER
  // The retransmit timer counts only while the scheduler is outside a
  // packet of its stream and restarts when the scheduler finishes one, so
  // no replay starts earlier than the timeout after the scheduler's last
  // read. That read comes before the end code of the frame by at most a
  // full transmit FIFO and the read pipeline, taken at the largest accepted
  // depth. The far end takes every frame and answers none.
  localparam real TIMER_FIFO_SPAN_NS = 960.0;      // depth 32 and the read pipeline, 36 words of 26.67 ns
  localparam real TIMER_REPLAY_LATE_NS = 1_000.0;

  realtime end_code_time [2][$];

  always @(negedge clk_ftx) begin
    if (por_n === 1'b1) begin
      if (is_k29_7(ftx0_data[39:30])) end_code_time[0].push_back(last_ftx_edge);
      if (is_k29_7(ftx1_data[39:30])) end_code_time[1].push_back(last_ftx_edge);
      if (end_code_time[0].size() > 64) void'(end_code_time[0].pop_front());
      if (end_code_time[1].size() > 64) void'(end_code_time[1].pop_front());
    end
  end

  task automatic timer_case(int link, int stream, int timeout_cycles, int lengths[$]);
    logic [7:0] base;
    logic [7:0] seqs[$];
    string      seen;
    realtime    mark;
    realtime    start;
    realtime    replay_start;
    realtime    last_end;
    real        timeout_ns;
    real        gap;
    int         timeouts_before;
    int         count;
    string      label;
    label = $sformatf("timeout %0d cycles, packets of %0d", timeout_cycles, lengths[0]);
    for (int i = 1; i < lengths.size(); i++) label = {label, $sformatf(", %0d", lengths[i])};
    label = {label, " words"};
    timeout_ns = real'(timeout_cycles) * core_period;

    set_replay(timeout_cycles, 15);
    read_counter(REG_TIMEOUTS, link, timeouts_before);
    far_ack_hold(link, 1'b1);
    base = model.next_seq[stream];
    mark = $realtime;
    end_code_time[link].delete();
    foreach (lengths[i]) offers.push_back(make_offer(stream, lengths[i]));

    // The first frame after the originals is the replay of O
    start = $realtime;
    seen = frames_after(link, stream, mark, seqs);
    while (seqs.size() <= lengths.size()) begin
      if ($realtime - start > 100_000.0) begin
        fail($sformatf("%s: no replay, frames%s", label, seen));
        break;
      end
      wait_ns(50.0);
      seen = frames_after(link, stream, mark, seqs);
    end
    if (seqs.size() > lengths.size()) begin
      replay_start = 0.0;
      count = 0;
      foreach (frame_log[link][i]) begin
        if (frame_log[link][i].stream == stream && frame_log[link][i].start_time > mark) begin
          if (count == lengths.size()) replay_start = frame_log[link][i].start_time;
          count++;
        end
      end
      last_end = 0.0;
      foreach (end_code_time[link][i]) begin
        if (end_code_time[link][i] < replay_start) last_end = end_code_time[link][i];
      end
      gap = replay_start - last_end;
      note($sformatf("%s: replay of %02x starts %0.1f ns after the end code of the last frame", label, seqs[lengths.size()], gap));
      if (seqs[lengths.size()] != base) begin
        fail($sformatf("%s: frames%s, the replay must start at %02x", label, seen, base));
      end
      if (gap < timeout_ns - TIMER_FIFO_SPAN_NS) begin
        fail($sformatf("%s: replay of %02x started %0.1f ns after the end code of the last frame, earlier than the timeout of %0.1f ns less %0.1f ns of transmit FIFO",
                       label, base, gap, timeout_ns, TIMER_FIFO_SPAN_NS));
      end
      if (gap > timeout_ns + TIMER_REPLAY_LATE_NS) begin
        fail($sformatf("%s: replay of %02x started %0.1f ns after the end code of the last frame, later than the timeout of %0.1f ns and %0.1f ns",
                       label, base, gap, timeout_ns, TIMER_REPLAY_LATE_NS));
      end
    end
    expect_register(link_register(REG_TIMEOUTS, link), 32'hFFFF, 32'(timeouts_before + 1), 2_000.0);

    far_ack_hold(link, 1'b0);
    wait_delivered(50_000.0);
    expect_settled(20_000.0);
    set_replay(60_000, 8);
    wait_ns(2_000.0);
  endtask

  // One packet of a stream is left unanswered while the scheduler reads
  // long packets of two other streams of its link back to back. The timer
  // must keep counting through those reads, so the replay follows the
  // packet's frame by the timeout, the long packet being read at the
  // expiry and a full transmit FIFO. One more long frame is allowed as
  // margin for the read and take pipelines.
  localparam real TIMER_LONG_FRAME_NS = 1_710.0;   // 64 words, 128 clk_ftx cycles

  task automatic busy_link_timer_case(int link, int stream, int timeout_cycles, int others[2]);
    logic [7:0] base;
    logic [7:0] seqs[$];
    string      seen;
    realtime    mark;
    realtime    start;
    realtime    first_start;
    realtime    replay_start;
    real        timeout_ns;
    real        latest;
    int         timeouts_before;
    string      label;
    label = $sformatf("timeout %0d cycles, stream %0d unanswered behind 64-word packets of streams %0d and %0d",
                      timeout_cycles, stream, others[0], others[1]);
    timeout_ns = real'(timeout_cycles) * core_period;
    latest = timeout_ns + 2.0 * TIMER_LONG_FRAME_NS + TIMER_FIFO_SPAN_NS + TIMER_REPLAY_LATE_NS;

    set_replay(timeout_cycles, 15);
    read_counter(REG_TIMEOUTS, link, timeouts_before);
    if (link == 0) u_far0.stream_hold[stream] = 1'b1;
    else u_far1.stream_hold[stream] = 1'b1;
    base = model.next_seq[stream];
    mark = $realtime;
    offers.push_back(make_offer(stream, 2));
    for (int i = 0; i < 24; i++) offers.push_back(make_offer(others[i % 2], 64));

    start = $realtime;
    seen = frames_after(link, stream, mark, seqs);
    while (seqs.size() < 2 && $realtime - start < 60_000.0) begin
      wait_ns(50.0);
      seen = frames_after(link, stream, mark, seqs);
    end
    if (seqs.size() < 2) begin
      fail($sformatf("%s: no replay within 60 us, frames%s", label, seen));
    end else begin
      first_start = 0.0;
      replay_start = 0.0;
      foreach (frame_log[link][i]) begin
        if (frame_log[link][i].stream == stream && frame_log[link][i].start_time > mark) begin
          if (first_start == 0.0) first_start = frame_log[link][i].start_time;
          else if (replay_start == 0.0) replay_start = frame_log[link][i].start_time;
        end
      end
      note($sformatf("%s: replay of %02x starts %0.1f ns after its first frame", label, seqs[1],
                     replay_start - first_start));
      if (seqs[0] != base || seqs[1] != base) fail($sformatf("%s: frames%s, expected %02x twice", label, seen, base));
      if (replay_start - first_start > latest) begin
        fail($sformatf("%s: replay of %02x started %0.1f ns after its first frame, later than %0.1f ns (the timeout of %0.1f ns, two long frames and %0.1f ns)",
                       label, base, replay_start - first_start, latest, timeout_ns,
                       TIMER_FIFO_SPAN_NS + TIMER_REPLAY_LATE_NS));
      end
    end
    expect_register(link_register(REG_TIMEOUTS, link), 32'hFFFF, 32'(timeouts_before + 1), 2_000.0);

    if (link == 0) u_far0.stream_hold[stream] = 1'b0;
    else u_far1.stream_hold[stream] = 1'b0;
    wait_delivered(80_000.0);
    expect_settled(20_000.0);
    set_replay(60_000, 8);
    wait_ns(2_000.0);
  endtask

  task automatic test_replay_timer();
    start_block();
    timer_case(0, 3, 300, '{64});
    timer_case(0, 3, 300, '{64, 64, 2});
    timer_case(1, 6, 900, '{64});
    timer_case(1, 6, 900, '{64, 64, 2});
    timer_case(0, 2, 520, '{2, 64});
    // Every stream in turn, behind two other streams of its link
    for (int stream = 0; stream < STREAMS; stream++) begin
      int others[2];
      int count;
      count = 0;
      for (int other = (stream / 4) * 4; other < (stream / 4) * 4 + 4 && count < 2; other++) begin
        if (other != stream) begin
          others[count] = other;
          count++;
        end
      end
      busy_link_timer_case(stream / 4, stream, 300, others);
    end
  endtask

  // TEST: RATE_LOCK_LOSS
  // Far end 1 never answers at full rate, far end 0 trains at once. Link 0
  // then loses seq_lock across the end of link 1's last full-rate attempt.
  // Link 0 has trained in this negotiation, so full rate must be kept and
  // link 1 must end failed after its link_tries further attempts.
  task automatic test_rate_lock_loss();
    realtime start;
    start_block();
    expect_register(REG_STATUS, 32'h1F, 32'h03, 0.0);
    reg_write(REG_TRAIN_CFG, 32'h0008_3320);
    far_rate(0, 1'b1, 1'b1, 0.0);
    far_rate(1, 1'b1, 1'b0, 0.0);
    retrain_command();
    start = $realtime;
    while (!u_far0.in_data_mode && $realtime - start < 30_000.0) wait_ns(100.0);
    if (!u_far0.in_data_mode) fail("link 0 did not leave training within 30 us of the retrain");
    note($sformatf("link 0 up at full rate %0.1f us into the negotiation", ($realtime - start) / 1000.0));
    wait_ns(3_000.0);
    far_announce(0);
    u_phy.lose_lock(0, 70_000.0);
    expect_rate(5'h09, "link 0 trained, then lost lock while link 1 used its full-rate attempts");
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h2, 0.0);
    reg_write(REG_IRQ_STATUS, 32'h3);
  endtask

  // TEST: RATE_LATE_CAPABILITY
  // Far end 1 cannot take full rate and stays silent for the full-rate
  // attempts of the negotiation, then answers in the next attempt. A link
  // whose far end cannot take full rate must never be up at full rate, so
  // link 1 fails after its link_tries attempts and link 0 stays up. The
  // same holds when link 1 retrains alone at full rate after a lock loss.
  // While the watch is on, STATUS is read every microsecond. Far end 1
  // loses full rate only while STATUS shows link 1 down, so a read that
  // shows it up at full rate after that is a failure.
  bit late_capability_watch = 1'b0;
  bit late_capability_reading = 1'b0;

  initial begin
    logic [31:0] data;
    forever begin
      wait (late_capability_watch);
      late_capability_reading = 1'b1;
      while (late_capability_watch) begin
        reg_read(REG_STATUS, data);
        if (late_capability_watch && data[1] === 1'b1 && data[STATUS_HALF_RATE] === 1'b0 && !u_far1.full_rate_capable) begin
          fail($sformatf("link 1 is up at full rate although its far end cannot take full rate, STATUS reads 0x%08x", data));
          late_capability_watch = 1'b0;
        end
        wait_ns(1_000.0);
      end
      late_capability_reading = 1'b0;
    end
  end

  task automatic stop_late_capability_watch();
    late_capability_watch = 1'b0;
    while (late_capability_reading) wait_ns(100.0);
  endtask

  task automatic test_rate_late_capability();
    int      first[2];
    realtime start;
    start_block();
    expect_register(REG_STATUS, 32'h1F, 32'h03, 0.0);
    reg_write(REG_TRAIN_CFG, 32'h0008_3320);
    far_rate(0, 1'b1, 1'b1, 0.0);
    far_rate(1, 1'b0, 1'b0, 0.0);
    first = training_starts;
    retrain_command();
    late_capability_watch = 1'b1;
    start = $realtime;
    while (training_starts[1] - first[1] < 4 && $realtime - start < 200_000.0) wait_ns(100.0);
    note($sformatf("link 1 attempt %0d at full rate, half rate %b; far end 1 answers from now on, without full rate",
                   training_starts[1] - first[1], seq_half_rate));
    far_rate(1, 1'b0, 1'b1, 0.0);
    expect_rate(5'h09, "far end 1 without full rate answers after the rate closed at full");
    expect_training_starts(first, 1, 6, "far end 1 without full rate answers after the rate closed at full");
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h2, 0.0);
    reg_write(REG_IRQ_STATUS, 32'h3);

    // Both links up at full rate, then far end 1 loses full rate while
    // link 1 is down and retrains alone
    far_rate(1, 1'b1, 1'b1, 0.0);
    retrain_command();
    expect_rate(5'h03, "both far ends with full rate");
    far_announce(1);
    first = training_starts;
    u_phy.lose_lock(1, 3_000.0);
    wait_status(32'h2, 32'h0, 20_000.0, "link 1 down");
    far_rate(1, 1'b0, 1'b1, 0.0);
    expect_rate(5'h09, "link 1 retrains alone at full rate against a far end without full rate");
    expect_training_starts(first, 0, 3, "link 1 retrains alone against a far end without full rate");
    expect_register(REG_IRQ_STATUS, 32'h3, 32'h2, 0.0);
    reg_write(REG_IRQ_STATUS, 32'h3);
    stop_late_capability_watch();
  endtask

  // RUN SELECTION
  // The tests of a run take turns in the order given, each from its own
  // power-on. Each test has its own process, which keeps its generated code
  // apart from the others.
  int far_errors_before = 0;

  function automatic bit known_test(string name);
    return name inside {"workload", "latency", "replay", "sleep", "reset_por", "reset_link", "ahb", "training", "errors",
                        "space", "settings", "lock_irq", "rate_late", "idle_count", "command_pairs", "reset_ack",
                        "replay_timer", "rate_lock_loss", "rate_late_capability", "idle_lag"};
  endfunction

  // Puts back every knob that a test may change, so that the next test
  // starts as it would in a run of its own. Registers, the model and the
  // far ends' expectations are cleared by the test's own power-on.
  task automatic restore_bench();
    driver_on = 1'b0;
    auto_traffic = 1'b0;
    auto_streams = 8'hFF;
    auto_min_words = 2;
    auto_max_words = 64;
    auto_gap_percent = 0;
    auto_idle_percent = 0;
    offers.delete();
    driving = 1'b0;
    word_index = 0;
    gap_count = 0;
    word_taken = 1'b0;
    space_stalled = 1'b0;

    fairness_on = 1'b0;
    send_check_on = 1'b0;
    retry_limit = 8;
    bad_frames_allowed = '{0, 0};
    irq_low_expected = 1'b0;
    lock_status_model = 2'b00;
    lock_enable_model = 2'b00;
    idle_watch = 1'b0;
    steady_case = "";
    hold_link = 0;
    hold_ns = 0.0;
    seq_wake = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    u_phy.lock_delay = 1000.0;
    u_phy.rate_settle = 300.0;
    u_phy.stop_bcr_without_lock = 1'b0;
    u_phy.plugged = 2'b11;
    u_phy.bcr_held = 2'b00;
    for (int link = 0; link < LINKS; link++) begin
      far_rate(link, 1'b1, 1'b1, 0.0);
      hold_replies(link, 1'b0);
      far_ack_hold(link, 1'b0);
    end
    u_far0.stream_hold = 8'h00;
    u_far1.stream_hold = 8'h00;
    u_far0.scramble = 1'b1;
    u_far1.scramble = 1'b1;
    u_far0.repeat_naks = 1'b0;
    u_far1.repeat_naks = 1'b0;
    u_far0.message_gap = 1;
    u_far1.message_gap = 1;
    u_far0.reply_gap = 16;
    u_far1.reply_gap = 16;
    u_far0.drop_remaining = 0;
    u_far1.drop_remaining = 0;
    u_far0.corrupt_remaining = 0;
    u_far1.corrupt_remaining = 0;
    u_far0.bad_crc_remaining = 0;
    u_far1.bad_crc_remaining = 0;
    u_far0.code_error_remaining = 0;
    u_far1.code_error_remaining = 0;
    u_far0.disparity_error_remaining = 0;
    u_far1.disparity_error_remaining = 0;
    u_far0.burst_remaining = 0;
    u_far1.burst_remaining = 0;
    u_far0.flaps_remaining = 0;
    u_far1.flaps_remaining = 0;
    u_far0.wrong_length_remaining = 0;
    u_far1.wrong_length_remaining = 0;
    u_far0.keep_frame = 1'b0;
    u_far1.keep_frame = 1'b0;
  endtask

  task automatic start_turn(int turn);
    if (turn > 0) begin
      restore_bench();
      void'($urandom(default_seed(run_tests[turn])));
    end
    test_name = run_tests[turn];
    far_errors_before = int'(u_far0.errors + u_far1.errors);
    if (run_tests.size() > 1) note("test starts");
    run_turn = turn;
  endtask

  // Waits for the test's turn, or returns 0 if the run does not name it.
  task automatic take_turn(string name, output bit mine);
    int index [$];
    #0.5;
    index = run_tests.find_first_index(test) with (test == name);
    mine = index.size() > 0;
    if (mine) wait (run_turn == index[0]);
  endtask

  task automatic end_turn();
    int far_errors;
    far_errors = int'(u_far0.errors + u_far1.errors) - far_errors_before;
    if (far_errors > 0) fail($sformatf("far ends reported %0d errors", far_errors));
    note($sformatf("done, %0d errors so far, %0d packets committed", errors, model.packets_committed));
    if (run_turn + 1 < run_tests.size()) start_turn(run_turn + 1);
    else finish_run();
  endtask

  initial begin
    bit known;
    #0.5;
    known = 1'b1;
    foreach (run_tests[i]) begin
      if (!known_test(run_tests[i])) begin
        fail($sformatf("unknown test %s", run_tests[i]));
        known = 1'b0;
      end
    end
    if (!known || run_tests.size() == 0) finish_run();
    start_turn(0);
  end

  initial begin
    bit mine;
    take_turn("workload", mine);
    if (mine) begin
      test_workload();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("latency", mine);
    if (mine) begin
      test_latency();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("replay", mine);
    if (mine) begin
      test_replay();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("sleep", mine);
    if (mine) begin
      test_sleep();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("reset_por", mine);
    if (mine) begin
      test_reset_por();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("reset_link", mine);
    if (mine) begin
      test_reset_link();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("ahb", mine);
    if (mine) begin
      test_ahb();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("training", mine);
    if (mine) begin
      test_training();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("errors", mine);
    if (mine) begin
      test_errors();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("space", mine);
    if (mine) begin
      test_space();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("settings", mine);
    if (mine) begin
      test_settings();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("lock_irq", mine);
    if (mine) begin
      test_lock_irq();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("rate_late", mine);
    if (mine) begin
      test_rate_late();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("idle_count", mine);
    if (mine) begin
      test_idle_count();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("idle_lag", mine);
    if (mine) begin
      test_idle_lag();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("command_pairs", mine);
    if (mine) begin
      test_command_pairs();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("reset_ack", mine);
    if (mine) begin
      test_reset_ack();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("replay_timer", mine);
    if (mine) begin
      test_replay_timer();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("rate_lock_loss", mine);
    if (mine) begin
      test_rate_lock_loss();
      end_turn();
    end
  end

  initial begin
    bit mine;
    take_turn("rate_late_capability", mine);
    if (mine) begin
      test_rate_late_capability();
      end_turn();
    end
  end

endmodule
