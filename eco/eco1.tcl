# ECO 1 ON RELEASE 1.2'S FINAL DATABASE
# Sourced ahead of fill in the ECO 1 folder, on a copy of release 1.2's final
# database. Each step writes a database of its own in the results folder.
# ECO1_FROM names the step to start at, when the folder's start database is
# the one that the step before it wrote.
set ::eco1_steps {netlist place connect route repair}
set ::eco1_from [expr {[info exists ::env(ECO1_FROM)] ? $::env(ECO1_FROM) : "netlist"}]
if {$::eco1_from ni $::eco1_steps} {
    utl::error FLW 800 "ECO 1: unknown step $::eco1_from"
}
proc eco1_runs {step} {
    expr {[lsearch $::eco1_steps $step] >= [lsearch $::eco1_steps $::eco1_from]}
}
proc eco1_save {step} {
    write_db $::env(RESULTS_DIR)/eco1_$step.odb
    utl::info FLW 801 "ECO 1: $step written"
}
source eco/eco1_procs.tcl
set drc_report $::env(REPORTS_DIR)/eco1_route_drc.rpt

# The incremental global route starts ahead of every change, so that each new
# or changed net gets a route guide.
source $::env(FASTROUTE_TCL)
source flow/global_route.tcl
eco1_grt_start

# NETLIST
if {[eco1_runs netlist]} {
    source eco/eco1_netlist.tcl
    eco1_save netlist
}

# PLACEMENT
if {[eco1_runs place]} {
    eco1_place [eco1_new_cells]
    eco1_save place
}

# CLOCK, RESET, SCAN ENABLE AND SCAN CHAIN
if {[eco1_runs connect]} {
    set flops [eco1_new_flops]
    eco1_join_leaves $flops 17
    eco1_join_buffered $flops RESET_B [eco1_hclk_flops]
    eco1_join_buffered $flops SCE [eco1_scan_flops]
    eco1_stitch $flops 20 500
    eco1_save connect
}

# ROUTE
# The flow routed release 1.2 before its fill, and the router's pin access
# here stopped on flops far from any new cell (DRT-1231) while the fill
# stood. Every fill cell comes out ahead of the route, also because the
# flow's fill step lays fill over fill that is already placed, and that step
# fills the core again once the ECO is done. Outside the gaps around the new
# cells the same fill cells come back in the same places.
# Every net on a new cell loses its wires, and so does every net that the
# router's report names after a route, for at most three rounds.
if {[eco1_runs route]} {
    eco1_remove_fill
    set changed [eco1_unroute [eco1_new_cells]]
    utl::info FLW 802 "ECO 1: $changed nets on new cells unrouted"
    eco1_free_access
    eco1_grt_end
    eco1_route [list -output_drc $drc_report -verbose 1] $drc_report
    eco1_save route
}

# EXTRACTION AND REPAIR
# The layout is extracted at the slow and fast corners, as the flow's final
# report does, and the new cells' paths are read with the whole design's
# slack and electrical limits. Hold at the fast corner is repaired with a
# margin of 50 ps, which the flow's own hold repair keeps too, an antenna
# fault with a diode, and each round's changes are routed again, for up to
# five rounds: in the release run a diode's route made one more antenna
# fault after the third. Nothing that the ECO made may be left
# for sign-off to find, so the step stops on any fault or antenna net once
# its database is written.
if {[eco1_runs repair]} {
    for {set round 1} {1} {incr round} {
        eco1_extract
        set faults [eco1_report repair_$round]
        if {$round > 5} break
        eco1_grt_start
        set made [concat [eco1_repair_hold 0.05] [eco1_repair_antennas]]
        set resized [eco1_repair_electrical]
        if {![llength $made] && ![llength $resized]} break
        set changed [eco1_unroute [concat $made $resized]]
        eco1_grt_end
        utl::info FLW 805 "ECO 1: repair round $round, [llength $made] delay cells and diodes, [llength $resized] cells resized or buffers added, $changed nets routed again"
        eco1_route [list -output_drc $drc_report -verbose 1] $drc_report
    }
    set antennas [check_antennas]
    eco1_save repair
    if {$faults || $antennas} {
        utl::error FLW 803 "ECO 1: $faults faults and $antennas antenna nets after its route"
    }
}

