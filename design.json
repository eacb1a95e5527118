{
  "top": "lpm_rtb",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_ack_fifo.sv",
    "rtl/lpm_ahb_slave.sv",
    "rtl/lpm_buffer.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_clocks.sv",
    "rtl/lpm_core.sv",
    "rtl/lpm_counter.sv",
    "rtl/lpm_crc16.sv",
    "rtl/lpm_crc32.sv",
    "rtl/lpm_decoder_8b10b.sv",
    "rtl/lpm_descriptors.sv",
    "rtl/lpm_encoder_8b10b.sv",
    "rtl/lpm_ingress.sv",
    "rtl/lpm_link.sv",
    "rtl/lpm_receiver.sv",
    "rtl/lpm_regs.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_round_robin.sv",
    "rtl/lpm_scheduler.sv",
    "rtl/lpm_scoreboard.sv",
    "rtl/lpm_scrambler.sv",
    "rtl/lpm_sequencer.sv",
    "rtl/lpm_setting_cdc.sv",
    "rtl/lpm_sleep_answer.sv",
    "rtl/lpm_snapshot_cdc.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_sram_512x32.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_transmitter.sv",
    "rtl/lpm_tx_fifo.sv",
    "rtl/lpm_rtb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_ftx",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_bcr0",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "clk_bcr1",
      "period_ns": 80.0,
      "target_ns": 80.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_aon",
      "period_ns": 500.0,
      "target_ns": 500.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpm_rtb_tb",
    "files": [
      "model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "model/lpm_ref_pkg.sv",
      "tb/lpm_tb_codec_pkg.sv",
      "tb/lpm_phy.sv",
      "tb/lpm_far_end.sv",
      "tb/lpm_rtb_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=replay,replay_timer",
      "+test=sleep,idle_count,idle_lag",
      "+test=reset_por +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_link,reset_ack",
      "+test=ahb,command_pairs",
      "+test=training,rate_late,rate_lock_loss,rate_late_capability",
      "+test=errors",
      "+test=space",
      "+test=settings",
      "+test=lock_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lpm_rtb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}