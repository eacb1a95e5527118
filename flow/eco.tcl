# ECO ON THE ROUTED DATABASE
# Sourced ahead of fill in the ECO folder, on a copy of the routed database.
# Repair reads the final extraction of each corner (maximum RC at slow,
# minimum at fast), changes only what misses, and the nets that it touched
# are routed again.
set ::clock_tree_built 1
source $::env(LPM_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_final_max.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final_min.spef

proc eco_report {stage} {
    set report [open $::env(REPORTS_DIR)/eco_$stage.rpt w]
    foreach corner {slow fast} {
        foreach side {max min} {
            puts $report [with_output_to_variable text { report_checks -path_delay $side -scenes $corner \
                -group_path_count 1 -format end }]
        }
    }
    puts $report [with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }]
    close $report
    utl::info FLW 990 "ECO $stage: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
}
eco_report before

# NETS AND CELLS BEFORE
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
    }
    return [lsort $pins]
}
set block [ord::get_db_block]
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
source $::env(FASTROUTE_TCL)
source flow/global_route.tcl
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# PLACEMENT OF NEW AND RESIZED CELLS
# Unchanged cells are locked, so that legalization moves only what repair
# added or resized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
utl::info FLW 991 "ECO: $changed nets changed or new"
global_route -end_incremental

# ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
}

# The changed nets are read from their global routes here, the rest from
# the extraction; the final report extracts the whole layout again.
eco_report after
