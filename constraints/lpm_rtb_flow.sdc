# With scan_en free, scan_in takes the budgets below in place of its
# functional bound, which the func SDC then leaves out
set ::lpm_scan_free 1
source constraints/lpm_rtb_func.sdc
source constraints/lpm_rtb_scan.tcl

# The flow leaves scan_en free, so that placement and hold repair see the shift paths
unset_case_analysis [get_ports scan_en]

# SCAN PORTS
# The scan ports take the shift budget's share of the period (20 of 50 ns) at
# the functional period of their chain's clock.
set chain 0
foreach {domain clock sources chains} $scan_domains {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    for {set last [expr {$chain + $chains}]} {$chain < $last} {incr chain} {
        set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}
