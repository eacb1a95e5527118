# NAMES
# The database escapes the brackets of bus bits in its names.
proc eco1_escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# The timer prints names without the database's escapes, so a name from its
# reports is looked up both ways
proc eco1_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [string first "\\" $name] < 0} {
        set inst [$block findInst [eco1_escaped $name]]
    }
    return $inst
}

proc eco1_inst {name} {
    set inst [[ord::get_db_block] findInst [eco1_escaped $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 810 "ECO 1: no instance $name"
    }
    return $inst
}

proc eco1_pin_net {name pin} {
    set net [[[eco1_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 811 "ECO 1: $name/$pin is not connected"
    }
    return $net
}

# Every input port drives one buffer or delay cell, antenna diodes aside,
# whose output net the logic reads.
proc eco1_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 812 "ECO 1: no port $port"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![regexp {__(buf|clkbuf|clkdlybuf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        utl::error FLW 813 "ECO 1: port $port does not drive one buffer or delay cell"
    }
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# CELLS
set ::eco1_made {}
proc eco1_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet [eco1_escaped $name]] ne "NULL"} {
        utl::error FLW 814 "ECO 1: net $name exists"
    }
    return [odb::dbNet_create $block [eco1_escaped $name]]
}

# Makes an instance of a kit cell, with its pins on the nets given and its
# supply pins on VPWR and VGND
proc eco1_cell {name master pins} {
    set block [ord::get_db_block]
    set found [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    if {$found eq "NULL"} {
        utl::error FLW 815 "ECO 1: no master $master"
    }
    set inst [odb::dbInst_create $block $found [eco1_escaped $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 816 "ECO 1: instance $name exists"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    foreach {pin supply} {VPWR VPWR VPB VPWR VGND VGND VNB VGND} {
        [$inst findITerm $pin] connect [$block findNet $supply]
    }
    lappend ::eco1_made [$inst getName]
    return $inst
}

# Moves an input pin to a new net and returns the net that it left
proc eco1_move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# The new registers, named as the patched RTL's synthesis names them
set ::eco1_registers [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    dict set ::eco1_registers [eco1_escaped "u_regs.lock_loss_previous_q\[$bit\]\$_DFFE_PN0P_"] 1
}
foreach field {status enable} {
    foreach bit {4 5} {
        dict set ::eco1_registers [eco1_escaped "u_regs.irq_${field}_q\[$bit\]\$_DFF_PN0_"] 1
    }
}

# The new cells, found by their names, so that a later step can start from
# the database of an earlier one
proc eco1_new_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^eco1_} [$inst getName]] || [dict exists $::eco1_registers [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc eco1_new_flops {} {
    lmap inst [eco1_new_cells] { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }
}

# PLACEMENT
# Each new cell goes to the mean place of the pins that it connects to,
# clock, reset and scan aside, and cells that connect only to new cells
# follow their neighbours over a few rounds. It then takes the nearest free
# run of sites, where free sites are those under fill cells, so that no
# start cell moves. Only the fill under a new cell comes out; the flow's fill
# step fills what remains of its sites.
proc eco1_is_fill {inst} {
    string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]
}

proc eco1_place {cells {given {}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set west [expr {([$die xMin] + [$die xMax]) / 2}]
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] 1
    }

    # Targets
    # A cell that drives the D pin of a start flop goes beside that flop, to
    # keep the flop's setup path short.
    set targets [dict create]
    set beside [dict create {*}$given]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[[$other getMTerm] getName] ne "D" || [dict exists $new [[$other getInst] getName]]} continue
                dict set beside [$inst getName] [[$other getInst] getLocation]
            }
        }
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $cells {
            if {[dict exists $beside [$inst getName]]} {
                dict set targets [$inst getName] [dict get $beside [$inst getName]]
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                if {[[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set other_name [$other_inst getName]
                    if {[dict exists $new $other_name]} {
                        if {![dict exists $targets $other_name]} continue
                        lassign [dict get $targets $other_name] x y
                    } else {
                        lassign [$other_inst getLocation] x y
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                set x [expr {min([tcl::mathop::+ {*}$xs] / [llength $xs], $west - 20 * [$block getDbUnitsPerMicron])}]
                set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
                dict set targets [$inst getName] [list $x $y]
            }
        }
    }

    foreach inst $cells {
        if {![dict exists $targets [$inst getName]]} {
            utl::error FLW 829 "ECO 1: [$inst getName] connects to no placed cell"
        }
    }

    # Free runs of sites, row by row: the gaps between placed cells, fill
    # aside. Fill may still stand in them, and only the fill under a new
    # cell comes out.
    set rows [dict create]
    set occupied [dict create]
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$row getOrient] [[$row getSite] getWidth] 0 0 [$box yMax]]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
        dict set occupied [$box yMin] {}
    }
    set fills [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[eco1_is_fill $inst]} {
            dict lappend fills [$box yMin] $inst
            continue
        }
        dict for {y row} $rows {
            if {[$box yMin] < [lindex $row 4] && [$box yMax] > $y} {
                dict lappend occupied $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        dict for {y row} $rows {
            if {[$box yMin] < [lindex $row 4] && [$box yMax] > $y} {
                dict lappend occupied $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set free [dict create]
    dict for {y row} $rows {
        set taken_here [lsort -integer -index 0 [dict get $occupied $y]]
        set pieces {}
        foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
            lassign $segment x x_end
            foreach piece $taken_here {
                lassign $piece x0 x1
                if {$x1 <= $x || $x0 >= $x_end} continue
                if {$x0 > $x} {
                    lappend pieces [list $x $x0]
                }
                set x [expr {max($x, $x1)}]
            }
            if {$x < $x_end} {
                lappend pieces [list $x $x_end]
            }
        }
        dict set free $y $pieces
    }

    # Largest cells first
    set order [lsort -integer -decreasing -index 1 [lmap inst $cells { list $inst [[$inst getMaster] getWidth] }]]
    set taken {}
    foreach pair $order {
        set inst [lindex $pair 0]
        set width [lindex $pair 1]
        lassign [dict get $targets [$inst getName]] tx ty
        set best {}
        dict for {y pieces} $free {
            set dy [expr {abs($y - $ty)}]
            if {$dy > 100 * [$block getDbUnitsPerMicron]} continue
            set site [lindex [dict get $rows $y] 1]
            set index 0
            foreach piece $pieces {
                lassign $piece x0 x1
                if {$x1 - $x0 >= $width && $x0 + $width <= $west} {
                    set x [expr {max($x0, min($tx, min($x1, $west) - $width))}]
                    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
                    set cost [expr {abs($x - $tx) + $dy}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $y $index $x]
                    }
                }
                incr index
            }
        }
        if {![llength $best]} {
            utl::error FLW 817 "ECO 1: no free sites for [$inst getName]"
        }
        lassign $best cost y index x
        set pieces [dict get $free $y]
        lassign [lindex $pieces $index] x0 x1
        set rest {}
        if {$x > $x0} {
            lappend rest [list $x0 $x]
        }
        if {$x1 > $x + $width} {
            lappend rest [list [expr {$x + $width}] $x1]
        }
        dict set free $y [lreplace $pieces $index $index {*}$rest]
        $inst setOrient [lindex [dict get $rows $y] 0]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend taken [list $x [expr {$x + $width}] $y]
    }

    # Fill under the new cells
    set removed [dict create]
    foreach place $taken {
        lassign $place x0 x1 y
        if {![dict exists $fills $y]} continue
        foreach fill [dict get $fills $y] {
            if {[dict exists $removed [$fill getName]]} continue
            set box [$fill getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] == $y} {
                dict set removed [$fill getName] $fill
            }
        }
    }
    foreach fill [dict values $removed] {
        odb::dbInst_destroy $fill
    }
    set moved 0
    foreach inst $cells {
        lassign [dict get $targets [$inst getName]] tx ty
        lassign [$inst getLocation] x y
        set moved [expr {max($moved, abs($x - $tx) + abs($y - $ty))}]
    }
    utl::info FLW 818 [format "ECO 1: %d cells placed, %d fill cells taken out, the farthest %.1f um from its target" \
        [llength $cells] [dict size $removed] [expr {double($moved) / [$block getDbUnitsPerMicron]}]]
}

proc eco1_remove_fill {} {
    set fills [lmap inst [[ord::get_db_block] getInsts] { expr {[eco1_is_fill $inst] ? $inst : [continue]} }]
    foreach inst $fills {
        odb::dbInst_destroy $inst
    }
    utl::info FLW 804 "ECO 1: [llength $fills] fill cells taken out"
}

# CLOCK, RESET AND SCAN ENABLE
proc eco1_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc eco1_nearest {inst candidates} {
    set best ""
    foreach other $candidates {
        set distance [eco1_distance $inst $other]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# The hclk flops of the registers block, whose CLK nets are hclk leaves and
# whose RESET_B nets carry the ahb domain's reset
proc eco1_hclk_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_regs.* [$inst getName]] || [regexp {^eco1_} [$inst getName]]} continue
        if {[dict exists $::eco1_registers [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        set reset [$inst findITerm RESET_B]
        if {$clock eq "NULL" || $reset eq "NULL" || [$clock getNet] eq "NULL"} continue
        if {[string match clk_tree_hclk_* [[$clock getNet] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc eco1_scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco1_registers [$inst getName]]} continue
        set enable [$inst findITerm SCE]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# The new flops take scan_en and the reset from a buffer of their own,
# driven from the net ahead of the leaf buffer nearest to them, so that no
# leaf net with start flops on it is routed again. A buf_4 drives the 36
# pins (about 150 fF with 3.3 to 4 fF a pin), and it is placed as the other
# new cells are.
proc eco1_join_buffered {flops pin candidates} {
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $flops]}]
    set cy [expr {$sum_y / [llength $flops]}]
    set best ""
    foreach other $candidates {
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 846 "ECO 1: no buffered $pin net to join"
    }
    set upstream [[$best findITerm A] getNet]
    set name [string tolower eco1_$pin]
    set net [eco1_net ${name}_net]
    set master buf_4
    set buffer [eco1_cell $name $master [list A $upstream X $net]]
    foreach flop $flops {
        [$flop findITerm $pin] connect $net
    }
    eco1_place [list $buffer]
    utl::info FLW 847 "ECO 1: $pin of [llength $flops] flops on a $master from [$upstream getName], beside [$best getName]"
}

# Each flop joins the leaf with the nearest clock pin among the leaves that
# have room, which keeps every leaf within the tree's largest sink count. A
# leaf that no new flop has joined yet counts 50 um farther, so that the
# flops share few leaves and few leaf nets are routed again.
proc eco1_join_leaves {flops limit} {
    set sinks [dict create]
    foreach other [eco1_hclk_flops] {
        set net [[$other findITerm CLK] getNet]
        dict lappend sinks [$net getName] $other
    }
    set joined [dict create]
    set opening [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach flop $flops {
        set best ""
        dict for {name members} $sinks {
            set count [llength [lmap iterm [[[ord::get_db_block] findNet $name] getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
            if {$count >= $limit} continue
            set nearest [eco1_nearest $flop $members]
            set distance [eco1_distance $flop $nearest]
            if {![dict exists $joined $name]} {
                incr distance $opening
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 820 "ECO 1: no hclk leaf with room for [$flop getName]"
        }
        [$flop findITerm CLK] connect [[ord::get_db_block] findNet $best]
        dict incr joined $best
    }
    dict for {name count} $joined {
        utl::info FLW 821 "ECO 1: $count flops on hclk leaf $name"
    }
}

# SCAN CHAIN
# A chain is followed from its scan_in port through buffers to each SCD pin,
# as the floorplan check follows it.
proc eco1_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc eco1_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
        set next {}
        foreach iterm [eco1_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] != 1} break
        lappend members [lindex $next 0]
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
    return $members
}

# The new flops go into the chain between its flop nearest to them and the
# flop after it, in the order of a nearest-neighbour path from there.
proc eco1_stitch {flops index limit} {
    set members [eco1_chain $index]
    set before [llength $members]
    if {$before + [llength $flops] > $limit} {
        utl::error FLW 822 "ECO 1: chain $index would hold [expr {$before + [llength $flops]}] flops"
    }
    set xs [lmap flop $flops { lindex [$flop getLocation] 0 }]
    set ys [lmap flop $flops { lindex [$flop getLocation] 1 }]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set first ""
    for {set position 0} {$position < $before - 1} {incr position} {
        lassign [[lindex $members $position] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$first eq "" || $distance < $first_distance} {
            set first $position
            set first_distance $distance
        }
    }
    set after [lindex $members [expr {$first + 1}]]

    set path {}
    set last [lindex $members $first]
    set left $flops
    while {[llength $left]} {
        set next [eco1_nearest $last $left]
        lappend path $next
        set left [lsearch -all -inline -not -exact $left $next]
        set last $next
    }

    set input [[$after findITerm SCD] getNet]
    [$after findITerm SCD] disconnect
    foreach flop $path {
        [$flop findITerm SCD] connect $input
        set input [[$flop findITerm Q] getNet]
    }
    [$after findITerm SCD] connect $input
    set now [llength [eco1_chain $index]]
    if {$now != $before + [llength $flops]} {
        utl::error FLW 823 "ECO 1: chain $index holds $now flops after the stitch, not [expr {$before + [llength $flops]}]"
    }
    utl::info FLW 824 "ECO 1: chain $index takes [llength $flops] flops after [[lindex $members $first] getName], $before to $now flops"
}

# ROUTE
# The incremental global route gives a guide only to nets made or changed
# after it started, so each change starts it first, unless it runs already.
set ::eco1_incremental 0
proc eco1_grt_start {} {
    if {!$::eco1_incremental} {
        global_route -start_incremental
        set ::eco1_incremental 1
    }
}

proc eco1_grt_end {} {
    if {$::eco1_incremental} {
        global_route -end_incremental
        set ::eco1_incremental 0
    }
}

# A net that loses its wires is also disconnected from one pin and connected
# again, which marks it for the incremental global route even when it was
# made in an earlier session.
proc eco1_unroute_net {net} {
    if {[$net isSpecial]} {
        return 0
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    return 1
}

# A start flop with a pin on a net that loses its wires loses its reset and
# set wires too: the router otherwise stops on its RESET_B with no access
# point (DRT-1231), as it did in release 1.2's ECO stage and in the first
# trial of this one.
proc eco1_unroute {cells} {
    set nets [dict create]
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set new [dict create]
    foreach name [eco1_new_names] {
        dict set new $name 1
    }
    foreach net [dict values $nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $new [$inst getName]]} continue
            foreach pin {RESET_B SET_B} {
                set other [$inst findITerm $pin]
                if {$other eq "NULL" || [$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
                dict set nets [[$other getNet] getName] [$other getNet]
            }
        }
    }
    set count 0
    foreach net [dict values $nets] {
        incr count [eco1_unroute_net $net]
    }
    return $count
}

proc eco1_drc_nets {report} {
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

# The router can stop on a pin without an access point (DRT-1231), on a net
# that the ECO did not change. Every net on the cells within 10 um of that
# pin then loses its wires too.
proc eco1_unroute_around {pin_name} {
    set block [ord::get_db_block]
    set inst [$block findInst [lindex [split $pin_name /] 0]]
    if {$inst eq "NULL"} {
        utl::error FLW 835 "ECO 1: no instance for $pin_name"
    }
    set box [$inst getBBox]
    set margin [expr {10 * [$block getDbUnitsPerMicron]}]
    set near {}
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
            || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
        lappend near $other
    }
    set count [eco1_unroute $near]
    utl::info FLW 836 "ECO 1: $count nets unrouted around $pin_name"
}

proc eco1_detailed_route {} {
    detailed_route {*}$::eco1_route_arguments
}

# A router that stopped once does not converge when it is run again in the
# same session, since it starts from the stopped attempt's wires. The pin
# is kept in the results folder and the session stops, and make runs the
# ECO again from release 1.2's database, whose route step first takes the
# wires off around every pin kept so far.
proc eco1_access_file {} {
    return $::env(RESULTS_DIR)/eco1_access_pins.txt
}

proc eco1_free_access {} {
    if {![file exists [eco1_access_file]]} {
        return
    }
    set stream [open [eco1_access_file]]
    set pins [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin $pins {
        eco1_unroute_around $pin
    }
}

proc eco1_route_once {arguments} {
    set ::eco1_route_arguments $arguments
    if {![catch {tee -variable ::eco1_route_log eco1_detailed_route} message]} {
        return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $::eco1_route_log -> pin_name]} {
        error $message
    }
    set stream [open [eco1_access_file] a]
    puts $stream $pin_name
    close $stream
    utl::error FLW 837 "ECO 1: detailed route stopped on $pin_name without access point, kept for the next attempt"
}

# Every net with two pins or more must have wires after a route: a net
# without a route guide is left as it is, with no violation reported.
proc eco1_check_wires {} {
    set bare {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend bare [$net getName]
    }
    if {[llength $bare]} {
        utl::error FLW 838 "ECO 1: [llength $bare] nets have no wires after the route, among them [lrange $bare 0 4]"
    }
}

proc eco1_route {arguments report} {
    eco1_route_once $arguments
    for {set round 1} {$round <= 3} {incr round} {
        set names [eco1_drc_nets $report]
        if {![llength $names]} break
        eco1_grt_start
        set count 0
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL"} {
                incr count [eco1_unroute_net $net]
            }
        }
        eco1_grt_end
        utl::info FLW 825 "ECO 1: routing round $round, $count of [llength $names] nets in the router's report routed again"
        eco1_route_once $arguments
    }
    set left [llength [eco1_drc_nets $report]]
    if {$left} {
        utl::error FLW 826 "ECO 1: the router's report still names $left nets"
    }
    eco1_check_wires
}

# REPAIR
# Only the ECO's own cells and nets are repaired, so that no start cell
# moves or changes. A path through a new cell that misses hold at the fast
# corner, with the margin given, gets a delay cell in front of its endpoint.
# A new cell that drives a pin over its slew or capacitance limit is
# replaced by the next size up, placed again by the ECO's placement.
proc eco1_new_names {} {
    lmap inst [eco1_new_cells] { $inst getName }
}

# The timer's cells of the new cells, one name at a time, since a list of
# names with escaped brackets reaches get_cells escaped twice
proc eco1_sta_cells {} {
    set cells {}
    foreach name [eco1_new_names] {
        lappend cells {*}[get_cells $name]
    }
    if {[llength $cells] != [llength [eco1_new_names]]} {
        utl::error FLW 849 "ECO 1: the timer finds [llength $cells] of [llength [eco1_new_names]] new cells"
    }
    return $cells
}

# A net over an antenna ratio after the ECO's route gets a diode beside each
# gate pin over the ratio, placed as the other new cells are. On the
# release run's layout a met3 run of about 600 um kept its fault with three
# diodes, since each adds little to the ratio allowed.
proc eco1_repair_antennas {} {
    set block [ord::get_db_block]
    tee -variable ::eco1_antenna_text -quiet { check_antennas -verbose }
    set net ""
    set pin ""
    set pins [dict create]
    foreach line [split $::eco1_antenna_text "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins $pin $net
        }
    }
    set made {}
    set beside [dict create]
    set index [llength [lsearch -all -regexp [eco1_new_names] {^eco1_diode_}]]
    set repeats [llength [lsearch -all -regexp [eco1_new_names] {^eco1_repeat_}]]
    set done [dict create]
    dict for {pin name} $pins {
        set split [string last / $pin]
        set inst [eco1_find_inst [string range $pin 0 [expr {$split - 1}]]]
        set net [$block findNet $name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            utl::error FLW 850 "ECO 1: no instance or net for the antenna fault at $pin on $name"
        }
        if {[dict exists $done $name]} continue
        # A net that keeps its fault with a diode of the ECO on it runs too
        # far on one layer: a buf_4 halfway between its driver and its loads
        # takes the loads.
        set diodes 0
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
                if {[string match eco1_diode_* [[$iterm getInst] getName]]} {
                    incr diodes
                    lappend loads $iterm
                }
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$diodes && $driver ne ""} {
            set xs {}
            set ys {}
            foreach iterm $loads {
                if {[string match eco1_diode_* [[$iterm getInst] getName]]} continue
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            lassign [$driver getLocation] dx dy
            set mx [expr {($dx + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
            set my [expr {($dy + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
            set after [eco1_net eco1_repeat_net_$repeats]
            foreach iterm $loads {
                eco1_move_pin $iterm $after
            }
            set buffer [eco1_cell eco1_repeat_$repeats buf_4 [list A $net X $after]]
            dict set beside [$buffer getName] [list $mx $my]
            lappend made $buffer
            dict set done $name 1
            utl::info FLW 852 "ECO 1: eco1_repeat_$repeats halfway along $name for [llength $loads] loads"
            incr repeats
            continue
        }
        set diode [eco1_cell eco1_diode_$index diode_2 [list DIODE $net]]
        dict set beside [$diode getName] [$inst getLocation]
        lappend made $diode
        utl::info FLW 851 "ECO 1: eco1_diode_$index beside $pin on $name"
        incr index
    }
    if {[llength $made]} {
        eco1_place $made $beside
    }
    return $made
}

proc eco1_repair_hold {margin} {
    set block [ord::get_db_block]
    set pins [get_pins -of_objects [eco1_sta_cells]]
    set endpoints [dict create]
    foreach path [find_timing_paths -through $pins -path_delay min -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        dict set endpoints [get_full_name $pin] [get_property $path slack]
    }
    set made {}
    set index [llength [lsearch -all -regexp [eco1_new_names] {^eco1_hold_}]]
    dict for {name slack} $endpoints {
        set split [string last / $name]
        set inst [eco1_find_inst [string range $name 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        set net [eco1_net eco1_hold_net_$index]
        set old [eco1_move_pin $iterm $net]
        lappend made [eco1_cell eco1_hold_$index dlygate4sd3_1 [list A $old X $net]]
        utl::info FLW 840 [format "ECO 1: delay cell eco1_hold_%d before %s, hold slack %.3f ns" $index $name $slack]
        incr index
    }
    if {[llength $made]} {
        eco1_place $made
    }
    return $made
}

proc eco1_repair_electrical {} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach name [eco1_new_names] {
        dict set new $name 1
    }
    set drivers [dict create]
    foreach value {1 0} {
        set_case_analysis $value [get_ports test_mode]
        tee -variable ::eco1_check_text -quiet { report_check_types -max_slew -max_capacitance -violators }
        foreach line [split $::eco1_check_text "\n"] {
            if {![regexp {^\s*(\S+/\S+)\s.*\(VIOLATED\)} $line -> name]} continue
            set split [string last / $name]
            set inst [eco1_find_inst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 845 "ECO 1: no instance for the violator $name"
            }
            set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
    }
    unset_case_analysis [get_ports test_mode]
    set resized {}
    set split {}
    set beside [dict create]
    set index [llength [lsearch -all -regexp [eco1_new_names] {^eco1_split_}]]
    dict for {name inst} $drivers {
        if {![dict exists $new $name]} {
            # A start cell over its limit gets a buf_4 beside it, which takes
            # the ECO's loads off its net.
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            set loads [lmap iterm [$output getITerms] {
                expr {[dict exists $new [[$iterm getInst] getName]] && [$iterm isInputSignal] ? $iterm : [continue]} }]
            if {![llength $loads]} {
                utl::error FLW 841 "ECO 1: $name is over a limit and drives no new cell"
            }
            set net [eco1_net eco1_split_net_$index]
            foreach iterm $loads {
                eco1_move_pin $iterm $net
            }
            set buffer [eco1_cell eco1_split_$index buf_4 [list A $output X $net]]
            dict set beside [$buffer getName] [$inst getLocation]
            lappend split $buffer
            utl::info FLW 848 "ECO 1: eco1_split_$index takes [llength $loads] new loads off $name"
            incr index
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
            utl::error FLW 842 "ECO 1: no size of $master"
        }
        set bigger ""
        foreach next {2 4 8} {
            if {$next > $size && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
                set bigger ${base}_$next
                break
            }
        }
        if {$bigger eq ""} {
            # At its largest size the cell gets a buf_8 beside it for all
            # its loads.
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            set net [eco1_net eco1_split_net_$index]
            foreach iterm $loads {
                eco1_move_pin $iterm $net
            }
            set buffer [eco1_cell eco1_split_$index buf_8 [list A $output X $net]]
            dict set beside [$buffer getName] [$inst getLocation]
            lappend split $buffer
            utl::info FLW 843 "ECO 1: eco1_split_$index takes [llength $loads] loads off $name at $master, its largest size"
            incr index
            continue
        }
        $inst setPlacementStatus NONE
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        lappend resized $inst
        utl::info FLW 844 "ECO 1: $name from $master to $bigger"
    }
    if {[llength $resized]} {
        eco1_place $resized
    }
    if {[llength $split]} {
        eco1_place $split $beside
    }
    return [concat $resized $split]
}

# EXTRACTION AND REPORT
# The extraction runs in an openroad process of its own on a copy of the
# database (flow/eco_extract.tcl), since extract_parasitics drops the
# router's patch wires from the database that it reads.
proc eco1_extract {} {
    set copy $::env(RESULTS_DIR)/eco_extract.odb
    set log $::env(LOG_DIR)/eco1_extract.log
    write_db $copy
    set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    file delete $::env(RESULTS_DIR)/eco_max.spef $::env(RESULTS_DIR)/eco_min.spef
    if {[catch {exec env ECO_EXTRACT_DB=$copy ECO_EXTRACT_DIR=$::env(RESULTS_DIR) \
                   $exe -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >& $log} message]
        || [catch {exec grep -qx "ECO EXTRACTION WRITTEN" $log}]} {
        utl::error FLW 827 "ECO 1: the extraction did not finish (log $log): $message"
    }
    file delete $copy
    read_spef -corner slow $::env(RESULTS_DIR)/eco_max.spef
    read_spef -corner fast $::env(RESULTS_DIR)/eco_min.spef
    uplevel #0 [list source $::env(LPM_SDC)]
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(RESULTS_DIR)/eco_max.spef
    read_spef -corner fast $::env(RESULTS_DIR)/eco_min.spef
}

# Returns the number of faults: the whole design's worst setup and hold, and
# slew, capacitance and fanout violators, read with test_mode at 0 and at 1,
# and the worst slack through the pins of the new cells
proc eco1_report {stage} {
    set file $::env(REPORTS_DIR)/eco1_$stage.rpt
    file delete $file
    foreach corner {slow fast} {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end >> $file
        }
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set electrical 0
    foreach value {1 0} {
        set_case_analysis $value [get_ports test_mode]
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
        incr electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count]}]
    }
    unset_case_analysis [get_ports test_mode]
    set pins [get_pins -of_objects [eco1_sta_cells]]
    set ours_setup [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
    set ours_hold [get_property [lindex [find_timing_paths -through $pins -path_delay min] 0] slack]
    set ours_setup [expr {$ours_setup eq "" ? "none" : $ours_setup}]
    set ours_hold [expr {$ours_hold eq "" ? "none" : $ours_hold}]
    report_checks -through $pins -path_delay max -format full_clock_expanded >> $file
    report_checks -through $pins -path_delay min -format full_clock_expanded >> $file
    utl::info FLW 828 [format "ECO 1 %s: setup %.3f ns, hold %.3f ns, through the new cells %s and %s ns, %d electrical violators" \
        $stage $setup $hold $ours_setup $ours_hold $electrical]
    return [expr {$electrical + ($setup < 0.0) + ($hold < 0.0)}]
}
