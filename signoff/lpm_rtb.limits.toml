kind = "block"
kit = "sky130hd"
cells = 72000                      # ceiling: twice the planned 36,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_ftx"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_bcr0", "clk_bcr1"]
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_aon"]
modes = ["func"]
period_ns = 500.0
uncertainty_ns = [0.05, 15.0]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["ftx0_*", "ftx1_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["bcr0_*", "bcr1_*"]
modes = ["func"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["seq_*", "por_n"]
modes = ["func"]
input_ns = [0.0, 250.0]
output_ns = [0.0, 250.0]

# SCAN SHIFT PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# MACROS PRESENT
[[goal]]
figure = "macro_area_um2"
min = 2460000.0                    # eight 512x32 and one 256x32 macro

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 6520000.0                    # 3:2 outline at 45% of 417,211 um2 cells and 2,467,020 um2 macros, 10 um margin

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_ingress_words_per_kcycle"
min = 900.0                        # nine ingress words every ten core cycles

[[goal]]
figure = "bench_idle_latency_ns"
max = 226.66                       # 10 clk_core plus 8 clk_ftx cycles at full rate
