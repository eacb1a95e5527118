# ECO ON THE ROUTED DATABASE
# Sourced ahead of fill in the ECO folder, on a copy of the routed database.
# Repair reads the final extraction of each corner (maximum RC at slow,
# minimum at fast), changes only what misses, and the nets that it touched
# are routed again. The scan ports and far clock ports get their buffers,
# the clock trees their balance, long detoured routes a buffer halfway, and
# after routing the layout is extracted again, repaired for antennas,
# balanced again and repaired for slew and capacitance while it has faults.
set ::clock_tree_built 1

# EXTRACTION AND CONSTRAINTS
# The SDC picks the reference pin of each port budget from the clock arrivals
# that it sees, so it is read again after each extraction, as sign-off reads
# it on its own extraction. Read once on the tree before balance, the port
# budgets would rest on a register that is no longer at the mean, and hold
# repair at the ports would stop short of sign-off's margin. The extraction
# is read again after the SDC because a port load set after it is timed
# wrongly until then.
proc eco_read_timing {max_spef min_spef} {
    read_spef -corner slow $max_spef
    read_spef -corner fast $min_spef
    uplevel #0 [list source $::env(LPM_SDC)]
    set_propagated_clock [all_clocks]
    read_spef -corner slow $max_spef
    read_spef -corner fast $min_spef
}
eco_read_timing $::env(RESULTS_DIR)/6_final_max.spef $::env(RESULTS_DIR)/6_final_min.spef

# Returns the number of faults: pins over a slew, capacitance or fanout
# limit, and one for each of setup and hold with negative slack
proc eco_report {stage} {
    set file $::env(REPORTS_DIR)/eco_$stage.rpt
    file delete $file
    foreach corner {slow fast} {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end >> $file
        }
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    # The electrical limits are read with test_mode at 0 and at 1, so that
    # the pins that only shift mode drives are counted (see eco_repair)
    set slew 0
    set capacitance 0
    set fanout 0
    foreach value {1 0} {
        set_case_analysis $value [get_ports test_mode]
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
        incr slew [sta::max_slew_violation_count]
        incr capacitance [sta::max_capacitance_violation_count]
        incr fanout [sta::max_fanout_violation_count]
    }
    utl::info FLW 990 [format "ECO %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance and %d fanout violators" \
        $stage $setup $hold $slew $capacitance $fanout]
    return [expr {$slew + $capacitance + $fanout + ($setup < 0.0) + ($hold < 0.0)}]
}
eco_report before

# NETS AND CELLS BEFORE A ROUND
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set ::eco_signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set ::eco_signatures [$net getName] [net_signature $net]
    }
    set ::eco_masters [dict create]
    set ::eco_places [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
        dict set ::eco_places [$inst getName] [$inst getLocation]
    }
}
set block [ord::get_db_block]
eco_snapshot

# Cells by 20 um tile, each in every tile that it spans, and the cells of
# such a table within a margin (in database units) of any of a list of cells
proc eco_buckets {insts tile} {
    set buckets [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
            for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
                dict lappend buckets $tx,$ty $inst
            }
        }
    }
    return $buckets
}
proc eco_cells_near {buckets tile insts margin} {
    set near [dict create]
    foreach inst $insts {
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
                    dict set near $other 1
                }
            }
        }
    }
    return $near
}

# Takes the wires off every signal net on the given cells; returns how many
proc eco_unroute_cells {insts} {
    set names [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set names [$net getName] 1
            }
        }
    }
    return [unroute_nets [dict keys $names]]
}

