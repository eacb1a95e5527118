--- a/rtl/lpm_regs.sv
+++ b/rtl/lpm_regs.sv
@@ -122,8 +122,8 @@
   logic        scramble_q;
   logic [3:0]  lock_count_q;
   logic [3:0]  loss_count_q;
-  logic [3:0]  irq_enable_q;
-  logic [3:0]  irq_status_q;
+  logic [5:0]  irq_enable_q;
+  logic [5:0]  irq_status_q;
   logic        command_wake_q;
   logic        command_retrain_q;
   logic        irq_q;
@@ -142,10 +142,10 @@
   logic        scramble_next;
   logic [3:0]  lock_count_next;
   logic [3:0]  loss_count_next;
-  logic [3:0]  irq_enable_next;
-  logic [3:0]  irq_status_next;
-  logic [3:0]  irq_clear;
-  logic [3:0]  irq_event;
+  logic [5:0]  irq_enable_next;
+  logic [5:0]  irq_status_next;
+  logic [5:0]  irq_clear;
+  logic [5:0]  irq_event;
 
   logic write_ctrl;
   logic write_cmd;
@@ -179,8 +179,8 @@
   assign scramble_next = write_link_cfg ? hwdata[0] : scramble_q;
   assign lock_count_next = write_link_cfg ? hwdata[7:4] : lock_count_q;
   assign loss_count_next = write_link_cfg ? hwdata[11:8] : loss_count_q;
-  assign irq_enable_next = write_irq_enable ? hwdata[3:0] : irq_enable_q;
-  assign irq_clear = write_irq_status ? hwdata[3:0] : 4'd0;
+  assign irq_enable_next = write_irq_enable ? hwdata[5:0] : irq_enable_q;
+  assign irq_clear = write_irq_status ? hwdata[5:0] : 6'd0;
   assign irq_status_next = (irq_status_q & ~irq_clear) | irq_event;
 
   always_ff @(posedge hclk or negedge rst_n) begin
@@ -367,7 +367,8 @@
   // INTERRUPT EVENTS
   // Each snapshot is compared with the one before it. An error counter
   // rises when it differs and is not zero, which also catches errors
-  // counted again after a link reset cleared the counter.
+  // counted again after a link reset cleared the counter. ECO 1 adds the
+  // lock-loss counter of each link by the same rule (IRQ_STATUS[5:4]).
   logic [STREAMS-1:0]          exhausted;
   logic [LINKS-1:0]            failed_previous_q;
   logic [STREAMS-1:0]          exhausted_previous_q;
@@ -375,7 +376,9 @@
   logic [15:0]                 format_previous_q;
   logic [LINKS-1:0][2:0][15:0] rx_error_previous_q;
   logic [LINKS-1:0][2:0][15:0] rx_error;
+  logic [LINKS-1:0][15:0]      lock_loss_previous_q;
   logic [LINKS-1:0]            rx_error_rise;
+  logic [LINKS-1:0]            lock_loss_rise;
   logic [LINKS-1:0]            dropped_rise;
   logic                        format_rise;
 
@@ -391,6 +394,8 @@
         && (((rx_error[l][0] != rx_error_previous_q[l][0]) && (rx_error[l][0] != 16'd0))
          || ((rx_error[l][1] != rx_error_previous_q[l][1]) && (rx_error[l][1] != 16'd0))
          || ((rx_error[l][2] != rx_error_previous_q[l][2]) && (rx_error[l][2] != 16'd0)));
+    assign lock_loss_rise[l] = bcr_update[l]
+        && (rx_snapshot[l].lock_losses != lock_loss_previous_q[l]) && (rx_snapshot[l].lock_losses != 16'd0);
     assign dropped_rise[l] = core_update
         && (core_snapshot.dropped[l] != dropped_previous_q[l]) && (core_snapshot.dropped[l] != 16'd0);
   end
@@ -401,6 +406,7 @@
   assign irq_event[1:0] = {LINKS{aon_update}} & aon_snapshot.failed & ~failed_previous_q;
   assign irq_event[2] = core_update && (|(exhausted & ~exhausted_previous_q));
   assign irq_event[3] = (|rx_error_rise) || (|dropped_rise) || format_rise;
+  assign irq_event[5:4] = lock_loss_rise;
 
   always_ff @(posedge hclk or negedge rst_n) begin
     if (!rst_n) begin
@@ -409,6 +415,7 @@
       dropped_previous_q <= '0;
       format_previous_q <= '0;
       rx_error_previous_q <= '0;
+      lock_loss_previous_q <= '0;
     end else begin
       if (aon_update) begin
         failed_previous_q <= aon_snapshot.failed;
@@ -421,6 +428,7 @@
       for (int l = 0; l < LINKS; l++) begin
         if (bcr_update[l]) begin
           rx_error_previous_q[l] <= rx_error[l];
+          lock_loss_previous_q[l] <= rx_snapshot[l].lock_losses;
         end
       end
     end
@@ -464,8 +472,8 @@
         STREAM_MAP: read_data = {24'd0, stream_map_next};
         LINK_CFG: read_data = {20'd0, loss_count_next, lock_count_next, 3'd0, scramble_next};
         STATUS: read_data = status_word;
-        IRQ_STATUS: read_data = {28'd0, irq_status_next};
-        IRQ_ENABLE: read_data = {28'd0, irq_enable_next};
+        IRQ_STATUS: read_data = {26'd0, irq_status_next};
+        IRQ_ENABLE: read_data = {26'd0, irq_enable_next};
         PACKETS: read_data = {16'd0, core_snapshot.packets};
         INGRESS_DROPS: read_data = {core_snapshot.format_errors, core_snapshot.space_drops};
         default: read_data = 32'd0;
