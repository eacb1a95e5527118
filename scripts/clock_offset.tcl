# COMPARISON OF THE READINGS
# With OFFSET_TABLE set, the tables of readings already made are put side by
# side and the offset is split, without a design.
if {[info exists ::env(OFFSET_TABLE)]} {
    proc read_rows {file} {
        if {![file readable $file]} {
            puts "Error: $file is missing"
            exit 1
        }
        set channel [open $file]
        set header [split [gets $channel] "\t"]
        set rows {}
        while {[gets $channel line] >= 0} {
            lappend rows [dict create {*}[concat {*}[lmap key $header value [split $line "\t"] { list $key $value }]]]
        }
        close $channel
        return $rows
    }

    proc read_summary {file} {
        if {![file readable $file]} {
            puts "Error: $file is missing"
            exit 1
        }
        set channel [open $file]
        set values [dict create]
        while {[gets $channel line] >= 0} {
            lassign [split $line "\t"] key value sink
            dict set values $key [list $value $sink]
        }
        close $channel
        return $values
    }

    proc figure {summaries reading key} {
        if {![dict exists $summaries $reading $key]} {
            puts "Error: no $key in the $reading reading"
            exit 1
        }
        return [lindex [dict get $summaries $reading $key] 0]
    }

    # Stages of one sink's path in one reading, from the first table that has it
    proc path_rows {rows sink} {
        set path ""
        set found {}
        foreach row $rows {
            if {[dict get $row sink] ne $sink} continue
            if {$path eq ""} {
                set path [dict get $row path]
            }
            if {[dict get $row path] == $path} {
                lappend found $row
            }
        }
        if {![llength $found]} {
            puts "Error: $sink is not traced"
            exit 1
        }
        return $found
    }

    proc short {name} {
        return [string map {clk_tree_core_ "" u_clocks.u_core_gate.u_cell gate} $name]
    }

    proc stage_table {channel rows} {
        puts $channel [format "  %-18s %-10s %6s %6s %6s %6s %7s | %7s %7s %7s %-11s %7s %6s %6s" \
            driver cell slew load cell net arrival length met1+2 met3+4 "vias" "R path" Cg Cc]
        foreach row $rows {
            puts $channel [format "  %-18s %-10s %6.3f %6.3f %6.3f %6.3f %7.3f | %7.1f %7.1f %7.1f %-11s %7.1f %6.3f %6.3f" \
                [short [dict get $row driver]] [dict get $row master] [dict get $row in_slew] [dict get $row load] \
                [dict get $row cell] [dict get $row net_delay] [dict get $row arrival] [dict get $row length] \
                [expr {[dict get $row met1] + [dict get $row met2]}] [expr {[dict get $row met3] + [dict get $row met4]}] \
                "[dict get $row mcon]/[dict get $row via]/[dict get $row via2]/[dict get $row via3]" \
                [dict get $row r_path] [dict get $row c_ground] [dict get $row c_coupling]]
        }
    }

    # Guide lengths by layer of the named nets: each guide box is one gcell
    # across, so its length is the difference of its sides.
    proc guide_lengths {file names} {
        set wanted [dict create]
        foreach name $names {
            dict set wanted $name [dict create]
        }
        set channel [open $file]
        set net ""
        while {[gets $channel line] >= 0} {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 1 && $line ni {( )}} {
                set net [string map {\\ ""} $line]
            } elseif {[llength $fields] == 5 && [dict exists $wanted $net]} {
                lassign $fields x0 y0 x1 y1 layer
                set length [expr {abs(abs($x1 - $x0) - abs($y1 - $y0)) / 1000.0}]
                set lengths [dict get $wanted $net]
                dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
                dict set wanted $net $lengths
            }
        }
        close $channel
        return $wanted
    }

    set readings [dict create]
    set summaries [dict create]
    foreach {name folder} $::env(OFFSET_READINGS) {
        dict set readings $name [read_rows $folder/stages.tsv]
        dict set summaries $name [read_summary $folder/summary.tsv]
    }
    foreach name {trial grt route eco} {
        if {![dict exists $readings $name]} {
            puts "Error: the $name reading is missing"
            exit 1
        }
    }
    set out [open $::env(OFFSET_TABLE) w]

    # READINGS
    set trial [figure $summaries trial latest]
    set grt [figure $summaries grt latest]
    set route [figure $summaries route latest]
    set eco [figure $summaries eco latest]
    puts $out "clk_core insertion at ss_100C_1v60, latest sink, from the clk_core port, with the 5% late derate (ns)"
    puts $out ""
    puts $out [format "  %-6s %-58s %7s %7s  %s" reading "tree and parasitics" latest "no OCV" sink]
    foreach {name text} {
        trial "trial's plan on 3_place, fresh global route, estimate"
        grt "flow's tree (5_1_grt), fresh global route, estimate"
        route "flow's route (6_final), 6_final_max.spef"
        eco "ECO layout (eco 6_final), sign-off ss_100C_1v60.spef"
    } {
        puts $out [format "  %-6s %-58s %7.3f %7.3f  %s" $name $text [figure $summaries $name latest] \
            [figure $summaries $name underated] [lindex [dict get $summaries $name latest] 1]]
    }

    # LATEST PATHS
    foreach name {trial eco} {
        set sink [lindex [dict get $summaries $name latest] 1]
        puts $out ""
        puts $out "Latest path, $name reading: $sink"
        stage_table $out [path_rows [dict get $readings $name] $sink]
    }
    set sink [lindex [dict get $summaries eco latest] 1]
    foreach name {grt route} {
        puts $out ""
        puts $out "Same sink, $name reading: $sink"
        stage_table $out [path_rows [dict get $readings $name] $sink]
    }

    # STAGE BY STAGE
    puts $out ""
    puts $out "Stage delay (cell + net) to $sink by reading, and the change from grt"
    puts $out [format "  %-18s %8s %6s %6s %6s  %9s %9s %9s" driver level grt route eco route-grt eco-route eco-grt]
    set by_reading [dict create]
    foreach name {grt route eco} {
        foreach row [path_rows [dict get $readings $name] $sink] {
            dict set by_reading $name [dict get $row driver] [expr {[dict get $row cell] + [dict get $row net_delay]}]
        }
    }
    foreach row [path_rows [dict get $readings eco] $sink] {
        set driver [dict get $row driver]
        set level [expr {[regexp {_l(\d+)_} $driver -> number] ? $number : [short $driver]}]
        set values [lmap name {grt route eco} { expr {[dict exists $by_reading $name $driver] ? [dict get $by_reading $name $driver] : 0.0} }]
        lassign $values at_grt at_route at_eco
        puts $out [format "  %-18s %8s %6.3f %6.3f %6.3f  %+9.3f %+9.3f %+9.3f" [short $driver] $level $at_grt $at_route $at_eco \
            [expr {$at_route - $at_grt}] [expr {$at_eco - $at_route}] [expr {$at_eco - $at_grt}]]
    }

    # WIRES OF THE PATH
    if {[info exists ::env(OFFSET_GUIDES)] && $::env(OFFSET_GUIDES) ne ""} {
        set names [lmap row [path_rows [dict get $readings route] $sink] { dict get $row net }]
        set guides [guide_lengths $::env(OFFSET_GUIDES) $names]
        puts $out ""
        puts $out "Wire of each net to $sink (um on met1+met2 / met3+met4), resistance driver to next pin (ohm), wire capacitance (pF)"
        puts $out [format "  %-24s %15s %15s %15s %15s %8s %8s %13s %13s" net "grt" "flow guides" "route" "eco" \
            "R grt" "R route" "C grt" "C route"]
        foreach name $names {
            set cells {}
            foreach reading {grt route eco} {
                set row [lsearch -inline -index 0 [lmap row [path_rows [dict get $readings $reading] $sink] { list [dict get $row net] $row }] $name]
                dict set cells $reading [lindex $row 1]
            }
            set guide [dict get $guides $name]
            set guide_low [expr {([dict exists $guide met1] ? [dict get $guide met1] : 0.0) + ([dict exists $guide met2] ? [dict get $guide met2] : 0.0)}]
            set guide_high [expr {([dict exists $guide met3] ? [dict get $guide met3] : 0.0) + ([dict exists $guide met4] ? [dict get $guide met4] : 0.0)}]
            set line [format "  %-24s" [short $name]]
            foreach reading {grt guide route eco} {
                if {$reading eq "guide"} {
                    append line [format " %7.0f/%-7.0f" $guide_low $guide_high]
                } else {
                    set row [dict get $cells $reading]
                    append line [format " %7.0f/%-7.0f" [expr {[dict get $row met1] + [dict get $row met2]}] [expr {[dict get $row met3] + [dict get $row met4]}]]
                }
            }
            set grt_row [dict get $cells grt]
            set route_row [dict get $cells route]
            append line [format " %8.0f %8.0f %6.3f %6.3f/%5.3f" [dict get $grt_row r_path] [dict get $route_row r_path] \
                [expr {[dict get $grt_row c_ground] + [dict get $grt_row c_coupling]}] [dict get $route_row c_ground] [dict get $route_row c_coupling]]
            puts $out $line
        }
        puts $out "  (C route is ground/coupling)"
    }

    # SPLIT
    set grt_same [figure $summaries grt variant_same]
    set grt_held [figure $summaries grt variant_held]
    set route_unit_c [figure $summaries route variant_unit_c]
    set route_unit [figure $summaries route variant_unit]
    set route_held [figure $summaries route variant_held]
    set parts [list \
        "the trial's plan is not the flow's tree" [expr {$grt - $trial}] \
        "the estimate read back from its own SPEF file" [expr {$grt_same - $grt}] \
        "routed length and topology against the global route, upper layers held" [expr {$route_held - $grt_held}] \
        "met1/met2 wire above the leaves, beyond the global route's" [expr {($route_unit - $route_held) - ($grt_same - $grt_held)}] \
        "wire and via resistance, extracted against the estimate's values" [expr {$route_unit_c - $route_unit}] \
        "capacitance (ground and coupling), extracted against the estimate's" [expr {$route - $route_unit_c}] \
        "ECO stage" [expr {$eco - $route}]]
    puts $out ""
    puts $out "Split of the offset, eco - trial = [format %.3f [expr {$eco - $trial}]] ns"
    set sum 0.0
    foreach {text value} $parts {
        puts $out [format "  %+7.3f  %s" $value $text]
        set sum [expr {$sum + $value}]
    }
    puts $out [format "  %+7.3f  sum" $sum]
    set derate_share [expr {($eco - [figure $summaries eco underated]) - ($trial - [figure $summaries trial underated])}]
    set ratios [lmap name {trial grt route eco} { format %.3f [expr {[figure $summaries $name latest] / [figure $summaries $name underated]}] }]
    puts $out "  The late derate is applied to cells and nets in every reading (latest over latest without it: [join $ratios {, }])."
    puts $out [format "  It makes %.3f ns of the offset, inside the rows above." $derate_share]
    if {[dict exists $summaries grt slews_from]} {
        set before [figure $summaries grt slews_before]
        set slewed [figure $summaries grt slews_from]
        puts $out [format "  With the route's input slews on its drivers, grt's path to %s reads %.3f ns against %.3f ns:" \
            [lindex [dict get $summaries grt slews_from] 1] $slewed $before]
        puts $out [format "  %+.3f ns of the route's change on that path is the drivers' input slews alone (inside the rows above)." \
            [expr {$slewed - $before}]]
    }

    # NON-DEFAULT RULE
    # The gated sinks' latest is given beside the latest, since the ungated
    # synchronizer chain is balanced to the tree's mean and would follow it.
    puts $out ""
    puts $out "Double width and spacing on met3 and met4 of the nets from the root down to a level, eco reading:"
    puts $out "latest sink behind the gate, its change, and the latest of all sinks; then the same with the met1/met2"
    puts $out "wire above the leaves moved to met3/met4 first"
    puts $out [format "  %-15s %7s %7s %7s   %7s %7s %7s" "" gated change all "lifted" change all]
    set gated [figure $summaries eco gated_same]
    set levels {}
    dict for {key value} [dict get $summaries eco] {
        if {[regexp {^variant_rule_(\d+)$} $key -> level]} {
            lappend levels $level
        }
    }
    set rows [list [list "no rule" same lift]]
    foreach level [lsort -integer -decreasing $levels] {
        lappend rows [list "level $level and up" rule_$level lift_rule_$level]
    }
    foreach row $rows {
        lassign $row label rule lifted
        set at [figure $summaries eco gated_$rule]
        set both [figure $summaries eco gated_$lifted]
        puts $out [format "  %-15s %7.3f %+7.3f %7.3f   %7.3f %+7.3f %7.3f" $label $at [expr {$at - $gated}] \
            [figure $summaries eco variant_$rule] $both [expr {$both - $gated}] [figure $summaries eco variant_$lifted]]
    }
    puts $out "  Latest sink behind the gate: [lindex [dict get $summaries eco gated_same] 1]"
    close $out
    puts [read [set channel [open $::env(OFFSET_TABLE)]]]
    close $channel
    exit 0
}

