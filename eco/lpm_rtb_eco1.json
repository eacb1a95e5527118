{
  "top": "lpm_rtb",
  "files": [
    "build/eco1/src/rtl/lpm_pkg.sv",
    "build/eco1/src/rtl/lpm_ack_fifo.sv",
    "build/eco1/src/rtl/lpm_ahb_slave.sv",
    "build/eco1/src/rtl/lpm_buffer.sv",
    "build/eco1/src/rtl/lpm_clock_gate.sv",
    "build/eco1/src/rtl/lpm_clocks.sv",
    "build/eco1/src/rtl/lpm_core.sv",
    "build/eco1/src/rtl/lpm_counter.sv",
    "build/eco1/src/rtl/lpm_crc16.sv",
    "build/eco1/src/rtl/lpm_crc32.sv",
    "build/eco1/src/rtl/lpm_decoder_8b10b.sv",
    "build/eco1/src/rtl/lpm_descriptors.sv",
    "build/eco1/src/rtl/lpm_encoder_8b10b.sv",
    "build/eco1/src/rtl/lpm_ingress.sv",
    "build/eco1/src/rtl/lpm_link.sv",
    "build/eco1/src/rtl/lpm_receiver.sv",
    "build/eco1/src/rtl/lpm_regs.sv",
    "build/eco1/src/rtl/lpm_reset_sync.sv",
    "build/eco1/src/rtl/lpm_round_robin.sv",
    "build/eco1/src/rtl/lpm_scheduler.sv",
    "build/eco1/src/rtl/lpm_scoreboard.sv",
    "build/eco1/src/rtl/lpm_scrambler.sv",
    "build/eco1/src/rtl/lpm_sequencer.sv",
    "build/eco1/src/rtl/lpm_setting_cdc.sv",
    "build/eco1/src/rtl/lpm_sleep_answer.sv",
    "build/eco1/src/rtl/lpm_snapshot_cdc.sv",
    "build/eco1/src/rtl/lpm_sram_256x32.sv",
    "build/eco1/src/rtl/lpm_sram_512x32.sv",
    "build/eco1/src/rtl/lpm_sync.sv",
    "build/eco1/src/rtl/lpm_transmitter.sv",
    "build/eco1/src/rtl/lpm_tx_fifo.sv",
    "build/eco1/src/rtl/lpm_rtb.sv"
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
      "build/eco1/src/model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "build/eco1/src/model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "build/eco1/src/model/lpm_ref_pkg.sv",
      "build/eco1/src/tb/lpm_tb_codec_pkg.sv",
      "build/eco1/src/tb/lpm_phy.sv",
      "build/eco1/src/tb/lpm_far_end.sv",
      "build/eco1/src/tb/lpm_rtb_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=replay",
      "+test=sleep",
      "+test=reset_por +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_link",
      "+test=ahb",
      "+test=training",
      "+test=errors",
      "+test=space",
      "+test=settings",
      "+test=lock_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/lpm_ref_pkg.sv",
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
