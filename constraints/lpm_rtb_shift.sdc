# CLOCKS
# Every clock port carries the 20 MHz tester clock in shift mode.
foreach clock {clk_core clk_ftx clk_bcr0 clk_bcr1 hclk clk_aon} {
    create_clock -name $clock -period 50.000 [get_ports $clock]
}
set_clock_uncertainty -setup 1.50 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode: the root gates are open and the reset synchronizers are bypassed to por_n
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/lpm_rtb_common.tcl
source constraints/lpm_rtb_scan.tcl

# PORTS
foreach {clock inputs outputs} [list \
    clk_core $north_inputs $north_outputs \
    clk_ftx {} $south_outputs \
    clk_bcr0 $bcr0_inputs {} \
    clk_bcr1 $bcr1_inputs {} \
    hclk $west_inputs $west_outputs \
    clk_aon [get_ports {seq_wake seq_lock[*]}] $east_outputs] {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 20.0 $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 20.0 $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# SCAN PORTS
set chain 0
foreach {domain clock sources chains} $scan_domains {
    set outside [at_mean_arrival $clock]
    for {set last [expr {$chain + $chains}]} {$chain < $last} {incr chain} {
        set_input_delay {*}$outside -max 20.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max 20.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}

# RESET
foreach clock {clk_core clk_ftx clk_bcr0 clk_bcr1 hclk clk_aon} {
    # In test mode por_n reaches every reset pin through the synchronizer bypass. The tester holds it still while it shifts, so its tree only has to settle within the cycle that the 20 ns budget leaves.
    set_max_delay -ignore_clock_latency -from [get_ports por_n] -to [get_clocks $clock] 30.0
    # por_n is held still during shift, so no removal check applies to it
    set_false_path -hold -from [get_ports por_n] -to [get_clocks $clock]
}

# CROSSINGS
# Each chain holds one clock domain, so no shift path runs between clocks. The
# paths between clocks are the functional crossings, whose captured values are
# not used while the chains shift. They are bounded as in func mode, by the
# shorter period.
source constraints/lpm_rtb_crossings.tcl