set reading $::env(OFFSET_READING)
set db_file $::env(OFFSET_DB)
set spef_file $::env(OFFSET_SPEF)
set sdc_file $::env(OFFSET_SDC)
set sram_libs $::env(OFFSET_SRAM_LIBS)
set out_dir $::env(OFFSET_OUT)
set tree [expr {[info exists ::env(OFFSET_TREE)] ? $::env(OFFSET_TREE) : ""}]
set follow [expr {[info exists ::env(OFFSET_FOLLOW)] ? $::env(OFFSET_FOLLOW) : ""}]
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

foreach file [list $db_file $sdc_file {*}$sram_libs {*}[expr {$spef_file eq "" ? "" : $spef_file}]] {
    if {![file readable $file]} {
        utl::error FLW 1001 "$reading: input $file is missing"
    }
}
file mkdir $out_dir

# DESIGN
define_corners slow fast
read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/rc_corners.tcl

# RELEASED TREE ON THE PLACEMENT
# The tree trial's steps for the released structure: the flow's plan and
# build on the placed database, then legalization.
if {$tree eq "released"} {
    source $sdc_file
    source flow/clock_prepare.tcl
    source flow/clock_tree.tcl
    ::lpm_tree::collect_macros
    set gate u_clocks.u_core_gate.u_cell
    set gate_net [[[$block findInst $gate] findITerm GCLK] getNet]
    set levels [::lpm_tree::plan [::lpm_tree::input_sinks $gate_net] {0.12 0.30 0.35 0.40 0.45 0.50} \
        sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8]
    ::lpm_tree::build core $gate_net $levels [::lpm_tree::inst_xy $gate 8.0 0.0]
    global_connect
    set ::clock_tree_built 1
    source $sdc_file
    set_propagated_clock [all_clocks]
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
} elseif {$tree ne ""} {
    utl::error FLW 1002 "unknown tree $tree"
}

