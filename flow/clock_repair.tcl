# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest leaf of the clk_core tree, so that the
# macros are clocked with the registers around them.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*clk_core_trunk_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $x $y [[$inst findITerm X] getNet]]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} continue
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach leaf $leaves {
            lassign $leaf x y net
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        if {$best eq ""} {
            utl::error FLW 953 "no clk_core leaf for [$inst getName]/$pin"
        }
        $iterm connect [lindex $best 1]
        utl::info FLW 954 [format "%s/%s on %s, %.1f um away" [$inst getName] $pin [[lindex $best 1] getName] \
            [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}]]
    }
}

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with the tree marked built, so that every port budget
# counts from the tree's mean arrival. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LPM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# UNGATED SINKS
# The enable synchronizers of the root gates are clocked from the port ahead
# of the gate. A chain of clkbuf_4 brings them to the mean arrival of their
# clock at the slowest corner loaded, so that the domain's skew holds for
# them too.
proc ungated_arrival {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [tcl::mathfunc::max {*}[dict values [lindex [dict values $arrivals] 0]]]
}
proc ungated_chain {port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    set port_net [[$block findBTerm $port] getNet]
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && ![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} {
        return
    }
    set probe [[lindex $sinks 0] getName]
    set target [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values [lindex [::clock_arrival::measure $port] 2]]]]
    lassign [[[lindex $sinks 0] getInst] getLocation] x y
    set count 0
    set input $port_net
    set chain_net ""
    while {$count < 40} {
        set arrival [sta::time_sta_ui [ungated_arrival $probe]]
        if {$arrival >= $target - 0.1} break
        set buffer [odb::dbInst_create $block $master ${port}_ungated_delay_$count]
        set output [odb::dbNet_create $block ${port}_ungated_clk_$count]
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $output
        }
        if {$chain_net ne ""} {
            [$buffer findITerm A] connect $chain_net
        } else {
            [$buffer findITerm A] connect $input
        }
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set chain_net $output
        incr count
        global_connect
        estimate_parasitics -placement
    }
    utl::info FLW 955 [format "%s: %d clkbuf_4 ahead of %d ungated sinks, %.2f ns against a mean of %.2f ns" \
        $port $count [llength $sinks] [sta::time_sta_ui [ungated_arrival $probe]] $target]
}
foreach port {clk_core clk_ftx} {
    ungated_chain $port
}

# SETUP AND HOLD
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
