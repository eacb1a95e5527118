# CLOCKS
create_clock -name clk_core -period 12.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]

create_clock -name clk_ftx -period 13.333 [get_ports clk_ftx]
set_clock_uncertainty -setup 0.40 [get_clocks clk_ftx]

create_clock -name clk_bcr0 -period 80.000 [get_ports clk_bcr0]
create_clock -name clk_bcr1 -period 80.000 [get_ports clk_bcr1]
set_clock_uncertainty -setup 2.40 [get_clocks {clk_bcr0 clk_bcr1}]

create_clock -name hclk -period 20.000 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]

create_clock -name clk_aon -period 500.000 [get_ports clk_aon]
set_clock_uncertainty -setup 15.0 [get_clocks clk_aon]

set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: the root gates and reset synchronizers run normally
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source constraints/lpm_rtb_common.tcl

# NORTH, PACKET INGRESS
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.4 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 5.4 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# SOUTH, PHY
set outside [at_mean_arrival clk_ftx]
set_output_delay {*}$outside -max 6.0 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

set outside [at_mean_arrival clk_bcr0]
set_input_delay {*}$outside -max 40.0 $bcr0_inputs
set_input_delay {*}$outside -min 0.0 $bcr0_inputs

set outside [at_mean_arrival clk_bcr1]
set_input_delay {*}$outside -max 40.0 $bcr1_inputs
set_input_delay {*}$outside -min 0.0 $bcr1_inputs

# WEST, AHB-LITE
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 9.0 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 9.0 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# EAST, SEQUENCER
set outside [at_mean_arrival clk_aon]
set_input_delay {*}$outside -max 250.0 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 250.0 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# SCAN PORTS
# scan_en is 0 here, so no flop captures scan_in and scan_out is held at 0.
# The timer still sees each scan_in reach the scan input of its chain's first
# flop. The specification budgets scan_in only in shift mode, so here that
# path is bounded like an asynchronous input, by the shift budget.
# The flow's own SDC, which leaves scan_en free, times scan_in by its chain's
# clock instead and sets lpm_scan_free before it reads this file.
if {![info exists ::lpm_scan_free]} {
    source constraints/lpm_rtb_scan.tcl
    set chain 0
    foreach {domain clock sources chains} $scan_domains {
        for {set last [expr {$chain + $chains}]} {$chain < $last} {incr chain} {
            # The bound ends at the chain's clock. Without -to it also made the
            # antenna diodes on the scan_in nets into path endpoints.
            set_max_delay -ignore_clock_latency -from [get_ports "scan_in\[$chain\]"] -to [get_clocks $clock] 20.0
            # scan_in is static in this mode, so no hold check applies to it
            set_false_path -hold -from [get_ports "scan_in\[$chain\]"] -to [get_clocks $clock]
        }
    }
}

# ASYNCHRONOUS INPUTS
# seq_lock comes from the PHY with no clock and enters only through two-flop
# synchronizers on clk_aon. Its wire is bounded by the half aon period that the
# east edge budgets.
set_max_delay -ignore_clock_latency -from [get_ports {seq_lock[*]}] -to [get_clocks clk_aon] 250.0
# seq_lock has no clock, so no hold check applies to it
set_false_path -hold -from [get_ports {seq_lock[*]}]

foreach {clock period} {clk_core 12.000 clk_ftx 13.333 clk_bcr0 80.000 clk_bcr1 80.000 hclk 20.000 clk_aon 500.000} {
    # por_n asserts every domain asynchronously and reaches only the reset synchronizers, which deassert on their own clock. Its tree is bounded by the period of that clock.
    set_max_delay -ignore_clock_latency -from [get_ports por_n] -to [get_clocks $clock] $period
    # por_n has no clock, so no removal check applies to it
    set_false_path -hold -from [get_ports por_n] -to [get_clocks $clock]
}

# CROSSINGS
source constraints/lpm_rtb_crossings.tcl