# GLOBAL ROUTE ESTIMATE
# The trial's layer settings. Segments written by an earlier run of the same
# reading (OFFSET_SEGMENTS) can be read back in place of routing again.
set segments [expr {[info exists ::env(OFFSET_SEGMENTS)] ? $::env(OFFSET_SEGMENTS) : ""}]
if {$spef_file eq "" && $segments ne ""} {
    if {![file readable $segments]} {
        utl::error FLW 1001 "$reading: input $segments is missing"
    }
    read_global_route_segments $segments
} elseif {$spef_file eq ""} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    source flow/global_route.tcl
    global_route -congestion_iterations 30
    set segments $out_dir/segments.txt
    write_global_route_segments $segments
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq ""} {
    set estimated 1
    estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
    set spef_file $out_dir/estimate_slow.spef
} else {
    read_spef -corner slow $spef_file
}

# SINK LATENCIES
# Each clk_core sink is read at its active edge, late, from the clock's edge
# at its port, as the project's clock-tree check reads it.
proc active_transition {pin} {
    set transition ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
            set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $transition
}

proc sink_latencies {} {
    global sink_transition
    # the path iterators read the arrivals that a full search leaves behind
    with_output_to_variable search { report_worst_slack -max }
    set clock [get_clocks clk_core]
    set latency [dict create]
    set sink_transition [dict create]
    set unread {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [get_full_name $pin]
        set transition [active_transition $pin]
        if {$transition eq ""} {
            lappend unread $name
            continue
        }
        set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^]max clk_core ([v^]) \(clock prop\)} [$path tag] -> mark]} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set value [expr {1e9 * ([$path arrival] - [$clock time $edge])}]
            if {![dict exists $latency $name] || $value > [dict get $latency $name]} {
                dict set latency $name $value
                dict set sink_transition $name [list $transition $edge]
            }
        }
        $paths finish
    }
    if {[llength $unread] || [dict size $latency] == 0} {
        utl::error FLW 1004 "[llength $unread] clk_core sinks without an active edge, [dict size $latency] read"
    }
    return $latency
}

proc latest {latency} {
    return [lrange [lsort -real -decreasing -stride 2 -index 1 $latency] 0 1]
}

set clock [get_clocks clk_core]
set latency [sink_latencies]
lassign [latest $latency] latest_sink latest_value
utl::info FLW 1005 [format "%s: %d clk_core sinks, latest %.3f ns at %s" $reading [dict size $latency] $latest_value $latest_sink]

# PATHS FROM THE PORT
proc flip {transition} {
    return [expr {$transition eq "rise" ? "fall" : "rise"}]
}

proc clock_input {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] in {CLK A}} {
            return $pin
        }
    }
    utl::error FLW 1006 "no clock input on [get_full_name $inst]"
}

# Stages from the port to a sink, each {driver master input output net load
# output_transition}; the port's stage has no input.
proc trace {sink transition} {
    set stages {}
    set load [get_pins $sink]
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [get_nets -of_objects $load]
        set output [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $output] != 1} {
            set port [get_ports -quiet -of_objects $net -filter "direction==input"]
            if {[llength $port] != 1} {
                utl::error FLW 1007 "no single driver on [get_full_name $net]"
            }
            return [linsert $stages 0 [list [get_full_name $port] port "" [sta::get_port_pin $port] $net $load $transition]]
        }
        set inst [get_cells -of_objects $output]
        set master [get_property $inst ref_name]
        set input [clock_input $inst]
        set stages [linsert $stages 0 [list [get_full_name $inst] $master $input $output $net $load $transition]]
        if {[string match *inv* $master]} {
            set transition [flip $transition]
        }
        set load $input
    }
    utl::error FLW 1008 "no port reached from $sink"
}

# BRANCHES
# The sinks of a driver's branch, through every clock driver below it
proc branch_sinks {inst} {
    set sinks {}
    foreach iterm [[[lindex [$inst getITerms] [output_index $inst]] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set child [$iterm getInst]
        if {[regexp {^clk_(tree|leaf_split)_} [$child getName]]} {
            lappend sinks {*}[branch_sinks $child]
        } else {
            lappend sinks [string map {\\ ""} [$iterm getName]]
        }
    }
    return $sinks
}

proc output_index {inst} {
    set index 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $index
        }
        incr index
    }
    utl::error FLW 1009 "no output on [$inst getName]"
}

