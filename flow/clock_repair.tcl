# SCRIPTED TREES
# Leaves are held to 0.12 pF for the 150 ps clock-pin slew at the typical
# corner, and upper levels to 0.3 to 0.5 pF, where a clkinv_16 stage costs
# 0.3 to 0.45 ns at ss_100C_1v60. Each SRAM clock pin has its own leaf.
source flow/clock_tree.tcl
set block [ord::get_db_block]
set tree_limits {0.12 0.30 0.35 0.40 0.45 0.50}
set tree_masters {sky130_fd_sc_hd__clkinv_16}
set macro_leaf sky130_fd_sc_hd__clkinv_8
::lpm_tree::collect_macros

proc gate_net {gate} {
    return [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
}

# clk_core spans the whole core, so its drivers above the leaves stand at
# their parents' branch points and keep clkinv_16, and its upper nets take
# the wide rule
set core_gate u_clocks.u_core_gate.u_cell
set core_root_xy [::lpm_tree::inst_xy $core_gate 8.0 0.0]
set levels [::lpm_tree::plan_grouped [::lpm_tree::input_sinks [gate_net $core_gate]] bisect $tree_limits 0]
set levels [::lpm_tree::at_branch_points $levels 1 $core_root_xy]
::lpm_tree::build core [gate_net $core_gate] $levels $core_root_xy
::lpm_tree::upper_rule core 2

# The two clk_ftx trees are one domain, so the shallower one is padded with
# inverter pairs to the depth of the other
set ftx_levels {}
foreach link {0 1} {
    set gate u_clocks.u_ftx${link}_gate.u_cell
    dict set ftx_levels $link [::lpm_tree::plan [::lpm_tree::input_sinks [gate_net $gate]] $tree_limits $tree_masters $macro_leaf]
}
set depths [lmap link {0 1} { llength [dict get $ftx_levels $link] }]
set deepest [tcl::mathfunc::max {*}$depths]
foreach link {0 1} {
    set gate u_clocks.u_ftx${link}_gate.u_cell
    set levels [::lpm_tree::pad [dict get $ftx_levels $link] [expr {($deepest - [lindex $depths $link]) / 2}]]
    ::lpm_tree::build ftx$link [gate_net $gate] $levels [::lpm_tree::inst_xy $gate 8.0 0.0]
}

set hclk_net [[$block findBTerm hclk] getNet]
set hclk_box [[$block findBTerm hclk] getBBox]
set levels [::lpm_tree::plan [::lpm_tree::input_sinks $hclk_net] $tree_limits $tree_masters $macro_leaf]
::lpm_tree::build hclk $hclk_net $levels [list [expr {[::lpm_tree::microns [[$block getCoreArea] xMin]] + 4.0}] \
    [::lpm_tree::microns [$hclk_box yMin]]]
global_connect

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again with the tree marked built, so that every port budget
# counts from the tree's mean arrival. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LPM_SDC)
set_propagated_clock [all_clocks]

# CLK_CORE ON ITS RULE
# clk_core's insertion is read once with every clock wire charged as a rule
# wire on met3 and met4, and repair then goes back to the routed averages.
::lpm_tree::rule_wire_rc
estimate_parasitics -placement
lassign [::lpm_tree::latest_latency clk_core] latest latest_pin
utl::info FLW 985 [format "clk_core insertion %.3f ns at %s with rule wires" $latest $latest_pin]
source $::env(LAYER_PARASITICS_FILE)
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
    # The first buffer sits at the pin, so that the port drives no long wire
    set core [$block getCoreArea]
    set pin_box [[$block findBTerm $port] getBBox]
    set pin_x [expr {max([$core xMin], min([$core xMax] - 10000, [$pin_box xMin]))}]
    set pin_y [expr {max([$core yMin] + 2720, min([$core yMax] - 5440, [$pin_box yMin]))}]
    set count 0
    set input $port_net
    set chain_net ""
    set step 0.2
    set previous ""
    while {$count < 40} {
        # Stops at the buffer count whose arrival lies nearest the mean
        set arrival [sta::time_sta_ui [ungated_arrival $probe]]
        if {$previous ne ""} {
            set step [expr {max(0.05, $arrival - $previous)}]
        }
        if {$arrival >= $target - $step / 2.0} break
        set previous $arrival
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
        if {$count == 0} {
            $buffer setLocation $pin_x $pin_y
        } else {
            $buffer setLocation $x $y
        }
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

# LEGAL TREES
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock [all_clocks]

# SETUP AND HOLD
repair_timing_helper
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
