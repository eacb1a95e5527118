# CLOCK TREE TRIALS AT THE TREE STAGE
# Builds one clk_core tree structure on the placed database and reads its
# insertion from the placement estimate at ss_100C_1v60, as the flow's tree
# stage does, without the timing repair that follows it there. The structure
# built reads the flow's own tree from a database after the tree stage.
set structure $::env(TRIAL_STRUCTURE)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $::env(TRIAL_SRAM_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $::env(TRIAL_DB)
source flow/rc_corners.tcl
source $::env(LPM_SDC)
if {$structure ne "built"} {
    source flow/clock_prepare.tcl
}
source flow/clock_tree.tcl
::lpm_tree::collect_macros

# STRUCTURES
# released: the flow's plan (flow/clock_repair.tcl)
# four-way: groups of four neighbours above the leaves, no sizing down
# branch-point: the released grouping, no sizing down above the leaves, and
# drivers from level 1 up at their parent's branch point
set gate u_clocks.u_core_gate.u_cell
set gate_net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
set sinks [::lpm_tree::input_sinks $gate_net]
switch $structure {
    released {
        set levels [::lpm_tree::plan $sinks {0.12 0.30 0.35 0.40 0.45 0.50} sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8]
    }
    four-way {
        set levels [::lpm_tree::plan_grouped $sinks four {0.12 0.30 0.60} 0]
    }
    branch-point {
        set levels [::lpm_tree::at_branch_points [::lpm_tree::plan_grouped $sinks bisect {0.12 0.30 0.35 0.40 0.45 0.50} 0] 1 \
            [::lpm_tree::inst_xy $gate 8.0 0.0]]
    }
    built {
        set levels {}
    }
    default {
        utl::error FLW 970 "unknown tree structure $structure"
    }
}
if {[llength $levels]} {
    ::lpm_tree::build core $gate_net $levels [::lpm_tree::inst_xy $gate 8.0 0.0]
    if {$structure eq "branch-point"} {
        ::lpm_tree::upper_rule core 2
    }
    global_connect
}

# ESTIMATE
set ::clock_tree_built 1
source $::env(LPM_SDC)
set_propagated_clock [all_clocks]
if {$structure ne "built"} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
}
estimate_parasitics -placement

# With TRIAL_ESTIMATE global_route the tree is read again on a global route
# with the flow's layer settings, whose layer assignment the estimate then
# charges layer by layer.
if {[info exists ::env(TRIAL_ESTIMATE)] && $::env(TRIAL_ESTIMATE) eq "global_route"} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    source flow/global_route.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
}
report_clock_latency -clock clk_core

# The spread of the sinks on the leaves, from the arrivals that the SDC's
# helper measures
set on_leaves {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_tree_core_l0_*_clk [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                dict set on_leaves [string map {\\ ""} [$iterm getName]] 1
            }
        }
    }
}
set times {}
dict for {pin corners} [lindex [::clock_arrival::measure clk_core] 1] {
    if {[dict exists $on_leaves [get_full_name $pin]] && [dict exists $corners slow]} {
        lappend times [sta::time_sta_ui [dict get $corners slow]]
    }
}
with_output_to_variable latency { report_clock_latency -clock clk_core }
set latest ""
foreach line [split $latency "\n"] {
    if {$latest eq "" && [regexp {^\s+([\d.]+) network latency (\S+)$} $line -> time pin]} {
        set latest [list $time $pin]
    }
}
if {$latest eq "" || ![llength $times]} {
    utl::error FLW 971 "no clk_core arrivals read"
}
report_checks -path_delay max -corner slow -through [get_pins [lindex $latest 1]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
proc leaf_latest {pins} {
    set latest ""
    foreach name $pins {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
    }
    return $latest
}
set on_leaf_latest [leaf_latest [dict keys $on_leaves]]
puts [format "TRIAL %s%s: latest %.2f ns at %s, latest on the leaves %.2f ns at %s, mean arrivals %.2f to %.2f ns (spread %.2f ns) over %d sinks on the leaves" $structure \
    [expr {[info exists ::env(TRIAL_ESTIMATE)] ? " ($::env(TRIAL_ESTIMATE))" : ""}] \
    [lindex $latest 0] [lindex $latest 1] {*}$on_leaf_latest [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]

# For the tree picture (make picture-clock PICTURE_DB=...)
if {[info exists ::env(TRIAL_SAVE_DB)] && $::env(TRIAL_SAVE_DB) ne ""} {
    write_db $::env(TRIAL_SAVE_DB)
}

# The same global route estimated with the wide rule taken off its nets
# shows whether the estimate charges the rule's width
if {[info exists ::env(TRIAL_ESTIMATE)] && $::env(TRIAL_ESTIMATE) eq "global_route"} {
    set ruled {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend ruled $net
        }
    }
    if {[llength $ruled]} {
        foreach net $ruled {
            $net setNonDefaultRule NULL
        }
        estimate_parasitics -global_routing
        puts [format "TRIAL %s without the rule on %d nets: latest on the leaves %.2f ns at %s" $structure [llength $ruled] \
            {*}[leaf_latest [dict keys $on_leaves]]]
    }
}