# The latest sink of each sibling branch, from the split nearest the root
# down, until two are found
set latest_path [trace $latest_sink [lindex [dict get $sink_transition $latest_sink] 0]]
set on_path [lmap stage $latest_path { lindex $stage 0 }]
set branches {}
foreach stage [lrange $latest_path 1 end] {
    lassign $stage name master
    set inst [$block findInst $name]
    set siblings {}
    foreach iterm [[[lindex [$inst getITerms] [output_index $inst]] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set child [$iterm getInst]
        if {[$child getName] in $on_path || ![regexp {^clk_(tree|leaf_split)_} [$child getName]]} continue
        set best ""
        set best_value -1
        foreach sink [branch_sinks $child] {
            if {[dict exists $latency $sink] && [dict get $latency $sink] > $best_value} {
                set best $sink
                set best_value [dict get $latency $sink]
            }
        }
        if {$best ne ""} {
            lappend siblings [list $best $best_value [$child getName] $name]
        }
    }
    foreach sibling [lsort -real -decreasing -index 1 $siblings] {
        if {[llength $branches] < 2} {
            lappend branches $sibling
        }
    }
    if {[llength $branches] == 2} break
}
set followed [list [list $latest_sink $latest_value "" "latest sink"]]
foreach branch $branches {
    lassign $branch sink value child parent
    lappend followed [list $sink $value $child "branch $child below $parent"]
}
foreach sink $follow {
    if {![dict exists $latency $sink]} {
        utl::error FLW 1010 "$reading: sink $sink is not a clk_core sink here"
    }
    lappend followed [list $sink [dict get $latency $sink] "" "followed from another reading"]
}

# ROUTED WIRES
proc value_or_zero {values key} {
    return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

# Lengths by layer and vias by cut of a net's routed wire in the database
set cut_of {li1 mcon met1 via met2 via2 met3 via3 met4 via4}
proc routed_geometry {net} {
    global dbu cut_of
    set lengths [dict create]
    set vias [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $vias]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set last ""
    set layer ""
    set virtual 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set last ""
            set virtual 0
        } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last [dict get $points [$decoder getJunctionValue]]
            set virtual [expr {$op == $odb::dbWireDecoder_VWIRE}]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$last ne "" && !$virtual} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict set lengths $layer [expr {[value_or_zero $lengths $layer] + double($step) / $dbu}]
            }
            set last $point
            dict set points [$decoder getJunctionId] $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            dict incr vias [dict get $cut_of $bottom]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
            dict set points [$decoder getJunctionId] $last
        }
    }
    $decoder -delete
    return [list $lengths $vias]
}

# GLOBAL ROUTE
# Lengths by layer and vias by cut from the router's segments, which run
# between gcell centres. A segment that changes layer in place is a via stack.
proc segment_geometry {file names} {
    global dbu cut_of
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name [list [dict create] [dict create]]
    }
    set layer_names {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend layer_names [$layer getName]
        }
    }
    set channel [open $file]
    set net ""
    set count 0
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0 || $line eq "("} continue
        if {$line eq ")"} {
            set net ""
            continue
        }
        if {[llength $fields] == 1} {
            set net [string map {\\ ""} [lindex $fields 0]]
            continue
        }
        if {![dict exists $wanted $net]} continue
        if {[llength $fields] != 6} {
            utl::error FLW 1011 "unparsed segment line '$line'"
        }
        lassign $fields x0 y0 layer0 x1 y1 layer1
        lassign [dict get $wanted $net] lengths vias
        if {$layer0 eq $layer1} {
            dict set lengths $layer0 [expr {[value_or_zero $lengths $layer0] + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        } else {
            set first [lsearch -exact $layer_names $layer0]
            set last [lsearch -exact $layer_names $layer1]
            if {$first < 0 || $last < 0} {
                utl::error FLW 1011 "unparsed segment line '$line'"
            }
            for {set index [expr {min($first, $last)}]} {$index < max($first, $last)} {incr index} {
                dict incr vias [dict get $cut_of [lindex $layer_names $index]]
            }
        }
        dict set wanted $net [list $lengths $vias]
        incr count
    }
    close $channel
    if {$count == 0} {
        utl::error FLW 1012 "no segments read for the traced nets from $file"
    }
    return $wanted
}

# SPEF
set spef_units [dict create]
array set raw_map {}

# Ground and coupling capacitance, total resistance and the resistance from
# the driver to one load, of the named nets. A *CAP entry with two nodes is
# coupling.
proc spef_nets {file names} {
    global spef_units raw_map
    set wanted [dict create]
    foreach name $names {
        dict set wanted $name 1
    }
    set channel [open $file]
    array set map {}
    set result [dict create]
    set section ""
    set net ""
    set ohms_per_unit 1.0
    set pf_per_unit 1.0
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set fields [regexp -all -inline {\S+} $line]
            set keyword [lindex $fields 0]
            if {$keyword in {*T_UNIT *C_UNIT *R_UNIT *L_UNIT}} {
                dict set spef_units $keyword $line
            }
            if {$keyword eq "*R_UNIT"} {
                set ohms_per_unit [expr {[lindex $fields 1] * [dict get {OHM 1.0 KOHM 1e3 MOHM 1e6} [lindex $fields 2]]}]
                continue
            } elseif {$keyword eq "*C_UNIT"} {
                set pf_per_unit [expr {[lindex $fields 1] * [dict get {PF 1.0 FF 1e-3 NF 1e3} [lindex $fields 2]]}]
                continue
            } elseif {$keyword eq "*NAME_MAP"} {
                set section map
                continue
            } elseif {$keyword eq "*D_NET"} {
                set name [spef_name map [lindex $fields 1]]
                set net [expr {[dict exists $wanted $name] ? $name : ""}]
                if {$net ne ""} {
                    dict set result $net [dict create total [expr {[lindex $fields 2] * $pf_per_unit}] ground 0.0 coupling 0.0 resistance 0.0 edges {} \
                        raw [list $line]]
                }
                set section dnet
                continue
            } elseif {$section eq "map" && [llength $fields] == 2 && [regexp {^\*\d+$} $keyword]} {
                set map($keyword) [string map {\\ ""} [lindex $fields 1]]
                set raw_map($keyword) [lindex $fields 1]
                continue
            } elseif {$keyword in {*CONN *CAP *RES}} {
                set section [string range $keyword 1 end]
                if {$net ne ""} {
                    dict set result $net raw [linsert [dict get $result $net raw] end $keyword]
                }
                continue
            } elseif {$keyword eq "*END"} {
                if {$net ne ""} {
                    dict set result $net raw [linsert [dict get $result $net raw] end $line]
                }
                set net ""
                set section ""
                continue
            } elseif {$section ne "CONN"} {
                set section ""
                continue
            }
        }
        if {$net eq ""} continue
        dict set result $net raw [linsert [dict get $result $net raw] end $line]
        set fields [regexp -all -inline {\S+} $line]
        if {$section eq "CAP"} {
            if {[llength $fields] == 3} {
                dict set result $net ground [expr {[dict get $result $net ground] + [lindex $fields 2] * $pf_per_unit}]
            } elseif {[llength $fields] == 4} {
                dict set result $net coupling [expr {[dict get $result $net coupling] + [lindex $fields 3] * $pf_per_unit}]
            } elseif {[llength $fields]} {
                utl::error FLW 1013 "unparsed SPEF line '$line' in $net"
            }
        } elseif {$section eq "RES"} {
            if {[llength $fields] != 4} {
                utl::error FLW 1013 "unparsed SPEF line '$line' in $net"
            }
            lassign $fields index from to value
            set ohms [expr {$value * $ohms_per_unit}]
            dict set result $net resistance [expr {[dict get $result $net resistance] + $ohms}]
            dict set result $net edges [linsert [dict get $result $net edges] end [list [spef_name map $from] [spef_name map $to] $ohms]]
        }
    }
    close $channel
    foreach name $names {
        if {![dict exists $result $name]} {
            utl::error FLW 1014 "net $name is not in $file"
        }
    }
    return $result
}

