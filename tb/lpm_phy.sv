`timescale 1ns / 1ps

module lpm_phy (
  input  logic [1:0] seq_lane_en,
  input  logic       seq_half_rate,
  output logic       clk_ftx,
  output logic       clk_bcr0,
  output logic       clk_bcr1,
  output logic [1:0] seq_lock
);

  // KNOBS
  // Tasks:
  // - unplug(link), plug(link): cable out or in, seq_lock falls and clk_bcr stops while out
  // - lose_lock(link, duration_ns): seq_lock low at once for duration_ns, then high again if the lane is on
  // - set_lock_delay(ns): time from lane on and plugged to seq_lock high [1000]
  // - hold_bcr(link), release_bcr(link): clk_bcr stopped after its current cycle, and started again
  // Variables:
  // - rate_settle [300.0]: ns that clk_ftx is held low when seq_half_rate changes
  // - stop_bcr_without_lock [0]: 1 also stops clk_bcr while seq_lock is low
  // - ftx_rate_changes: count of clk_ftx rate changes

  realtime     lock_delay = 1000.0;
  realtime     rate_settle = 300.0;
  bit          stop_bcr_without_lock = 1'b0;
  int unsigned ftx_rate_changes = 0;

  bit   [1:0]  plugged = 2'b11;
  bit   [1:0]  holding = 2'b00;
  bit   [1:0]  bcr_held = 2'b00;
  logic [1:0]  lane_ready;
  logic [1:0]  bcr_runs;
  logic [1:0]  clk_bcr;
  int unsigned lock_generation [2] = '{0, 0};

  assign lane_ready[0] = seq_lane_en[0] === 1'b1 && plugged[0] && !holding[0];
  assign lane_ready[1] = seq_lane_en[1] === 1'b1 && plugged[1] && !holding[1];
  assign bcr_runs[0] = seq_lane_en[0] === 1'b1 && plugged[0] && !bcr_held[0] && (!stop_bcr_without_lock || seq_lock[0]);
  assign bcr_runs[1] = seq_lane_en[1] === 1'b1 && plugged[1] && !bcr_held[1] && (!stop_bcr_without_lock || seq_lock[1]);
  assign clk_bcr0 = clk_bcr[0];
  assign clk_bcr1 = clk_bcr[1];

  task automatic unplug(input int link);
    plugged[link] = 1'b0;
  endtask

  task automatic plug(input int link);
    plugged[link] = 1'b1;
  endtask

  task automatic hold_bcr(input int link);
    bcr_held[link] = 1'b1;
  endtask

  task automatic release_bcr(input int link);
    bcr_held[link] = 1'b0;
  endtask

  task automatic set_lock_delay(input realtime delay_ns);
    lock_delay = delay_ns;
  endtask

  // Returns at once; the hold runs on its own.
  task automatic lose_lock(input int link, input realtime duration_ns);
    fork
      begin
        holding[link] = 1'b1;
        seq_lock[link] = 1'b0;
        #(duration_ns);
        if (seq_lane_en[link] === 1'b1 && plugged[link])
          seq_lock[link] = 1'b1;
        holding[link] = 1'b0;
      end
    join_none
  endtask

  // FORWARD CLOCK
  // A rate change is taken only at the end of a low phase, so no short
  // pulse is made.
  initial begin
    bit half;
    clk_ftx = 1'b0;
    half = 1'b0;
    forever begin
      if ((seq_half_rate === 1'b1) != half) begin
        #(rate_settle);
        half = seq_half_rate === 1'b1;
        ftx_rate_changes++;
      end
      if (half) begin
        #13.333;
        clk_ftx = 1'b1;
        #13.334;
        clk_ftx = 1'b0;
      end else begin
        #6.666;
        clk_ftx = 1'b1;
        #6.667;
        clk_ftx = 1'b0;
      end
    end
  end

  // BACK-CHANNEL CLOCKS AND LOCK
  for (genvar link = 0; link < 2; link++) begin : g_lane
    initial begin
      clk_bcr[link] = 1'b0;
      forever begin
        wait (bcr_runs[link]);
        #40.0;
        if (!bcr_runs[link])
          continue;
        clk_bcr[link] = 1'b1;
        #40.0;
        clk_bcr[link] = 1'b0;
      end
    end

    initial seq_lock[link] = 1'b0;

    always @(lane_ready[link]) begin
      lock_generation[link]++;
      if (!lane_ready[link] && !holding[link]) begin
        seq_lock[link] = 1'b0;
      end else if (lane_ready[link] && !seq_lock[link]) begin
        automatic int unsigned generation = lock_generation[link];
        fork
          begin
            #(lock_delay);
            if (lock_generation[link] == generation && lane_ready[link])
              seq_lock[link] = 1'b1;
          end
        join_none
      end
    end
  end

endmodule
