# ANTENNAS
# The SRAM input pins carry gate areas only in the run-time LEF, so the nets
# into them are repaired here with a margin on the ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
