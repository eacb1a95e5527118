# LONG ROUTES
# Sourced by the ECO stage with the extraction of the routed layout read.
# Repair estimates a net from its Steiner tree, which does not see how far the
# detailed route runs around the macros: on the closing-2 layout net655 has
# 584 um between its pins and 417 fF and 3.3 kohm extracted, as its route
# goes round bank 3's lo macro and back, and repair left it at 1.7 ns of
# slew. Each net over the slew bound at the slow corner whose route to its
# latest load is long gets a buf_8 halfway along that route, outside the
# macros, and the loads beyond that point (antenna diodes included) move to
# the buffer's output.

namespace eval ::lpm_long {
    variable count 0
}

# Route graph of a net from its detailed wires: each wire segment or via is a
# path of its own in the database, so nodes are joined by position, and a
# segment is cut where another one ends on it. Returns a dict with nodes
# (key "x,y" in database units) and adjacency {node {other length ...}}.
proc ::lpm_long::route_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set points [dict create]
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
            set last {}
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            dict set points $x,$y [list $x $y]
            if {[llength $last] && $last ne [list $x $y]} {
                lappend segments [list {*}$last $x $y]
            }
            set last [list $x $y]
        }
    }
    set adjacency [dict create]
    # The router joins wires through a pin's own shapes too (an antenna
    # diode's pin in a row of them, say): nodes on one pin are joined.
    foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]] {
        set on {}
        dict for {key point} $points {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend on $key
            }
        }
        for {set i 1} {$i < [llength $on]} {incr i} {
            lassign [dict get $points [lindex $on 0]] xa ya
            lassign [dict get $points [lindex $on $i]] xb yb
            set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            dict lappend adjacency [lindex $on 0] [lindex $on $i] $length
            dict lappend adjacency [lindex $on $i] [lindex $on 0] $length
        }
    }
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        # every node on the segment, in order along it
        set on {}
        dict for {key point} $points {
            lassign $point x y
            if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                lappend on [list $y $key]
            } elseif {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
                lappend on [list $x $key]
            }
        }
        set on [lsort -integer -index 0 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            lassign [lindex $on $i-1] p a
            lassign [lindex $on $i] q b
            dict lappend adjacency $a $b [expr {$q - $p}]
            dict lappend adjacency $b $a [expr {$q - $p}]
        }
    }
    return [dict create points $points adjacency $adjacency]
}

