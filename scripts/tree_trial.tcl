# CLOCK TREE TRIALS AT THE TREE STAGE
# Builds one clk_core tree structure on the placed database and reads its
# insertion from the placement estimate at ss_100C_1v60, as the flow's tree
# stage does, without the timing repair that follows it there.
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
source flow/clock_prepare.tcl
source flow/clock_tree.tcl
::lpm_tree::collect_macros

# GROUPS OF FOUR NEIGHBOURS
# Each cut runs along the longer side of the points' box, at the count that
# gives either side its share of the groups.
proc ::lpm_tree::partition {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    lassign [bbox $points] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {max(1, min([llength $sorted] - 1, round(double([llength $sorted]) * $first / $count)))}]
    return [concat [partition [lrange $sorted 0 $cut-1] $first] \
        [partition [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# PLAN
# Leaves as the flow plans them. Above them each level is either bisected to
# its load limit (grouping bisect) or cut into groups of four neighbours and
# bisected further only where a group is over its limit (grouping four).
# Drivers above the leaves keep clkinv_16 unless sized is 1.
proc ::lpm_tree::trial_plan {sinks grouping limits sized} {
    variable flop_cap
    variable macro_cap
    set db [ord::get_db]
    set points {}
    set macro_points {}
    foreach iterm $sinks {
        set box [$iterm getBBox]
        set point [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_points [list {*}$point $macro_cap $iterm]
        } else {
            lappend points [list {*}$point $flop_cap $iterm]
        }
    }
    set master sky130_fd_sc_hd__clkinv_16
    set levels {}
    for {set level 0} {$level <= 14} {incr level} {
        set limit [lindex $limits [expr {min($level, [llength $limits] - 1)}]]
        if {$level == 0 || $grouping eq "bisect"} {
            set groups [merge [bisect $points $limit] $limit]
        } else {
            set groups {}
            foreach group [partition $points [expr {int(ceil([llength $points] / 4.0))}]] {
                lappend groups {*}[bisect $group $limit]
            }
        }
        set planned {}
        foreach group $groups {
            lappend planned [list {*}[outside_macros {*}[centroid $group]] $master [lmap point $group { lindex $point 3 }] [load $group]]
        }
        if {$level == 0} {
            foreach point $macro_points {
                lappend planned [list {*}[outside_macros {*}[lrange $point 0 1]] sky130_fd_sc_hd__clkinv_8 \
                    [list [lindex $point 3]] [load [list $point]]]
            }
        }
        if {$level == 0 || $sized} {
            set planned [balance $planned]
        }
        set points {}
        foreach group $planned {
            lappend points [list [lindex $group 0] [lindex $group 1] [pin_cap [$db findMaster [lindex $group 2]]] [llength $points]]
        }
        lappend levels $planned
        if {[llength $planned] == 1} {
            break
        }
    }
    return $levels
}

# BRANCH POINTS
# Each driver from the given level up moves to the centre of its parent's
# group, so that it drives one wire to its own group's centre, where its
# children stand together, in place of a star to children spread apart. The
# top driver moves halfway to the root, as a repeater on the trunk.
proc ::lpm_tree::at_branch_points {levels first root_xy} {
    set placed $levels
    for {set level $first} {$level < [llength $levels] - 1} {incr level} {
        foreach parent [lindex $levels [expr {$level + 1}]] {
            lassign $parent x y
            foreach child [lindex $parent 3] {
                lset placed $level $child 0 $x
                lset placed $level $child 1 $y
            }
        }
    }
    lassign $root_xy root_x root_y
    lassign [lindex $levels end 0] x y
    lset placed end 0 0 [expr {($x + $root_x) / 2.0}]
    lset placed end 0 1 [expr {($y + $root_y) / 2.0}]
    return $placed
}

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
        set levels [::lpm_tree::trial_plan $sinks four {0.12 0.30 0.60} 0]
    }
    branch-point {
        set levels [::lpm_tree::at_branch_points [::lpm_tree::trial_plan $sinks bisect {0.12 0.30 0.35 0.40 0.45 0.50} 0] 1 \
            [::lpm_tree::inst_xy $gate 8.0 0.0]]
    }
    default {
        utl::error FLW 970 "unknown tree structure $structure"
    }
}
::lpm_tree::build core $gate_net $levels [::lpm_tree::inst_xy $gate 8.0 0.0]
global_connect

# ESTIMATE
set ::clock_tree_built 1
source $::env(LPM_SDC)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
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
puts [format "TRIAL %s%s: latest %.2f ns at %s, mean arrivals %.2f to %.2f ns (spread %.2f ns) over %d sinks on the leaves" $structure \
    [expr {[info exists ::env(TRIAL_ESTIMATE)] ? " ($::env(TRIAL_ESTIMATE))" : ""}] \
    [lindex $latest 0] [lindex $latest 1] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]

# For the tree picture (make picture-clock PICTURE_DB=...)
if {[info exists ::env(TRIAL_SAVE_DB)] && $::env(TRIAL_SAVE_DB) ne ""} {
    write_db $::env(TRIAL_SAVE_DB)
}