# RESET PINS BESIDE REROUTED PINS
# The router's pin access in this session found no access point on a
# scheduler flop's RESET_B, whose net kept its route, when it rerouted the
# scan enable net of the same flop, and stopped (DRT-1231); routing again in
# the same session then started from the stopped attempt's wires. A flop
# with a pin on a net without wires therefore loses the wires of its reset
# and set nets as well, ahead of each route.
proc eco_free_resets {} {
    set block [ord::get_db_block]
    set names [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        foreach iterm [$net getITerms] {
            foreach pin {RESET_B SET_B} {
                set other [[$iterm getInst] findITerm $pin]
                if {$other ne "NULL" && [$other getNet] ne "NULL"} {
                    dict set names [[$other getNet] getName] 1
                }
            }
        }
    }
    set count [unroute_nets [dict keys $names]]
    utl::info FLW 966 "ECO: $count reset and set nets beside pins to be routed taken off"
}

# PLACEMENT OF NEW AND RESIZED CELLS, AND THEIR WIRES
# Returns the number of changed or new nets.
proc eco_place_and_unroute {} {
    set block [ord::get_db_block]
# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that are neither new nor resized are locked, so that legalization
# moves only what repair added or resized. A trial that left the cells
# within 10 um of each new cell free to give way did not shorten the longest
# move (a new buffer still went 203 um, its cause not traced) and, in its first
# electrical round, legalized 50,151 cells and stopped the incremental
# global route on congestion (GRT-0232); it was taken back.
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {20 * $dbu}]
    set fresh 0
    set locked {}
    set firm {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        # A fixed driver that repair resized is legalized too, and fixed
        # again after it. In run release-1.4-b a read data driver grown from
        # buf_8 to buf_12 in place overlapped a tap cell (DPL-0033).
        if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $::eco_masters $name]
            && [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            lappend firm $inst
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr fresh
        }
    }
    utl::info FLW 974 "ECO: $fresh new or resized cells to legalize"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
    check_placement -verbose

# WIRES AROUND CHANGED CELLS
# A new, resized or moved cell can sit under the wires of its neighbours'
# nets, which the router would neither see as changed nor reroute. Every net
# on such a cell or on a cell within 5 um of it loses its wires.
    set margin [expr {5 * $dbu}]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]
            || [dict get $::eco_places $name] ne [$inst getLocation]} {
            lappend touched $inst
        }
    }
    set around [eco_cells_near [eco_buckets [$block getInsts] $tile] $tile $touched $margin]
    set unrouted [eco_unroute_cells [dict keys $around]]
    utl::info FLW 989 "ECO: [llength $touched] cells new, resized or moved, [dict size $around] cells around them, $unrouted wires taken off"

# WIRES OF CHANGED NETS
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::eco_signatures $name] && [dict get $::eco_signatures $name] eq [net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    utl::info FLW 991 "ECO: $changed nets changed or new"
    eco_free_resets
    return $changed
}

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
    set near {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        lappend near $other
    }
    set count [eco_unroute_cells $near]
    utl::info FLW 993 "ECO: $count wires taken off around $pin_name"
    eco_free_resets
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
set ::eco_routes 0
proc route_clean {route_args drc_report reason} {
    set start [clock seconds]
    eco_route $route_args
    for {set round 1} {$round <= 3} {incr round} {
        set names [drc_nets $drc_report]
        if {![llength $names]} break
        utl::info FLW 997 "ECO: routing round $round, [unroute_nets $names] of [llength $names] nets in the router's report unrouted"
        eco_free_resets
        eco_route $route_args
    }
    set seconds [expr {[clock seconds] - $start}]
    utl::info FLW 975 [format "ECO: route %d (%s) took %d:%02d, the router's report names %d nets" \
        [incr ::eco_routes] $reason [expr {$seconds / 60}] [expr {$seconds % 60}] [llength [drc_nets $drc_report]]]
}
# EXTRACTION
# The routed layout is extracted as the final report extracts it (maximum
# RC rules at slow, minimum at fast, with their cut resistances), in an
# openroad process of its own on a copy of the database (flow/eco_extract.tcl),
# since extract_parasitics drops the router's patch wires from the database
# that it reads: release-1.2's run extracted in the stage after its last
# route and sign-off's routing check then found 992 met3 minimum-area faults
# and 2 met1 spacing faults on the written layout.
proc eco_extract {} {
    set copy $::env(RESULTS_DIR)/eco_extract.odb
    set log $::env(LOG_DIR)/eco_extract.log
    write_db $copy
    set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    file delete $::env(RESULTS_DIR)/eco_max.spef $::env(RESULTS_DIR)/eco_min.spef
    if {[catch {exec env ECO_EXTRACT_DB=$copy ECO_EXTRACT_DIR=$::env(RESULTS_DIR) \
                   $exe -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >& $log} message]
        || [catch {exec grep -qx "ECO EXTRACTION WRITTEN" $log}]} {
        utl::error FLW 960 "ECO: the extraction did not finish (log $log): $message"
    }
    file delete $copy
    eco_read_timing $::env(RESULTS_DIR)/eco_max.spef $::env(RESULTS_DIR)/eco_min.spef
}

