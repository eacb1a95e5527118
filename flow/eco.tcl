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
    set file $::env(REPORTS_DIR)/eco_$stage.rpt
    file delete $file
    foreach corner {slow fast} {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end >> $file
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    utl::info FLW 990 "ECO $stage: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
}
eco_report before

# NETS AND CELLS BEFORE
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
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
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# REPAIR
# The incremental global route starts ahead of every change, the clock
# balance's included, so that each new or changed net gets a route guide;
# nets created before it got none and stayed unrouted.
source $::env(FASTROUTE_TCL)
source flow/global_route.tcl
global_route -start_incremental

# CLOCK BALANCE
# Ahead of data repair, so that hold and setup are repaired on the clock
# arrivals that the layout will have
source flow/clock_balance.tcl
::lpm_balance::split_slow_leaves 0.22
foreach pass {1 2 3} {
    foreach {tag clock} {core clk_core ftx0 clk_ftx ftx1 clk_ftx hclk hclk} {
        ::lpm_balance::drivers $tag $clock
    }
}
foreach port {clk_core clk_ftx} {
    ::lpm_balance::chain $port
}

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

# WIRES AROUND CHANGED CELLS
# A new, resized or moved cell can sit under the wires of its neighbours'
# nets, which the router would neither see as changed nor reroute. Every net
# on such a cell or on a cell within 5 um of it loses its wires.
set tile [expr {20 * [$block getDbUnitsPerMicron]}]
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set buckets [dict create]
set touched {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
        for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
            dict lappend buckets $tx,$ty $inst
        }
    }
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $places $name] ne [$inst getLocation]} {
        lappend touched $inst
    }
}
set around [dict create]
foreach inst $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            if {![dict exists $buckets $tx,$ty]} continue
            foreach other [dict get $buckets $tx,$ty] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
                dict set around $other 1
            }
        }
    }
}
set unrouted 0
foreach inst [dict keys $around] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
}
utl::info FLW 989 "ECO: [llength $touched] cells new, resized or moved, [dict size $around] cells around them, $unrouted wires taken off"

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
# The router can stop on a pin without an access point (DRT-1231) on a net
# that repair did not touch, next to one that it did. The wires of every
# net on that cell and its neighbours are then taken off and the route run
# again.
proc unroute_around {pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst [lindex [split $pin_name /] 0]]
    if {$inst eq "NULL"} {
        utl::error FLW 992 "no instance for $pin_name"
    }
    set box [$inst getBBox]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set count 0
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
    }
    utl::info FLW 993 "ECO: $count wires taken off around $pin_name"
}
proc eco_detailed_route {} {
    detailed_route {*}$::eco_route_args
}
proc eco_route {route_args} {
    set ::eco_route_args $route_args
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        if {![catch {tee -variable ::eco_route_log eco_detailed_route} message]} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $::eco_route_log -> pin_name]} {
            error $message
        }
        unroute_around $pin_name
    }
    utl::error FLW 994 "ECO: detailed route still stops on pin access after 8 attempts"
}
# Moved and new cells can sit under wires of nets that repair did not touch,
# which the router then reports as shorts and spacing faults but does not
# reroute. The nets named in its report lose their wires and are routed
# again, for at most three rounds.
proc drc_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*srcs:} $line]} {
            foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
                dict set nets $name 1
            }
        }
    }
    close $stream
    return [dict keys $nets]
}
proc unroute_nets {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
proc route_clean {route_args drc_report} {
    eco_route $route_args
    for {set round 1} {$round <= 3} {incr round} {
        set names [drc_nets $drc_report]
        if {![llength $names]} break
        utl::info FLW 997 "ECO: routing round $round, [unroute_nets $names] of [llength $names] nets in the router's report unrouted"
        eco_route $route_args
    }
}
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
route_clean $route_args $drc_report

# Diodes that antenna repair places can sit under wires as new cells do,
# so each of its rounds is routed clean the same way.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 30
    route_clean $route_args $drc_report
}
set remaining [llength [drc_nets $drc_report]]
if {$remaining} {
    utl::warn FLW 998 "ECO: the router's report still names $remaining nets"
}

# The changed nets are read from their global routes here, the rest from
# the extraction; the final report extracts the whole layout again.
eco_report after
