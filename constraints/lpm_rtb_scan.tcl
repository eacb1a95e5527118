# SCAN CHAINS BY DOMAIN
# Chains are numbered in this order, so scan_in[0] and scan_out[0] belong to
# the first chain of the core domain. A domain is found from the clock gate or
# clock port that drives its flops. With 32-entry transmit FIFOs synthesis gives
# core 7,066 flops, ftx0 236, ftx1 234, bcr0 and bcr1 259 each, ahb 980 and aon
# 172, which needs 22 chains of at most 500. The two spare ports go to ahb and
# core, so no chain holds more than 442.
#   domain  clock     sources                   chains
set scan_domains {
    core    clk_core  {u_core_gate clk_core}    16
    ftx0    clk_ftx   {u_ftx0_gate clk_ftx}     1
    ftx1    clk_ftx   {u_ftx1_gate}             1
    bcr0    clk_bcr0  {clk_bcr0}                1
    bcr1    clk_bcr1  {clk_bcr1}                1
    ahb     hclk      {hclk}                    3
    aon     clk_aon   {clk_aon}                 1
}
set scan_chain_limit 500
