# ANTENNAS
# The SRAM input pins carry gate areas only in the run-time LEF, so the nets
# into them are repaired here with a margin on the ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# CLK_CORE AT GLOBAL ROUTE
source flow/clock_tree.tcl
estimate_parasitics -global_routing
lassign [::lpm_tree::latest_latency clk_core] latest latest_pin
utl::info FLW 986 [format "clk_core insertion %.3f ns at %s on the global route" $latest $latest_pin]
