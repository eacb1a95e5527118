--- a/model/lpm_ref_pkg.sv
+++ b/model/lpm_ref_pkg.sv
@@ -45,6 +45,9 @@
   localparam int IRQ_FAILED = 0;
   localparam int IRQ_EXHAUSTED = 2;
   localparam int IRQ_ERROR = 3;
+  localparam int IRQ_LOCK_LOSS = 4;               // bit 4 + link
+  localparam int IRQ_BITS = 6;
+  localparam logic [31:0] IRQ_MASK = 32'h0000_003F;
 
   // REGISTER TABLE
   typedef enum int {ACCESS_RO, ACCESS_RW, ACCESS_WO, ACCESS_RW1C} access_t;
@@ -74,8 +77,8 @@
       6: entry = '{REG_STREAM_MAP, ACCESS_RW, 32'h0000_00F0, 32'h0000_00FF, 1'b0};
       7: entry = '{REG_LINK_CFG, ACCESS_RW, 32'h0000_0441, 32'h0000_0FF1, 1'b0};
       8: entry = '{REG_STATUS, ACCESS_RO, 32'h0, 32'h0000_FF3F, 1'b1};
-      9: entry = '{REG_IRQ_STATUS, ACCESS_RW1C, 32'h0, 32'h0000_000F, 1'b1};
-      10: entry = '{REG_IRQ_ENABLE, ACCESS_RW, 32'h0, 32'h0000_000F, 1'b0};
+      9: entry = '{REG_IRQ_STATUS, ACCESS_RW1C, 32'h0, IRQ_MASK, 1'b1};
+      10: entry = '{REG_IRQ_ENABLE, ACCESS_RW, 32'h0, IRQ_MASK, 1'b0};
       default: begin
         if (index < 27) begin
           link = (index - 11) / 8;
@@ -132,6 +135,30 @@
     return base + LINK_STRIDE * 12'(link);
   endfunction
 
+  // INTERRUPT EVENTS
+  // A counter snapshot raises its bit when it differs from the snapshot
+  // before it and is not zero. A counter that a link reset takes back to 0,
+  // or that stays at 0xFFFF, raises nothing.
+  function automatic bit counter_rise(logic [15:0] previous, logic [15:0] snapshot);
+    return snapshot != previous && snapshot != 16'd0;
+  endfunction
+
+  function automatic int lock_loss_bit(int link);
+    return IRQ_LOCK_LOSS + link;
+  endfunction
+
+  // One hclk cycle of IRQ_STATUS. An event wins over a clear written in the
+  // same cycle.
+  function automatic logic [IRQ_BITS-1:0] irq_status_next(logic [IRQ_BITS-1:0] status, logic [IRQ_BITS-1:0] clear,
+                                                          logic [IRQ_BITS-1:0] events);
+    return (status & ~clear) | events;
+  endfunction
+
+  // Level of irq one hclk edge after status and enable take these values.
+  function automatic bit irq_level(logic [IRQ_BITS-1:0] status, logic [IRQ_BITS-1:0] enable);
+    return |(status & enable);
+  endfunction
+
   // 8B/10B CODE GROUPS SEEN BY THE MONITORS
   // Code groups are written abcdei_fghj. Bit a goes to bit 0 of the symbol.
   function automatic logic [9:0] line_order(logic [9:0] abcdeifghj);
--- a/tb/lpm_rtb_tb.sv
+++ b/tb/lpm_rtb_tb.sv
@@ -1605,8 +1605,8 @@
     // runs as usual with its gates open
     test_mode = 1'b1;
     start_block();