# OPEN NETS
# A routed net whose extraction does not join every load pin to its driver,
# or a loaded net that it leaves out, is open on the layout, although the
# router reports no violation for it:
# run branch-point-1's ECO stage got clk_core's root net back from the
# router without its last met4 and met3 pieces to its two via stacks, and a
# later trial of the stage read 16 open nets under the tree's non-default
# rule after its first route. The extraction's own resistor network is read
# for the first (flow/spef_opens.py), and the timer's annotation for the
# second. Returns the database's nets.
proc eco_open_nets {spef} {
    if {[catch {exec python3 flow/spef_opens.py $spef} lines]} {
        utl::error FLW 964 "ECO: the open-net reading of $spef failed: $lines"
    }
    set block [ord::get_db_block]
    set nets {}
    set count -1
    foreach line [split $lines "\n"] {
        if {[regexp {^open nets: (\d+)$} $line -> count]} continue
        set name [lindex $line 0]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 964 "ECO: no net $name from the open-net reading of $spef"
        }
        lappend nets $net
    }
    if {$count != [llength $nets]} {
        utl::error FLW 964 "ECO: the open-net reading of $spef gave no count or a count unlike its lines"
    }
    # A loaded net that the extraction left out has no wire. The timer's
    # annotation is read here, right after the extraction and before any
    # change to the netlist, so that it lists only those nets.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set whole 1
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
            set whole 1
            continue
        }
        if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
            set whole 0
            continue
        }
        if {$line eq "" || !$whole || [regexp {^  \S+$} $line]} continue
        if {![regexp {^ (\S+)$} $line -> name]} {
            utl::error FLW 964 "ECO: unread line of the parasitic annotation report: '$line'"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            utl::error FLW 964 "ECO: no pin $name in the parasitic annotation report"
        }
        set net [$pin net]
        if {$net eq "NULL" || [$net is_power] || [$net is_ground]} continue
        if {![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            && ![llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} continue
        set db_net [sta::sta_to_db_net $net]
        if {[lsearch -exact $nets $db_net] < 0} {
            lappend nets $db_net
        }
    }
    return $nets
}
# Takes the wires off the open nets, so that the next route routes them again;
# returns how many
proc eco_unroute_open {nets} {
    foreach net $nets {
        utl::warn FLW 963 "ECO: [$net getName] is open on its extraction and is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [llength $nets]
}

# CLOCK NETS HELD THROUGH REPAIR
# Only the balance changes the clock trees. Every clock net is therefore
# dont_touch while the long routes are split and repair runs: nets typed as
# clocks, nets driven by a tree driver, leaf copy, tree delay, ungated chain
# buffer or clock gate, the clock ports' nets, and every net that a buffer,
# inverter or gate carries on from those. The hold is taken off again after
# repair, since the balance and antenna repair edit these nets on purpose.
# Nets that were dont_touch before (the SRAM pin drivers') stay so.
proc eco_clock_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
    foreach inst [$block getInsts] {
        set tree [regexp {^clk_(tree|leaf_split)_|_ungated_delay_\d+$} [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {$tree || [[$iterm getMTerm] getName] eq "GCLK"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    set open {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend open [$bterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $open]} {
        set net [lindex $open end]
        set open [lrange $open 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlclkp|sdlclkp)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend open [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc eco_hold_clock_nets {} {
    set ::eco_clock_names {}
    set ::eco_clock_cells [dict create]
    set ::eco_held {}
    dict for {name net} [eco_clock_nets] {
        lappend ::eco_clock_names $name
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                dict set ::eco_clock_cells [$inst getName] [[$inst getMaster] getName]
            } elseif {![dict exists $::eco_clock_cells [$inst getName]]} {
                dict set ::eco_clock_cells [$inst getName] ""
            }
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::eco_held $name
        }
    }
}

# Counts the cells that repair put on a held net and the drivers of held
# nets that it resized, which must both be 0, and takes the hold off. A
# register on a held net may be resized for its data pins.
proc eco_release_clock_nets {} {
    set block [ord::get_db_block]
    set added [dict create]
    set resized [dict create]
    set lost 0
    foreach name $::eco_clock_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            incr lost
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![dict exists $::eco_clock_cells $inst_name]} {
                dict set added $inst_name 1
            } elseif {[$iterm isOutputSignal] && [dict get $::eco_clock_cells $inst_name] ne [[$inst getMaster] getName]} {
                dict set resized $inst_name 1
            }
        }
    }
    foreach name $::eco_held {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
    utl::info FLW 976 "ECO: [llength $::eco_clock_names] clock nets held through repair ([llength $::eco_held] newly dont_touch), [dict size $added] cells added on them, [dict size $resized] of their drivers resized and $lost nets removed"
}

# LONG ROUTES AND REPAIR
# Nets over 1.2 ns of slew at ss (0.8 of the limit) whose detailed route to
# the latest load runs 1 mm or more get a buffer halfway along it
# (flow/long_routes.tcl), ahead of the repair that sees only Steiner trees.
# A trial that split routes from 300 um took 40 nets under 1 mm, 37 of them
# with several loads and many in the dense core between the bank rows, and
# its first route stopped at 18,230 violations, most of them shorts between
# signal nets in that region. The detoured nets run 2 mm or more.
proc eco_repair {margin} {
    eco_hold_clock_nets
    ::lpm_long::split_slow_nets 1.2 1000
    # The stage times the func mode, where test_mode is held at 0 and the
    # pins behind it read as constants, which repair passes over; sign-off
    # checks the shift mode too, and run release-1.2-a left a nand2_1 of the
    # reset bypass (_61889_, ahead of rst_ahb_n) at 95.12 fF against
    # 93.39 fF there. The electrical repair therefore runs again with
    # test_mode at 1, as in shift mode. With test_mode free instead, repair
    # took up its own distribution net, whose loads are dont_touch, and
    # stopped (RSZ-3006).
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 1 [get_ports test_mode]
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.05
    eco_release_clock_nets
}

# REPAIR
# The incremental global route starts ahead of every change, the clock
# balance's included, so that each new or changed net gets a route guide;
# nets created before it got none and stayed unrouted.
source $::env(FASTROUTE_TCL)
source flow/global_route.tcl
global_route -start_incremental

# BUFFER SIZES
# Repair here estimates the nets that it makes from wire load models
# (EST-0027: the read extraction leaves no placement estimate), that is
# with no wire, so it chose clkbuf_1 and buf_1 for long nets (a clkbuf_1 on
# scan_in[21] drove 750 um, 134 fF against 81 fF). Its new buffers are
# therefore at least buf_4.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}

# PORT BUFFERS
source flow/port_buffers.tcl
::lpm_ports::data_ports
::lpm_ports::clock_ports_far

# CLOCK BALANCE
# Ahead of data repair, so that hold and setup are repaired on the clock
# arrivals that the layout will have. One pass of the driver sizes on each
# extraction (here, and again in each round below that repairs), as a pass
# reads its arrivals before it changes any net. A leaf whose clock pins
# read over 0.22 ns of slew at ss (about 0.14 ns at tt_025C_1v80, against
# sign-off's 150 ps) is split, and no driver steps down past that slew.
source flow/clock_balance.tcl
set ::clock_slew 0.22
proc eco_balance_drivers {} {
    foreach {tag clock} {core clk_core ftx0 clk_ftx ftx1 clk_ftx hclk hclk} {
        ::lpm_balance::drivers $tag $clock $::clock_slew
    }
}
eco_balance_drivers
::lpm_balance::split_slow_leaves $::clock_slew
foreach port {clk_core clk_ftx} {
    ::lpm_balance::chain $port
}

# DATA REPAIR
source flow/long_routes.tcl
eco_repair 10

# NETS UNDER THE TREE'S NON-DEFAULT RULE
# The flow routes the upper clock tree nets under a rule of double width and
# spacing on met3 and met4. In the ECO stage the router leaves such nets
# open without a violation in its report, whether it finds them routed or
# routes them afresh: run branch-point-1's stage took clk_core's root net
# off with the wires around a changed cell and got it back without 43 um of
# met4 and 55 um of met3 next to its two via stacks; a trial that kept the
# wires of all 50 rule nets read 16 of them open on its first extraction,
# each with all or most of its loads cut off. Those nets therefore lose the
# rule and their wires here and are routed at the default width, on their
# global routes, which keep them on met3 and met4. Their spacing, which is
# what sign-off's extraction credits (it holds one width a layer), is lost:
# on the global route of run branch-point-1 the rule made 0.05 ns of
# clk_core's latest leaf arrival.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr ruled
}
utl::info FLW 961 "ECO: $ruled nets under the non-default rule routed again at the default width"

eco_place_and_unroute
global_route -end_incremental

# FIRST ROUTE
set ::drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set ::route_args [list -output_drc $::drc_report -verbose 1]
route_clean $::route_args $::drc_report repair

# ROUNDS ON THE ROUTED LAYOUT
# Repair before routing sees the changed nets through their global routes,
# and the routes and antenna diodes that follow can add wire and load: on
# the closing run's layout 429 pins at ss_100C_1v60 ended over the slew
# limit, on nets that the router had carried 1.5 mm over met1 and met2 and
# nets with up to 107 diodes. Each round checks the antennas of the last
# route and puts in their diodes, extracts the layout and, while it reads a
# slew, capacitance or fanout violator or negative slack, runs one pass of
# the clock balance, splits the long routes and repairs slew and
# capacitance with a wider margin. What the round changed is routed once.
#
# Every route costs three to four minutes of pin access and about four of
# search and repair over the whole die, however little changed. Run
# release-1.1 routed nine times (2 h 52 min on 8 threads): the repair, two
# antenna rounds, and an electrical round and an antenna round three times.
# Two merges cut that down:
# - The diodes of a round are routed with its electrical changes. A diode
#   adds 1 fF to its net, and the diodes of release-1.1 sat on 74, 11, 22,
#   5 and 1 nets against 646, 53 and 19 nets of electrical changes, while
#   their five routes took 54 minutes. The extraction comes first, on the
#   route as the router left it, and the diodes go in after it: antenna
#   repair takes the wires off the nets that it changes and the nets of
#   the cells that its diodes push aside, and a trial of this stage on run
#   branch-point-1's route that extracted after it read 323 loaded nets
#   with no parasitics at all, three clk_ftx upper nets among them, whose
#   tree then read 0.25 ns early and drew a second delay from the balance.
# - The rounds stop at the first extraction without a fault. In release-1.1
#   round 2 read no violator at +0.392 ns setup and +0.052 ns hold. Its
#   repair inside the 20% margin (17 cells, 53 nets) and round 3's (10
#   cells, 19 nets) took four routes and 40 minutes with their diodes, and
#   gained 0.001 ns of setup.
# A trial on release-1.1's database routed five times (the repair, two
# electrical rounds and two small antenna routes) in 12.5 CPU hours against
# release-1.1's 17.1. Its second electrical round was for a net that round
# 1 had split on its route: the new buf_8 drove 76 diodes and one gate and
# read 1.62 ns once routed, since repair sees a new net without wire.
# One repair iteration a round for the antennas: with five, the closing
# run's ECO put 73 to 106 diodes a round on the same 8 to 13 nets, read from
# global routes, and those nets then broke the slew limit. Diodes sit under
# the wires of other nets as new cells do, so the wires around them come
# off with the rest (on the closing layout a round left 1,152 nets in the
# router's report otherwise).
for {set round 1} {$round <= 3} {incr round} {
    eco_snapshot
    eco_extract
    set faults [eco_report electrical_$round]
    # A clock whose sinks spread over 0.55 ns (the specification allows
    # 0.6 ns) is a fault too, so that the round balances it again
    incr faults [::lpm_balance::skewed 0.55]
    set opens [eco_open_nets $::env(RESULTS_DIR)/eco_max.spef]
    set antennas [check_antennas]
    if {!$faults && !$antennas && ![llength $opens]} break
    if {$antennas} {
        repair_antennas -iterations 1 -ratio_margin 10
    }
    if {$faults} {
        global_route -start_incremental
        # An open net reads its loads early, as the open root net of run
        # branch-point-1 made the whole clk_core tree read 0.21 ns early
        # beside its ungated sinks, so the balance waits for the next
        # extraction
        if {[llength $opens]} {
            utl::warn FLW 962 "ECO: round $round balances no tree on an extraction with [llength $opens] open nets"
        } else {
            eco_balance_drivers
        }
        eco_repair 20
    }
    set changed [eco_place_and_unroute]
    if {$faults} {
        global_route -end_incremental
    }
    incr changed [eco_unroute_open $opens]
    utl::info FLW 973 "ECO: round $round, $antennas antenna nets, $faults electrical faults and [llength $opens] open nets, $changed nets changed"
    if {!$changed} break
    route_clean $::route_args $::drc_report "round $round"
    if {!$faults} break
}

# ANTENNAS OF THE LAST ROUTE
# The last route is always followed by an antenna check. Each route of new
# diodes moves wires of nearby nets, and in run release-1.4 two rounds went
# from 4 nets to 5 and then 2, so up to four rounds are run.
set antennas [check_antennas]
for {set round 1} {$antennas && $round <= 4} {incr round} {
    eco_snapshot
    repair_antennas -iterations 1 -ratio_margin 10
    if {![eco_place_and_unroute]} break
    route_clean $::route_args $::drc_report "antennas $round"
    set antennas [check_antennas]
}
if {$antennas} {
    utl::warn FLW 977 "ECO: $antennas antenna nets on the last route"
} else {
    utl::info FLW 977 "ECO: no antenna net on the last route"
}

# OPEN NETS OF THE LAST ROUTE
# The last route is extracted and read for open nets, which are routed
# again once; an open net after that stops the stage.
for {set round 1} {1} {incr round} {
    eco_extract
    set opens [eco_open_nets $::env(RESULTS_DIR)/eco_max.spef]
    if {![llength $opens]} {
        utl::info FLW 965 "ECO: no open net on the last route's extraction"
        break
    }
    if {$round > 1} {
        utl::error FLW 965 "ECO: [llength $opens] nets still open after routing them again: [lmap net $opens { $net getName }]"
    }
    eco_unroute_open $opens
    route_clean $::route_args $::drc_report "open nets"
    set antennas [check_antennas]
    if {$antennas} {
        utl::warn FLW 977 "ECO: $antennas antenna nets on the route of the open nets"
    }
}

set remaining [llength [drc_nets $::drc_report]]
if {$remaining} {
    utl::warn FLW 998 "ECO: the router's report still names $remaining nets"
}

# Read on the extraction of the last route; the final report extracts the
# whole layout again.
eco_report after