proc spef_name {map_name token} {
    upvar $map_name map
    if {[regexp {^(\*\d+)(:.*)?$} $token -> index rest] && [info exists map($index)]} {
        return "$map($index)$rest"
    }
    return [string map {\\ ""} $token]
}

# Resistance along the wire from one node to another
proc path_resistance {edges from to} {
    set next [dict create]
    foreach edge $edges {
        lassign $edge a b ohms
        dict lappend next $a [list $b $ohms]
        dict lappend next $b [list $a $ohms]
    }
    if {![dict exists $next $from] || ![dict exists $next $to]} {
        return ""
    }
    set distance [dict create $from 0.0]
    set open [list $from]
    while {[llength $open]} {
        set open [lsort -command [list apply {{distance a b} {
            expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
        set node [lindex $open 0]
        set open [lrange $open 1 end]
        if {$node eq $to} {
            return [dict get $distance $node]
        }
        foreach pair [dict get $next $node] {
            lassign $pair other ohms
            set value [expr {[dict get $distance $node] + $ohms}]
            if {![dict exists $distance $other] || $value < [dict get $distance $other]} {
                dict set distance $other $value
                if {$other ni $open} {
                    lappend open $other
                }
            }
        }
    }
    return ""
}

# STAGES
proc arrival {object transition} {
    return [get_property $object arrival_max_$transition]
}

proc slew {object transition} {
    return [get_property $object slew_max_$transition]
}

proc node {object} {
    set name [get_full_name $object]
    set slash [string last / $name]
    if {$slash < 0} {
        return $name
    }
    return "[string range $name 0 $slash-1]:[string range $name $slash+1 end]"
}

proc timer_wire_capacitance {name} {
    return [expr {1e12 * [[get_nets $name] wire_capacitance [sta::find_scene slow] max]}]
}

proc pin_load {net} {
    return [expr {1e12 * [$net pin_capacitance [sta::find_scene slow] max]}]
}

set rows {}
set net_names {}
set path_index 0
foreach entry $followed {
    lassign $entry sink value child label
    lassign [dict get $sink_transition $sink] transition source_edge
    set edge_time [expr {1e9 * [$clock time $source_edge]}]
    set stage_index 0
    foreach stage [trace $sink $transition] {
        lassign $stage name master input output net load out_transition
        set in_transition [expr {[string match *inv* $master] ? [flip $out_transition] : $out_transition}]
        set out_arrival [expr {[arrival $output $out_transition] - $edge_time}]
        if {$input eq ""} {
            set in_slew 0.0
            set cell [expr {$out_arrival}]
        } else {
            set in_slew [slew $input $in_transition]
            set cell [expr {$out_arrival - ([arrival $input $in_transition] - $edge_time)}]
        }
        set load_arrival [expr {[arrival $load $out_transition] - $edge_time}]
        set db_net [[sta::sta_to_db_net $net] getName]
        lappend net_names $db_net
        set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
        lappend rows [dict create path $path_index sink $sink label $label stage $stage_index driver $name \
            master [string map {sky130_fd_sc_hd__ ""} $master] in_slew $in_slew pins [pin_load $net] cell $cell \
            net_delay [expr {$load_arrival - $out_arrival}] arrival $load_arrival load_slew [slew $load $out_transition] \
            net $db_net fanout $fanout from [node $output] to [node $load]]
        incr stage_index
    }
    incr path_index
}
set net_names [lsort -unique $net_names]

# TREE NETS
# Every net from the root gate down, with the level of its driver: k for
# clk_tree_core_l<k>_*, 0 for a leaf split, one above the driver that it
# feeds for a delay buffer, and one above its highest child for the root and
# the gate.
proc driven_net {inst} {
    return [[lindex [$inst getITerms] [output_index $inst]] getNet]
}

proc collect_tree {inst} {
    global tree_levels
    set net [driven_net $inst]
    set highest -1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^clk_(tree|leaf_split)_} [[$iterm getInst] getName]]} {
            set highest [expr {max($highest, [collect_tree [$iterm getInst]])}]
        }
    }
    set name [$inst getName]
    if {[string match clk_leaf_split_* $name]} {
        set level 0
    } elseif {![regexp {^clk_tree_core_l(\d+)_\d+$} $name -> level]} {
        set level [expr {$highest + 1}]
    }
    dict set tree_levels [$net getName] $level
    return $level
}

set tree_levels [dict create]
collect_tree [$block findInst u_clocks.u_core_gate.u_cell]