-    reg_write(REG_IRQ_ENABLE, 32'h0000_0005);
-    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0005, 0.0);
+    reg_write(REG_IRQ_ENABLE, 32'h0000_0015);
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0015, 0.0);
     reg_write(REG_IRQ_ENABLE, 32'h0);
     send_packets(5, 8, 2, 32);
     send_packets(1, 6, 2, 32);
@@ -1689,9 +1689,9 @@
     // Back-to-back transfers with zero wait states
     addresses = '{REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_ID, REG_IRQ_ENABLE, REG_IDLE_TIME, REG_IDLE_TIME};
     writes = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
-    wdata = '{32'h5, 32'h0, 32'h0, 32'h0, 32'd2000, 32'h0};
+    wdata = '{32'h25, 32'h0, 32'h0, 32'h0, 32'd2000, 32'h0};
     ahb_pipeline(addresses, writes, wdata, rdata);
-    if (rdata[1] != 32'h5 || rdata[2] != 32'h4C50_4D01 || rdata[5] != 32'd2000) begin
+    if (rdata[1] != 32'h25 || rdata[2] != 32'h4C50_4D01 || rdata[5] != 32'd2000) begin
       fail($sformatf("pipelined reads 0x%08x 0x%08x 0x%08x", rdata[1], rdata[2], rdata[5]));
     end
 
@@ -1707,7 +1707,7 @@
     reg_write(REG_IRQ_STATUS, 32'h0);
     expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'h1 << IRQ_ERROR, 0.0);
     reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_ERROR);
-    expect_register(REG_IRQ_STATUS, 32'hF, 32'h0, 0.0);
+    expect_register(REG_IRQ_STATUS, IRQ_MASK, 32'h0, 0.0);
     wait_ns(100.0);
     if (irq !== 1'b0) fail("irq high after its event was cleared");
     reg_write(REG_IRQ_ENABLE, 32'h0);
@@ -2211,9 +2211,9 @@
     @(posedge hclk);
     ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
     if (error || data != 32'h4C50_4D01) fail($sformatf("first read after reset: 0x%08x, error %b", data, error));
-    ahb_access(1'b1, REG_IRQ_ENABLE, 32'h0000_000A, 3'd2, data, error);
+    ahb_access(1'b1, REG_IRQ_ENABLE, 32'h0000_001A, 3'd2, data, error);
     ahb_access(1'b0, REG_IRQ_ENABLE, 32'h0, 3'd2, data, error);
-    if (error || data != 32'h0000_000A) fail($sformatf("write in the first cycles after reset read back 0x%08x", data));
+    if (error || data != 32'h0000_001A) fail($sformatf("write in the first cycles after reset read back 0x%08x", data));
     ahb_access(1'b1, REG_IRQ_ENABLE, 32'h0, 3'd2, data, error);
   endtask
 
@@ -2592,12 +2592,418 @@
     expect_settled(50_000.0);
   endtask
 
+  // TEST: LOCK_IRQ
+  // A lock loss is a burst of invalid back-channel symbols from the far end.
+  // The burst keeps the receiver out of lock for 16 clk_bcr cycles (1.28 us),
+  // more than two clk_aon cycles, so the sequencer always sees the loss and
+  // retrains the link. A loss shorter than one clk_aon cycle may leave the
+  // link up with its count kept, which these cases must not depend on.
+  localparam int LOSS_SYMBOLS = 16;
+  localparam int CLEAR_WRITES = 250;              // 5 us of clear writes, one per hclk cycle
+  localparam logic [31:0] LOCK_IRQ_MASK = 32'h0000_0030;
+
+  logic [1:0] lock_status_model = 2'b00;          // IRQ_STATUS[5:4] as the model has it
+  logic [1:0] lock_enable_model = 2'b00;
+  bit         irq_low_expected = 1'b0;
+
+  always @(negedge hclk) begin
+    if (irq_low_expected && irq !== 1'b0) begin
+      fail($sformatf("irq high with IRQ_ENABLE[5:4] %b and IRQ_STATUS[5:4] %b", lock_enable_model, lock_status_model));
+      irq_low_expected = 1'b0;
+    end
+  end
+
+  task automatic lose_receiver_lock(int link);
+    if (link == 0) u_far0.code_error_burst(LOSS_SYMBOLS);
+    else u_far1.code_error_burst(LOSS_SYMBOLS);
+  endtask
+
+  task automatic hold_replies(int link, bit hold);
+    if (link == 0) begin
+      u_far0.reply_at_full_rate = !hold;
+      u_far0.reply_at_half_rate = !hold;
+    end else begin
+      u_far1.reply_at_full_rate = !hold;
+      u_far1.reply_at_half_rate = !hold;
+    end
+  endtask
+
+  // Reads IRQ_STATUS and compares bits 5:4 with the model. Bits 3:0 are
+  // not compared, because the code errors of each burst set bit 3.
+  task automatic check_lock_status(string what);
+    logic [31:0] data;
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[31:6] != '0) fail($sformatf("%s: IRQ_STATUS reads 0x%08x, bits 31:6 not zero", what, data));
+    if (data[5:4] !== lock_status_model) begin
+      fail($sformatf("%s: IRQ_STATUS[5:4] reads %b, expected %b", what, data[5:4], lock_status_model));
+    end
+    lock_status_model = data[5:4];
+  endtask
+
+  // irq changes at the hclk edge that ends the data phase, which is where
+  // reg_write returns, so it is read a few nanoseconds later.
+  task automatic check_irq(string what);
+    bit expected;
+    expected = irq_level({lock_status_model, 4'h0}, {lock_enable_model, 4'h0});
+    wait_ns(30.0);
+    if (irq !== expected) begin
+      fail($sformatf("%s: irq %b with IRQ_STATUS[5:4] %b and IRQ_ENABLE[5:4] %b", what, irq, lock_status_model, lock_enable_model));
+    end
+  endtask
+
+  task automatic write_lock_enable(logic [31:0] value);
+    logic [31:0] data;
+    reg_write(REG_IRQ_ENABLE, value);
+    lock_enable_model = value[5:4];
+    reg_read(REG_IRQ_ENABLE, data);
+    if (data != (value & IRQ_MASK)) fail($sformatf("IRQ_ENABLE wrote 0x%08x, read 0x%08x", value, data));
+  endtask
+
+  task automatic write_lock_clear(logic [31:0] value, string what);
+    logic [IRQ_BITS-1:0] status;
+    reg_write(REG_IRQ_STATUS, value);
+    status = irq_status_next({lock_status_model, 4'h0}, value[IRQ_BITS-1:0], '0);
+    lock_status_model = status[5:4];
+    check_irq(what);
+    check_lock_status(what);
+  endtask
+
+  // Reads IRQ_STATUS back to back until the bit of the link is set, so that
+  // it is seen well inside the 1 to 1.5 us before the link reset.
+  task automatic wait_lock_irq(int link, real timeout_ns, output logic [31:0] status);
+    realtime start;
+    start = $realtime;
+    do begin
+      reg_read(REG_IRQ_STATUS, status);
+      if (status[lock_loss_bit(link)] === 1'b1) return;
+    end while ($realtime - start < timeout_ns);
+    fail($sformatf("lock loss of link %0d: IRQ_STATUS[%0d] not set within %0.0f ns, IRQ_STATUS 0x%08x",
+                   link, lock_loss_bit(link), timeout_ns, status));
+  endtask
+
+  task automatic wait_irq_high(string what, real timeout_ns);
+    realtime start;
+    start = $realtime;
+    while (irq !== 1'b1) begin
+      if ($realtime - start > timeout_ns) begin
+        fail($sformatf("%s: irq did not rise within %0.0f ns", what, timeout_ns));
+        break;
+      end
+      @(negedge hclk);
+    end
+  endtask
+
+  // Lock loss of one link while it is up, and its retrain
+  task automatic lock_loss_up(int link, string what);
+    logic [31:0] status;
+    logic [1:0]  expected;
+    realtime     start;
+    far_announce(link);
+    mark_training();
+    start = $realtime;
+    lose_receiver_lock(link);
+    if (lock_enable_model[link]) wait_irq_high(what, 5_000.0);
+    wait_lock_irq(link, 5_000.0, status);
+    note($sformatf("%s: IRQ_STATUS[%0d] seen %0.0f ns after the burst started", what, lock_loss_bit(link), $realtime - start));
+    expected = lock_status_model | (2'b01 << link);
+    if (status[5:4] !== expected) begin
+      fail($sformatf("%s: IRQ_STATUS[5:4] reads %b, expected %b", what, status[5:4], expected));
+    end
+    lock_status_model = status[5:4];
+  endtask
+
+  task automatic wait_link_back(int link);
+    wait_retrained(2'b01 << link, 50_000.0);
+    wait_links_up(2'b11, 100_000.0);
+  endtask
+
+  task automatic test_lock_irq();
+    logic [31:0] data;
+    logic [31:0] patterns[$];
+    logic [11:0] addresses[$];
+    bit          writes[$];
+    logic [31:0] wdata[$];
+    logic [31:0] rdata[$];
+    logic [IRQ_BITS-1:0] status;
+    int          bit_index;
+    int          other;
+
+    // Reset values in the first transfers after por_n
+    power_on(1000.0 + real'($urandom_range(200, 0)));
+    repeat (2) @(posedge hclk);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data != 32'h0) fail($sformatf("IRQ_STATUS after power-on reads 0x%08x, expected 0", data));
+    reg_read(REG_IRQ_ENABLE, data);
+    if (data != 32'h0) fail($sformatf("IRQ_ENABLE after power-on reads 0x%08x, expected 0", data));
+    wait_links_up(2'b11, 150_000.0);
+
+    // Sleep stays off, so clk_bcr never stops soon after a loss. A loss
+    // counted a few clk_bcr cycles before a stop may never reach a snapshot.
+    reg_write(REG_CTRL, 32'h0);
+    lock_status_model = 2'b00;
+    check_lock_status("after both links came up");
+
+    // IRQ_ENABLE[5:4] holds what was written and bits 31:6 read 0
+    patterns = '{32'h0000_0010, 32'h0000_0020, 32'h0000_0030, 32'hFFFF_FFFF, 32'hFFFF_FFCF, 32'hA5A5_5A5A, 32'h0};
+    foreach (patterns[i]) write_lock_enable(patterns[i]);
+    write_lock_clear(32'hFFFF_FFFF, "write of 0xFFFFFFFF to IRQ_STATUS");
+
+    // Read right behind a write of IRQ_ENABLE returns the new value
+    addresses = '{REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_IRQ_ENABLE};
+    writes = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
+    wdata = '{32'h10, 32'h0, 32'h20, 32'h0, 32'h0, 32'h0};
+    ahb_pipeline(addresses, writes, wdata, rdata);
+    if (rdata[1] != 32'h10 || rdata[3] != 32'h20 || rdata[5] != 32'h0) begin
+      fail($sformatf("IRQ_ENABLE read right behind writes of 0x10, 0x20 and 0: 0x%08x 0x%08x 0x%08x", rdata[1], rdata[3], rdata[5]));
+    end
+
+    // Lock loss of each link with its enable at 0: only its own bit is set,
+    // irq stays low until the enable is written, and the bit is RW1C
+    for (int link = 0; link < LINKS; link++) begin
+      bit_index = lock_loss_bit(link);
+      other = lock_loss_bit(1 - link);
+      write_lock_enable(32'h0);
+      irq_low_expected = 1'b1;
+      lock_loss_up(link, $sformatf("lock loss of link %0d, enable 0", link));
+      wait_link_back(link);
+      check_lock_status($sformatf("link %0d back up after its lock loss", link));
+      irq_low_expected = 1'b0;
+      check_irq($sformatf("link %0d lock loss with IRQ_ENABLE[%0d] 0", link, bit_index));
+
+      write_lock_enable(32'h1 << bit_index);
+      check_irq($sformatf("IRQ_ENABLE[%0d] set after the lock loss of link %0d", bit_index, link));
+      write_lock_clear(32'h0, $sformatf("0 written to IRQ_STATUS[%0d]", bit_index));
+      write_lock_clear(32'h1 << other, $sformatf("1 written to IRQ_STATUS[%0d] only", other));
+      write_lock_clear(IRQ_MASK & ~(32'h1 << bit_index), $sformatf("1 written to every IRQ_STATUS bit but %0d", bit_index));
+
+      // Clear, with a read of IRQ_STATUS right behind it
+      addresses = '{REG_IRQ_STATUS, REG_IRQ_STATUS};
+      writes = '{1'b1, 1'b0};
+      wdata = '{32'h1 << bit_index, 32'h0};
+      ahb_pipeline(addresses, writes, wdata, rdata);
+      status = irq_status_next({lock_status_model, 4'h0}, 6'(32'h1 << bit_index), '0);
+      lock_status_model = status[5:4];
+      if (rdata[1][5:4] !== lock_status_model) begin
+        fail($sformatf("IRQ_STATUS read right behind the clear of bit %0d: [5:4] %b, expected %b", bit_index,
+                       rdata[1][5:4], lock_status_model));
+      end
+      check_irq($sformatf("IRQ_STATUS[%0d] cleared", bit_index));
+      check_lock_status($sformatf("IRQ_STATUS[%0d] cleared", bit_index));
+    end
+
+    // Second loss of each link, enable set
+    // The count restarts from the 0 of the last link reset, which snapshots
+    // took long before, so it raises the bit again. A count back at its old
+    // value before any snapshot of the reset domain would raise nothing. The
+    // bit is cleared as soon as it is seen, so the snapshots that follow
+    // (the same count, then 0 after the link reset) must raise nothing. The
+    // clear can land on either side of the link reset, and lock_loss_training
+    // checks both snapshots at known times.
+    for (int link = 0; link < LINKS; link++) begin
+      bit_index = lock_loss_bit(link);
+      write_lock_enable(32'h1 << bit_index);
+      check_irq($sformatf("link %0d up with IRQ_ENABLE[%0d] set", link, bit_index));
+      lock_loss_up(link, $sformatf("second lock loss of link %0d, enable 1", link));
+      check_irq($sformatf("second lock loss of link %0d", link));
+      write_lock_clear(32'h1 << bit_index, $sformatf("IRQ_STATUS[%0d] cleared after the second loss", bit_index));
+      wait_link_back(link);
+      wait_ns(5_000.0);
+      check_lock_status($sformatf("link %0d back up after a cleared lock loss", link));
+      check_irq($sformatf("link %0d back up after a cleared lock loss", link));
+    end
+
+    // Loss on both links at once; clearing one bit leaves the other
+    write_lock_enable(32'h30);
+    far_announce(0);
+    far_announce(1);
+    mark_training();
+    lose_receiver_lock(0);
+    lose_receiver_lock(1);
+    wait_irq_high("lock loss of both links", 5_000.0);
+    expect_register(REG_IRQ_STATUS, LOCK_IRQ_MASK, LOCK_IRQ_MASK, 5_000.0);
+    lock_status_model = 2'b11;
+    check_irq("lock loss of both links");
+    write_lock_clear(32'h10, "IRQ_STATUS[4] cleared with both bits set");
+    write_lock_clear(32'h20, "IRQ_STATUS[5] cleared");
+    wait_retrained(2'b11, 50_000.0);
+    wait_links_up(2'b11, 100_000.0);
+    check_lock_status("both links back up");
+
+    // The rest of the cases have their own tasks
+    for (int link = 0; link < LINKS; link++) lock_irq_against_clear(link);
+    for (int link = 0; link < LINKS; link++) lock_loss_training(link);
+    phy_lock_loss(0);
+
+    // por_n with both bits and both enables set
+    write_lock_enable(32'h30);
+    lock_loss_up(1, "lock loss of link 1 before por_n");
+    power_on(1000.0);
+    repeat (2) @(posedge hclk);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data != 32'h0) fail($sformatf("IRQ_STATUS after por_n with bit 5 set reads 0x%08x, expected 0", data));
+    reg_read(REG_IRQ_ENABLE, data);
+    if (data != 32'h0) fail($sformatf("IRQ_ENABLE after por_n with bits 5:4 set reads 0x%08x, expected 0", data));
+    if (irq !== 1'b0) fail("irq high after por_n");
+    wait_links_up(2'b11, 150_000.0);
+  endtask
+
+  // Clear writes to IRQ_STATUS fill every hclk cycle from 200 ns before the
+  // loss to well after its link reset, so the event of the loss meets a
+  // clear in its own cycle. The bit must be set by it and then live for
+  // exactly one cycle, until the next clear, which irq shows as a pulse of
+  // one hclk cycle.
+  task automatic lock_irq_against_clear(int link);
+    logic [11:0] addresses[$];
+    bit          writes[$];
+    logic [31:0] wdata[$];
+    logic [31:0] rdata[$];
+    int          bit_index;
+    int          pulses;
+    int          high_cycles;
+    bit          streaming;
+    bit          last;
+    realtime     start;
+    realtime     pulse_time;
+    bit_index = lock_loss_bit(link);
+    write_lock_enable(32'h1 << bit_index);
+    write_lock_clear(IRQ_MASK, $sformatf("IRQ_STATUS cleared before the clear writes of link %0d", link));
+    for (int i = 0; i < CLEAR_WRITES; i++) begin
+      addresses.push_back(REG_IRQ_STATUS);
+      writes.push_back(1'b1);
+      wdata.push_back(32'h1 << bit_index);
+    end
+    far_announce(link);
+    mark_training();
+    pulses = 0;
+    high_cycles = 0;
+    last = 1'b0;
+    streaming = 1'b1;
+    start = $realtime;
+    fork
+      begin
+        ahb_pipeline(addresses, writes, wdata, rdata);
+        streaming = 1'b0;
+      end
+      begin
+        wait_ns(200.0);
+        lose_receiver_lock(link);
+      end
+      begin
+        while (streaming) begin
+          @(negedge hclk);
+          if (irq === 1'b1) begin
+            high_cycles++;
+            if (!last) pulses++;
+            pulse_time = $realtime - start;
+          end
+          last = irq === 1'b1;
+        end
+      end
+    join
+    note($sformatf("link %0d: %0d irq pulses under %0d clear writes over %0.0f ns, the last %0.0f ns after they began",
+                   link, pulses, CLEAR_WRITES, $realtime - start, pulse_time));
+    if (pulses == 0) begin
+      fail($sformatf("lock loss of link %0d under a clear write in every cycle: irq never rose, the clear in the event's cycle left IRQ_STATUS[%0d] at 0",
+                     link, bit_index));
+    end else if (pulses > 1 || high_cycles != 1) begin
+      fail($sformatf("lock loss of link %0d under a clear write in every cycle: %0d irq pulses over %0d hclk cycles, expected one of one cycle",
+                     link, pulses, high_cycles));
+    end
+    lock_status_model = 2'b00;
+    check_irq($sformatf("clear writes of link %0d ended", link));
+    check_lock_status($sformatf("clear writes of link %0d ended", link));
+    wait_link_back(link);
+    check_lock_status($sformatf("link %0d back up after the clear writes", link));
+  endtask
+
+  // During training a loss starts no retrain and the count stays, so the
+  // snapshots repeat one non-zero count for as long as needed. The far end
+  // holds its training replies and the attempt lasts 255 aon cycles.
+  task automatic lock_loss_training(int link);
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [15:0] previous;
+    int          bit_index;
+    bit_index = lock_loss_bit(link);
+    write_lock_enable(32'h0);
+    reg_write(REG_TRAIN_CFG, 32'h0008_33FF);
+    hold_replies(link, 1'b1);
+    far_announce(link);
+    mark_training();
+    u_phy.lose_lock(link, 1_000.0);
+    wait_retrained(2'b01 << link, 50_000.0);
+    wait_ns(3_000.0);
+    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'h0, 1_000.0);
+    write_lock_clear(IRQ_MASK, $sformatf("link %0d training, IRQ_STATUS cleared", link));
+
+    lose_receiver_lock(link);
+    wait_lock_irq(link, 5_000.0, status);
+    lock_status_model = status[5:4];
+    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'h1, 2_000.0);
+    note($sformatf("link %0d training: one loss counted, IRQ_STATUS 0x%08x", link, status));
+    write_lock_clear(32'h1 << bit_index, $sformatf("link %0d training, first loss cleared", link));
+
+    // Repeated snapshots of the count, about three in each microsecond
+    previous = 16'd1;
+    for (int step = 0; step < 10; step++) begin
+      wait_ns(1_000.0);
+      reg_read(link_register(REG_RX_LOCK_LOSSES, link), count);
+      if (count[15:0] != 16'd1) fail($sformatf("RX_LOCK_LOSSES[%0d] reads %0d in training with one loss", link, count[15:0]));
+      if (counter_rise(previous, count[15:0])) lock_status_model[link] = 1'b1;
+      previous = count[15:0];
+      check_lock_status($sformatf("link %0d training, RX_LOCK_LOSSES repeated at %0d", link, count[15:0]));
+    end
+
+    // A second loss in the same attempt
+    lose_receiver_lock(link);
+    wait_lock_irq(link, 5_000.0, status);
+    lock_status_model = status[5:4];
+    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'h2, 2_000.0);
+    check_lock_status($sformatf("link %0d training, second loss", link));
+
+    // The link comes up with its count kept, then a PHY lock loss retrains
+    // it and the link reset takes the count from 2 to 0
+    hold_replies(link, 1'b0);
+    wait_links_up(2'b11, 400_000.0);
+    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'h2, 1_000.0);
+    write_lock_clear(32'h1 << bit_index, $sformatf("link %0d up with two losses counted", link));
+    far_announce(link);
+    mark_training();
+    u_phy.lose_lock(link, 1_000.0);
+    wait_link_back(link);
+    wait_ns(2_000.0);
+    reg_read(link_register(REG_RX_LOCK_LOSSES, link), count);
+    if (count[15:0] != 16'd0) fail($sformatf("RX_LOCK_LOSSES[%0d] reads %0d after the link reset", link, count[15:0]));
+    if (counter_rise(16'd2, count[15:0])) lock_status_model[link] = 1'b1;
+    check_lock_status($sformatf("link %0d reset with RX_LOCK_LOSSES from 2 to 0", link));
+    reg_write(REG_TRAIN_CFG, 32'h0008_3340);
+  endtask
+
+  // A PHY lock loss that stops clk_bcr is seen as a retrain, because the
+  // receiver counts nothing, so no lock-loss bit is set. It comes well after
+  // the last burst, which then has reached its snapshot.
+  task automatic phy_lock_loss(int link);
+    logic [31:0] count;
+    write_lock_enable(32'h30);
+    u_phy.stop_bcr_without_lock = 1'b1;
+    far_announce(link);
+    mark_training();
+    u_phy.lose_lock(link, 3_000.0);
+    wait_link_back(link);
+    u_phy.stop_bcr_without_lock = 1'b0;
+    wait_ns(2_000.0);
+    reg_read(link_register(REG_RX_LOCK_LOSSES, link), count);
+    if (count[15:0] != 16'd0) fail($sformatf("RX_LOCK_LOSSES[%0d] reads %0d after a PHY lock loss", link, count[15:0]));
+    check_lock_status($sformatf("PHY lock loss of link %0d with clk_bcr stopped", link));
+    check_irq($sformatf("PHY lock loss of link %0d with clk_bcr stopped", link));
+  endtask
+
   // RUN SELECTION
   // Each run has its own process, which keeps the generated code of one run
   // apart from the others.
   initial begin
     #0.5;
-    if (!(test_name inside {"workload", "latency", "replay", "sleep", "reset_por", "reset_link", "ahb", "training", "errors", "space", "settings"})) begin
+    if (!(test_name inside {"workload", "latency", "replay", "sleep", "reset_por", "reset_link", "ahb", "training", "errors", "space", "settings", "lock_irq"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2690,5 +3096,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    #0.5;
+    if (test_name == "lock_irq") begin
+      test_lock_irq();
+      finish_run();
+    end
+  end
 
 endmodule
