--- a/tb/lpm_rtb_tb.sv
+++ b/tb/lpm_rtb_tb.sv
@@ -2832,6 +2832,7 @@
     // The rest of the cases have their own tasks
     for (int link = 0; link < LINKS; link++) lock_irq_against_clear(link);
     for (int link = 0; link < LINKS; link++) lock_loss_training(link);
+    for (int link = 0; link < LINKS; link++) lock_loss_saturated(link);
     phy_lock_loss(0);
 
     // por_n with both bits and both enables set
@@ -2979,6 +2980,104 @@
     reg_write(REG_TRAIN_CFG, 32'h0008_3340);
   endtask
 
+  // The lock-loss counter of the receiver is set to 0xFFFE from the bench.
+  // 65,535 real losses take about 10 ms, and any link reset on the way
+  // clears the count first. The force holds across one clk_bcr rising edge
+  // and is released on a falling edge, so the register keeps the value.
+  task automatic force_lock_losses(int link);
+    if (link == 0) begin
+      @(negedge clk_bcr0);
+      force dut.g_link[0].u_link.u_receiver.counters.lock_losses = 16'hFFFE;
+      @(negedge clk_bcr0);
+      release dut.g_link[0].u_link.u_receiver.counters.lock_losses;
+    end else begin
+      @(negedge clk_bcr1);
+      force dut.g_link[1].u_link.u_receiver.counters.lock_losses = 16'hFFFE;
+      @(negedge clk_bcr1);
+      release dut.g_link[1].u_link.u_receiver.counters.lock_losses;
+    end
+  endtask
+
+  // Reads RX_LOCK_LOSSES once a microsecond, each read some three snapshots
+  // after the last, and checks that IRQ_STATUS[5:4] follows the counter rule.
+  task automatic hold_lock_losses(int link, logic [15:0] expected, int reads, string what);
+    logic [31:0] count;
+    logic [15:0] previous;
+    previous = expected;
+    for (int step = 0; step < reads; step++) begin
+      wait_ns(1_000.0);
+      reg_read(link_register(REG_RX_LOCK_LOSSES, link), count);
+      if (count[15:0] != expected) fail($sformatf("%s: RX_LOCK_LOSSES[%0d] reads 0x%04x, expected 0x%04x", what, link, count[15:0], expected));
+      if (counter_rise(previous, count[15:0])) lock_status_model[link] = 1'b1;
+      previous = count[15:0];
+      check_lock_status($sformatf("%s, RX_LOCK_LOSSES at 0x%04x", what, count[15:0]));
+    end
+  endtask
+
+  // A count saturated at 0xFFFF raises nothing. As in lock_loss_training,
+  // the link is held in training, where a loss starts no retrain.
+  task automatic lock_loss_saturated(int link);
+    logic [31:0] status;
+    logic [31:0] code_errors;
+    logic [31:0] count;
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
+    write_lock_clear(IRQ_MASK, $sformatf("link %0d training before the count is set", link));
+
+    // Count set to 0xFFFE
+    force_lock_losses(link);
+    wait_lock_irq(link, 2_000.0, status);
+    lock_status_model = status[5:4];
+    write_lock_clear(32'h1 << bit_index, $sformatf("link %0d count set to 0xFFFE, bit cleared", link));
+    hold_lock_losses(link, 16'hFFFE, 3, $sformatf("link %0d count held at 0xFFFE", link));
+
+    // Loss that saturates the count
+    lose_receiver_lock(link);
+    wait_lock_irq(link, 5_000.0, status);
+    lock_status_model = status[5:4];
+    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'hFFFF, 2_000.0);
+    note($sformatf("link %0d training: count 0xFFFE to 0xFFFF, IRQ_STATUS 0x%08x", link, status));
+    write_lock_clear(32'h1 << bit_index, $sformatf("link %0d count saturated, bit cleared", link));
+
+    hold_lock_losses(link, 16'hFFFF, 3, $sformatf("link %0d count saturated", link));
+    write_lock_clear(32'h1 << bit_index, $sformatf("link %0d count saturated, bit cleared again", link));
+
+    // Loss at 0xFFFF
+    // The code errors show that the burst met a receiver in lock.
+    reg_read(link_register(REG_RX_CODE_ERRORS, link), code_errors);
+    lose_receiver_lock(link);
+    wait_ns(3_000.0);
+    reg_read(link_register(REG_RX_CODE_ERRORS, link), count);
+    if (count[15:0] == code_errors[15:0]) begin
+      fail($sformatf("link %0d: burst at 0xFFFF counted no code error, RX_CODE_ERRORS at %0d", link, count[15:0]));
+    end
+    hold_lock_losses(link, 16'hFFFF, 10, $sformatf("link %0d loss with the count at 0xFFFF", link));
+
+    // Link up, then a link reset takes the count from 0xFFFF to 0
+    hold_replies(link, 1'b0);
+    wait_links_up(2'b11, 400_000.0);
+    expect_register(link_register(REG_RX_LOCK_LOSSES, link), 32'hFFFF, 32'hFFFF, 1_000.0);
+    check_lock_status($sformatf("link %0d up with the count at 0xFFFF", link));
+    far_announce(link);
+    mark_training();
+    u_phy.lose_lock(link, 1_000.0);
+    wait_link_back(link);
+    wait_ns(2_000.0);
+    reg_read(link_register(REG_RX_LOCK_LOSSES, link), count);
+    if (count[15:0] != 16'd0) fail($sformatf("RX_LOCK_LOSSES[%0d] reads %0d after the link reset", link, count[15:0]));
+    check_lock_status($sformatf("link %0d reset with RX_LOCK_LOSSES from 0xFFFF to 0", link));
+    reg_write(REG_TRAIN_CFG, 32'h0008_3340);
+  endtask
+
   // A PHY lock loss that stops clk_bcr is seen as a retrain, because the
   // receiver counts nothing, so no lock-loss bit is set. It comes well after
   // the last burst, which then has reached its snapshot.