# Every net of the clk_core network from its port. A variant rewrites all of
# them, because read_spef replaces the annotation of the whole design.
proc clock_network {net} {
    set nets [list [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__(sdlclkp|clkbuf|clkinv|buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            lappend nets {*}[clock_network [driven_net [$iterm getInst]]]
        }
    }
    return $nets
}
set network_nets [lsort -unique [clock_network [[$block findBTerm clk_core] getNet]]]
set net_names [lsort -unique [concat $net_names $network_nets]]

# WIRES OF THE TRACED NETS
if {[info exists estimated]} {
    set geometry [segment_geometry $segments $net_names]
} else {
    set geometry [dict create]
    foreach name $net_names {
        dict set geometry $name [routed_geometry [$block findNet $name]]
    }
}
set parasitics [spef_nets $spef_file $net_names]

# TABLES
set layer_names {li1 met1 met2 met3 met4}
set cut_names {mcon via via2 via3}
set data [open $out_dir/stages.tsv w]
puts $data [join [list reading path sink stage driver master in_slew load cell net_delay arrival net fanout \
    length {*}$layer_names {*}$cut_names r_total r_path c_ground c_coupling] "\t"]
set text [open $out_dir/stages.txt w]
puts $text "Reading $reading: [dict size $latency] clk_core sinks, parasitics from [file tail $spef_file]"
puts $text "Delays in ns with the 5% late derate, slews in ns, loads and capacitances in pF, lengths in um, resistances in ohm."
set current -1
foreach row $rows {
    if {[dict get $row path] != $current} {
        set current [dict get $row path]
        set sink [dict get $row sink]
        puts $text ""
        puts $text [format "Path %d, %s: %s at %.3f ns" [expr {$current + 1}] [dict get $row label] $sink [dict get $latency $sink]]
        puts $text [format "%-22s %-10s %6s %6s %6s %6s %6s | %7s %7s %7s %7s %7s %7s | %-15s | %7s %7s %6s %6s" \
            driver cell "slew" load delay net arrive length li1 met1 met2 met3 met4 "vias m/v/v2/v3" R "R path" Cg Cc]
    }
    set name [dict get $row net]
    lassign [dict get $geometry $name] lengths vias
    set wire [dict get $parasitics $name]
    set r_path [path_resistance [dict get $wire edges] [dict get $row from] [dict get $row to]]
    if {$r_path eq ""} {
        utl::error FLW 1016 "no resistance path from [dict get $row from] to [dict get $row to] on $name"
    }
    set per_layer [lmap layer $layer_names { value_or_zero $lengths $layer }]
    set per_cut [lmap cut $cut_names { expr {int([value_or_zero $vias $cut])} }]
    set length [tcl::mathop::+ {*}$per_layer]
    # The estimate's SPEF file holds a little less capacitance than the
    # estimate itself, so an estimate's wire capacitance is the timer's.
    if {[info exists estimated]} {
        dict set wire ground [timer_wire_capacitance $name]
    }
    set load_cap [expr {[dict get $row pins] + [dict get $wire ground] + [dict get $wire coupling]}]
    puts $data [join [list $reading [dict get $row path] [dict get $row sink] [dict get $row stage] [dict get $row driver] \
        [dict get $row master] [dict get $row in_slew] $load_cap [dict get $row cell] [dict get $row net_delay] \
        [dict get $row arrival] $name [dict get $row fanout] $length {*}$per_layer {*}$per_cut \
        [dict get $wire resistance] $r_path [dict get $wire ground] [dict get $wire coupling]] "\t"]
    puts $text [format "%-22s %-10s %6.3f %6.3f %6.3f %6.3f %6.3f | %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f | %-15s | %7.1f %7.1f %6.3f %6.3f" \
        [string map {clk_tree_core_ "" u_clocks.u_core_gate.u_cell gate} [dict get $row driver]] [dict get $row master] \
        [dict get $row in_slew] $load_cap [dict get $row cell] [dict get $row net_delay] [dict get $row arrival] \
        $length {*}$per_layer [join $per_cut /] [dict get $wire resistance] $r_path [dict get $wire ground] [dict get $wire coupling]]
}
close $data

# WIRE VALUES OF THE ESTIMATE
# The slow corner's values per layer and per cut from flow/rc_corners.tcl, in
# ohm and pF per um
set unit_r [dict create]
set unit_c [dict create]
set channel [open flow/rc_corners.tcl]
while {[gets $channel line] >= 0} {
    if {[regexp {^set_layer_rc -corner slow -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer farads ohms]} {
        dict set unit_c $layer $farads
        dict set unit_r $layer [expr {$ohms * 1e3}]
    } elseif {[regexp {^set_layer_rc -corner slow -via (\S+) -resistance (\S+)} $line -> cut ohms]} {
        dict set unit_r $cut [expr {$ohms * 1e3}]
    }
}
close $channel
foreach key {met1 met2 met3 met4 mcon via via2 via3} {
    if {![dict exists $unit_r $key]} {
        utl::error FLW 1018 "no slow corner value for $key in flow/rc_corners.tcl"
    }
}

# Resistance and capacitance of a routed net at the estimate's values. With
# held, wire on met1 and met2 is charged as met3 and met4 wire.
proc unit_values {name held} {
    global geometry unit_r unit_c
    lassign [dict get $geometry $name] lengths vias
    set ohms 0.0
    set farads 0.0
    set upper_r [expr {([dict get $unit_r met3] + [dict get $unit_r met4]) / 2.0}]
    set upper_c [expr {([dict get $unit_c met3] + [dict get $unit_c met4]) / 2.0}]
    dict for {layer length} $lengths {
        if {$held && $layer in {met1 met2}} {
            set ohms [expr {$ohms + $length * $upper_r}]
            set farads [expr {$farads + $length * $upper_c}]
        } else {
            set ohms [expr {$ohms + $length * [dict get $unit_r $layer]}]
            set farads [expr {$farads + $length * [dict get $unit_c $layer]}]
        }
    }
    dict for {cut count} $vias {
        set ohms [expr {$ohms + $count * [dict get $unit_r $cut]}]
    }
    return [list $ohms $farads]
}

# NON-DEFAULT RULE
# Double width halves the resistance per um on met3 and met4. The capacitance
# per um is modelled as ground plus coupling to the neighbours on both sides,
# g(s) + 2 f c(s), from the kit's maximum-RC OpenRCX tables of each layer
# between the layers below and above it, with the share f of neighbours fitted
# so that the minimum rule gives the estimate's value. The extra 0.3 um of
# width adds the tech LEF's area capacitance.
proc rule_table {file layer_index below above} {
    set channel [open $file]
    set table [dict create]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {$line eq "Metal $layer_index OVER $below UNDER $above"} {
            set inside 1
        } elseif {$inside && [string match "END DIST*" $line]} {
            break
        } elseif {$inside && [regexp {^([\d.]+) ([-\d.e]+) ([-\d.e]+)} $line -> distance coupling ground]} {
            dict set table $distance [list $coupling $ground]
        }
    }
    close $channel
    foreach distance {0.3 0.6} {
        if {![dict exists $table $distance]} {
            utl::error FLW 1019 "no Metal $layer_index OVER $below UNDER $above entry at $distance um in $file"
        }
    }
    return $table
}

proc area_capacitance {file layer} {
    set channel [open $file]
    set inside 0
    set value ""
    while {[gets $channel line] >= 0} {
        if {[regexp "^LAYER $layer\\s*$" $line]} {
            set inside 1
        } elseif {$inside && [regexp {CPERSQDIST\s+([-\d.eE]+)} $line -> value]} {
            break
        } elseif {$inside && [regexp "^END $layer" $line]} {
            break
        }
    }
    close $channel
    if {$value eq ""} {
        utl::error FLW 1020 "no CPERSQDIST for $layer in $file"
    }
    return $value
}

set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef
set rule_change [dict create]
set rule_lines {}
foreach {layer index below above} {met3 4 3 5 met4 5 4 6} {
    set table [rule_table $rules_file $index $below $above]
    lassign [dict get $table 0.3] coupling ground
    lassign [dict get $table 0.6] wide_coupling wide_ground
    set share [expr {max(0.0, min(1.0, ([dict get $unit_c $layer] - $ground) / (2.0 * $coupling)))}]
    set wide [expr {$wide_ground + 2.0 * $share * $wide_coupling + 0.3 * [area_capacitance $tech_lef $layer]}]
    dict set rule_change $layer [list 0.5 [expr {$wide - [dict get $unit_c $layer]}]]
    lappend rule_lines [format "%s: %.3f to %.3f fF/um (neighbour share %.2f), %.1f to %.1f ohm/mm" $layer \
        [expr {1e3 * [dict get $unit_c $layer]}] [expr {1e3 * $wide}] $share \
        [expr {1e3 * [dict get $unit_r $layer]}] [expr {0.5e3 * [dict get $unit_r $layer]}]]
}

# PARASITIC VARIANTS
# Each variant rewrites the tree nets' SPEF entries with their resistances
# and capacitances scaled, reads them over the extraction, and reads the
# sinks again:
# - same: unchanged, which must give the extraction's figure;
# - unit_c: capacitance at the estimate's values on the routed wires;
# - unit: resistance and capacitance at the estimate's values;
# - held: as unit, with met1 and met2 wire of every net above the leaves
#   charged as met3 and met4 wire;
# - lift: the extraction, with met1 and met2 wire of every net above the
#   leaves moved to met3 (horizontal) and met4 (vertical);
# - rule_N: the extraction, with double width and spacing on the met3 and met4
#   wire of the nets from the root down to level N;
# - lift_rule_N: both.
proc write_variant {file factors} {
    global parasitics spef_units raw_map
    set used [dict create]
    set body {}
    dict for {name pair} $factors {
        lassign $pair ohms_factor farads_factor
        set section ""
        foreach line [dict get $parasitics $name raw] {
            foreach token [regexp -all -inline {\*\d+} $line] {
                dict set used $token 1
            }
            set fields [regexp -all -inline {\S+} $line]
            set keyword [lindex $fields 0]
            if {$keyword eq "*D_NET"} {
                lappend body "*D_NET [lindex $fields 1] [expr {[lindex $fields 2] * $farads_factor}]"
            } elseif {$keyword in {*CONN *CAP *RES}} {
                set section $keyword
                lappend body $line
            } elseif {$section eq "*CAP" && [llength $fields] in {3 4}} {
                lappend body "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * $farads_factor}]"
            } elseif {$section eq "*RES" && [llength $fields] == 4} {
                lappend body "[join [lrange $fields 0 end-1]] [expr {[lindex $fields end] * $ohms_factor}]"
            } else {
                lappend body $line
            }
        }
        lappend body ""
    }
    set channel [open $file w]
    puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[[ord::get_db_block] getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $channel "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    foreach keyword {*T_UNIT *C_UNIT *R_UNIT *L_UNIT} {
        puts $channel [dict get $spef_units $keyword]
    }
    if {[array size raw_map]} {
        puts $channel "\n*NAME_MAP"
        foreach token [lsort -dictionary [dict keys $used]] {
            if {[info exists raw_map($token)]} {
                puts $channel "$token $raw_map($token)"
            }
        }
    }
    puts $channel ""
    puts $channel [join $body "\n"]
    close $channel
}

# On an estimate the variants other than held are the estimate itself, and
# held scales each net by its own held and unheld values.
if {[info exists estimated]} {
    set variants [list same held]
} else {
    set variants [list same unit_c unit held lift]
    for {set level [tcl::mathfunc::max {*}[dict values $tree_levels]]} {$level >= 0} {incr level -1} {
        lappend variants rule_$level lift_rule_$level
    }
}
# The ungated synchronizer chain from the port is balanced to the tree's mean
# arrival, so the variants also give the latest sink behind the gate.
set gated_sinks [dict create]
foreach sink [branch_sinks [$block findInst clk_tree_core_root]] {
    dict set gated_sinks $sink 1
}
set variant_rows {}
foreach variant $variants {
    set factors [dict create]
    foreach name $network_nets {
        dict set factors $name {1.0 1.0}
    }
    set changed 0
    dict for {name level} $tree_levels {
        set wire [dict get $parasitics $name]
        set ohms [dict get $wire resistance]
        set farads [dict get $wire total]
        if {$ohms <= 0.0 || $farads <= 0.0} continue
        if {$variant eq "held" && [info exists estimated]} {
            if {$level == 0} continue
            lassign [unit_values $name 0] unit_ohms unit_farads
            lassign [unit_values $name 1] held_ohms held_farads
            if {$unit_ohms <= 0.0 || $unit_farads <= 0.0} continue
            dict set factors $name [list [expr {$held_ohms / $unit_ohms}] [expr {$held_farads / $unit_farads}]]
        } elseif {$variant in {unit unit_c held}} {
            lassign [unit_values $name [expr {$variant eq "held" && $level > 0}]] unit_ohms unit_farads
            dict set factors $name [list [expr {$variant eq "unit_c" ? 1.0 : $unit_ohms / $ohms}] [expr {$unit_farads / $farads}]]
        } elseif {[regexp {^(lift)?_?(rule_(\d+))?$} $variant -> lift rule lowest] && ($lift ne "" || $level >= $lowest)} {
            lassign [dict get $geometry $name] lengths
            set lengths [dict merge {met1 0.0 met2 0.0 met3 0.0 met4 0.0} $lengths]
            set delta_ohms 0.0
            set delta_farads 0.0
            if {$lift ne "" && $level > 0} {
                foreach {low high} {met1 met3 met2 met4} {
                    set length [dict get $lengths $low]
                    set delta_ohms [expr {$delta_ohms + $length * ([dict get $unit_r $high] - [dict get $unit_r $low])}]
                    set delta_farads [expr {$delta_farads + $length * ([dict get $unit_c $high] - [dict get $unit_c $low])}]
                    dict set lengths $high [expr {[dict get $lengths $high] + $length}]
                }
            }
            if {$rule ne "" && $level >= $lowest} {
                dict for {layer change} $rule_change {
                    lassign $change ohms_scale farads_change
                    set length [dict get $lengths $layer]
                    set delta_ohms [expr {$delta_ohms - (1.0 - $ohms_scale) * $length * [dict get $unit_r $layer]}]
                    set delta_farads [expr {$delta_farads + $length * $farads_change}]
                }
            }
            if {$delta_ohms == 0.0 && $delta_farads == 0.0} continue
            dict set factors $name [list [expr {max(0.05, ($ohms + $delta_ohms) / $ohms)}] [expr {($farads + $delta_farads) / $farads}]]
        } else {
            continue
        }
        incr changed
    }
    write_variant $out_dir/variant_$variant.spef $factors
    read_spef -corner slow $out_dir/variant_$variant.spef
    set variant_latency [sink_latencies]
    lassign [latest $variant_latency] sink value
    lassign [latest [dict filter $variant_latency script {name time} { dict exists $gated_sinks $name }]] gated_sink gated_value
    set row [list $variant $changed $value $sink $gated_value $gated_sink]
    foreach entry $followed {
        lappend row [dict get $variant_latency [lindex $entry 0]]
    }
    lappend variant_rows $row
    if {$variant eq "same" && ![info exists estimated] && abs($value - $latest_value) > 0.001} {
        utl::error FLW 1025 [format "%s: the rewritten extraction reads %.3f ns against %.3f ns" $reading $value $latest_value]
    }
    utl::info FLW 1021 [format "%s variant %s: %d tree nets changed, latest %.3f ns at %s" $reading $variant $changed $value $sink]
}
if {[info exists estimated]} {
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow $out_dir/variant_same.spef
}

# LATE DERATE
# The same reading with the late derate taken off, to show that it applies to
# cells and nets alike
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
set underated [sink_latencies]
lassign [latest $underated] underated_sink underated_value
set channel [open constraints/lpm_rtb_common.tcl]
set common [read $channel]
close $channel
foreach kind {cell_delay net_delay} {
    if {![regexp "\nset_timing_derate -late (\\S+) -$kind\n" $common -> late_derate]} {
        utl::error FLW 1024 "no late $kind derate in constraints/lpm_rtb_common.tcl"
    }
    set_timing_derate -late $late_derate -$kind
}

# INPUT SLEWS OF ANOTHER READING
# A path is read again with the input slew of each of its drivers annotated
# from another reading's table of the same sink, so that the cell delays
# that the slews alone change are seen apart from the wires. The path is that
# of the first sink followed here that the other table traces.
set slews_from [expr {[info exists ::env(OFFSET_SLEWS_FROM)] ? $::env(OFFSET_SLEWS_FROM) : ""}]
if {$slews_from ne ""} {
    if {![file readable $slews_from]} {
        utl::error FLW 1001 "$reading: input $slews_from is missing"
    }
    set other_slews [dict create]
    set channel [open $slews_from]
    set header [split [gets $channel] "\t"]
    while {[gets $channel line] >= 0} {
        set row [dict create {*}[concat {*}[lmap key $header value [split $line "\t"] { list $key $value }]]]
        dict set other_slews [dict get $row sink] [dict get $row driver] [dict get $row in_slew]
    }
    close $channel
    set slew_sink ""
    foreach entry $followed {
        if {[dict exists $other_slews [lindex $entry 0]]} {
            set slew_sink [lindex $entry 0]
            break
        }
    }
    if {$slew_sink eq ""} {
        utl::error FLW 1022 "$reading: no followed sink is traced in $slews_from"
    }
    set annotated 0
    foreach stage [trace $slew_sink [lindex [dict get $sink_transition $slew_sink] 0]] {
        lassign $stage name master input
        if {$input ne "" && [dict exists $other_slews $slew_sink $name]} {
            set_assigned_transition -scene slow [dict get $other_slews $slew_sink $name] $input
            incr annotated
        }
    }
    set slew_before [dict get $latency $slew_sink]
    set slew_latency [dict get [sink_latencies] $slew_sink]
    utl::info FLW 1023 [format "%s: %s at %.3f ns, %.3f ns with %d input slews of %s" $reading $slew_sink \
        $slew_before $slew_latency $annotated $slews_from]
}

# SUMMARY
puts $text ""
puts $text [format "Latest %.3f ns at %s, %.3f ns without the late derate (%s)." $latest_value $latest_sink \
    $underated_value $underated_sink]
if {[info exists slew_latency]} {
    puts $text [format "With the input slews of %s on its %d drivers, %s reads %.3f ns (%.3f ns)." $slews_from $annotated \
        $slew_sink $slew_latency $slew_before]
}
if {[llength $variant_rows]} {
    puts $text ""
    puts $text "Parasitic variants of the [dict size $tree_levels] clk_core tree nets, each read with the rest of the clock network as it is"
    puts $text "(tree nets changed, latest, then each path above, in ns):"
    foreach row $variant_rows {
        puts $text [format "%-13s %4d  latest %.3f  %s  at %s" [lindex $row 0] [lindex $row 1] [lindex $row 2] \
            [join [lmap value [lrange $row 6 end] { format %.3f $value }] " "] [lindex $row 3]]
    }
    puts $text ""
    puts $text "Double width and spacing on met3 and met4, per um:"
    foreach line $rule_lines {
        puts $text "  $line"
    }
    set variant_data [open $out_dir/variants.tsv w]
    puts $variant_data [join [list reading variant nets latest sink] "\t"]
    foreach row $variant_rows {
        puts $variant_data [join [list $reading [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3]] "\t"]
    }
    close $variant_data
}
close $text
set summary [open $out_dir/summary.tsv w]
puts $summary "latest\t$latest_value\t$latest_sink"
puts $summary "underated\t$underated_value\t$underated_sink"
if {[info exists slew_latency]} {
    puts $summary "slews_before\t$slew_before\t$slew_sink"
    puts $summary "slews_from\t$slew_latency\t$slew_sink"
}
foreach row $variant_rows {
    puts $summary "variant_[lindex $row 0]\t[lindex $row 2]\t[lindex $row 3]"
    puts $summary "gated_[lindex $row 0]\t[lindex $row 4]\t[lindex $row 5]"
}
close $summary
puts [read [set channel [open $out_dir/stages.txt]]]
close $channel
utl::info FLW 1017 "$reading: tables in $out_dir"
