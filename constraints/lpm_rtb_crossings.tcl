# Every crossing is a two-flop synchronizer, a Gray-coded FIFO pointer through
# one, or held data captured under an enable that follows a synchronized toggle.
# Each is bounded by the shorter of its two periods, which keeps the bits of a
# Gray pointer or of held data within one sample of the receiving clock.
set crossings {
    clk_core  clk_ftx      clk_core  clk_bcr0     clk_core  clk_bcr1
    clk_core  hclk         clk_core  clk_aon
    clk_ftx   clk_core     clk_ftx   hclk
    clk_bcr0  clk_core     clk_bcr0  hclk         clk_bcr0  clk_aon
    clk_bcr1  clk_core     clk_bcr1  hclk         clk_bcr1  clk_aon
    hclk      clk_core     hclk      clk_ftx      hclk      clk_bcr0
    hclk      clk_bcr1     hclk      clk_aon
    clk_aon   clk_core     clk_aon   clk_ftx      clk_aon   clk_bcr0
    clk_aon   clk_bcr1     clk_aon   hclk
}

foreach {from to} $crossings {
    set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
    # Asynchronous crossing, bounded by the shorter period
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
    # Asynchronous crossing, so no hold check between the two clocks
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