# The node nearest a pin's shapes
proc ::lpm_long::pin_node {graph box} {
    set best {}
    set best_distance {}
    dict for {key point} [dict get $graph points] {
        lassign $point x y
        set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
        if {$best eq "" || $dx + $dy < $best_distance} {
            set best $key
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Shortest route lengths from a node: dicts of distance and predecessor
proc ::lpm_long::distances {graph source} {
    set adjacency [dict get $graph adjacency]
    set distance [dict create $source 0]
    set before [dict create]
    set open [dict create $source 0]
    while {[dict size $open]} {
        set node {}
        dict for {key value} $open {
            if {$node eq "" || $value < $best} {
                set node $key
                set best $value
            }
        }
        dict unset open $node
        if {![dict exists $adjacency $node]} continue
        foreach {other length} [dict get $adjacency $node] {
            set through [expr {$best + $length}]
            if {![dict exists $distance $other] || $through < [dict get $distance $other]} {
                dict set distance $other $through
                dict set before $other $node
                dict set open $other $through
            }
        }
    }
    return [list $distance $before]
}

proc ::lpm_long::in_macro {x y margin} {
    variable macros
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
            return 1
        }
    }
    return 0
}

# Splits one net; returns 1 if it took a buffer
proc ::lpm_long::split {net min_length} {
    variable count
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set graph [route_graph $net]
    if {![llength $graph]} {
        return 0
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getBBox]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getBBox]
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        return 0
    }
    set source [pin_node $graph $driver]
    lassign [distances $graph $source] distance before
    # the load with the longest route that is not an antenna diode
    set far {}
    set far_length -1
    set load_nodes [dict create]
    foreach iterm $loads {
        set node [pin_node $graph [$iterm getBBox]]
        dict set load_nodes $iterm $node
        if {![dict exists $distance $node]} continue
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
        if {[dict get $distance $node] > $far_length} {
            set far $node
            set far_length [dict get $distance $node]
        }
    }
    if {$far eq "" || $far_length < $min_length * $dbu} {
        return 0
    }
    # the route from the driver to that load, and the point outside the
    # macros nearest its middle, on a 5 um step
    set path [list $far]
    while {[lindex $path 0] ne $source} {
        set path [linsert $path 0 [dict get $before [lindex $path 0]]]
    }
    set half [expr {$far_length / 2.0}]
    set step [expr {5 * $dbu}]
    set chosen {}
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [dict get $graph points [lindex $path $i-1]] xa ya
        lassign [dict get $graph points [lindex $path $i]] xb yb
        set da [dict get $distance [lindex $path $i-1]]
        set db [dict get $distance [lindex $path $i]]
        for {set s $da} {$s <= $db} {set s [expr {$s + $step}]} {
            set f [expr {$db > $da ? double($s - $da) / ($db - $da) : 0.0}]
            set x [expr {round($xa + $f * ($xb - $xa))}]
            set y [expr {round($ya + $f * ($yb - $ya))}]
            if {[in_macro $x $y [expr {5 * $dbu}]]} continue
            set off [expr {abs($s - $half)}]
            if {$chosen eq "" || $off < [lindex $chosen 0]} {
                set chosen [list $off $x $y [lindex $path $i]]
            }
        }
    }
    if {$chosen eq ""} {
        return 0
    }
    lassign $chosen off x y beyond
    # the loads whose route from the driver passes the chosen point; a load
    # on a dont_touch cell (the test_mode gate drivers) stays where it is
    set moved {}
    dict for {iterm node} $load_nodes {
        if {[[$iterm getInst] isDoNotTouch]} continue
        for {set walk $node} {$walk ne $source && $walk ne $beyond && [dict exists $before $walk]} {set walk [dict get $before $walk]} {}
        if {$walk eq $beyond} {
            lappend moved $iterm
        }
    }
    if {![llength $moved]} {
        return 0
    }
    # buffer
    while {[$block findInst long_route_[incr count]] ne "NULL"} {}
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] long_route_$count]
    set output [odb::dbNet_create $block long_route_${count}_net]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 968 [format "ECO: %s routed %.0f um to its latest load, buf_8 at (%.1f, %.1f) um takes %d of %d loads" \
        [$net getName] [expr {$far_length / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $moved] [llength $loads]]
    return 1
}

# Nets with a pin over the slew bound (a fraction of the limit) at the slow
# corner, clock and dont_touch nets aside; each whose route to its latest
# load is at least min_length um is split. Returns the number split. The ECO
# stage holds every clock net dont_touch while this runs, so a tree net
# that is not typed as a clock (an ungated chain's, a gate's output) is
# left alone as well.
proc ::lpm_long::split_slow_nets {bound min_length} {
    variable macros {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set file $::env(REPORTS_DIR)/eco_long_routes.rpt
    set_max_transition $bound [current_design]
    report_check_types -max_slew -violators > $file
    # The kit's limit again, as the constraints leave it
    set_max_transition 1.5 [current_design]
    set names [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            # the database's name escapes the brackets that the timer's
            # does not, so the net is taken from the timer's object
            set db_net [sta::sta_to_db_net $net]
            dict set names [$db_net getName] $db_net
        }
    }
    close $stream
    set split 0
    dict for {name net} $names {
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
        incr split [split $net $min_length]
    }
    utl::info FLW 967 "ECO: [dict size $names] nets over $bound ns of slew at the slow corner, $split split on their routes"
    return $split
}
