{
  "top": "lpm_rtb",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_512x32.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_rtb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_ftx", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_bcr0", "period_ns": 80.0, "target_ns": 80.0},
    {"port": "clk_bcr1", "period_ns": 80.0, "target_ns": 80.0},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_aon", "period_ns": 500.0, "target_ns": 500.0}
  ],
  "reset": {"port": "por_n", "active": "low", "sync": false},
  "bench": {
    "top": "lpm_rtb_tb",
    "files": [],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_ref_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lpm_rtb_func.sdc"]},
  "goal": {"figure": "bench_ingress_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
