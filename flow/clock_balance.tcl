# CLOCK BALANCE
# Sourced by the ECO stage with the extraction of each corner read. Two moves,
# both at ss_100C_1v60, where the skew is widest:
# - each ungated synchronizer chain gives up or gains clkbuf_4 until its
#   sinks lie nearest their clock's mean arrival;
# - each leaf of the scripted trees whose registers lie more than a margin
#   ahead of their clock's median takes the next smaller clkinv. A larger
#   leaf would load its parent and delay its siblings as well, so late
#   leaves are left alone.

namespace eval ::lpm_balance {
    variable sizes {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    variable margin 0.15
    variable splits 0
}

# Late arrival of a sink's rising clock edge at the slow corner, in ns
proc ::lpm_balance::arrival {pin_name} {
    set pin [get_pins $pin_name]
    return [get_property $pin arrival_max_rise]
}

proc ::lpm_balance::clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        lappend sinks [get_full_name $pin]
    }
    return $sinks
}

proc ::lpm_balance::mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc ::lpm_balance::median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# UNGATED CHAINS
proc ::lpm_balance::chain {port} {
    set block [ord::get_db_block]
    set buffers {}
    for {set index 0} {[set inst [$block findInst ${port}_ungated_delay_$index]] ne "NULL"} {incr index} {
        lappend buffers $inst
    }
    if {![llength $buffers]} {
        return
    }
    set sink_net [[[lindex $buffers end] findITerm X] getNet]
    set sinks {}
    foreach iterm [$sink_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getName]
        }
    }
    set gated {}
    foreach sink [clock_sinks $port] {
        if {$sink ni $sinks} {
            lappend gated [arrival $sink]
        }
    }
    set target [mean $gated]
    set probe [lindex $sinks 0]
    set before [arrival $probe]
    set removed 0
    # Each buffer taken off moves the sinks to the net ahead of it
    while {[llength $buffers] > 1} {
        set last [lindex $buffers end]
        set step [expr {[arrival [[$last findITerm X] getName]] - [arrival [[$last findITerm A] getName]]}]
        if {[arrival $probe] - $target < $step / 2.0} break
        set input_net [[$last findITerm A] getNet]
        set output_net [[$last findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $last} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output_net
        set buffers [lrange $buffers 0 end-1]
        incr removed
    }
    utl::info FLW 995 [format "%s: %d chain buffers removed, ungated sinks %.3f ns, then %.3f ns, against a mean of %.3f ns" \
        $port $removed $before [arrival $probe] $target]
}

# DRIVER SIZES
# From the level below the root down to the leaves, each driver whose sinks
# arrive on average more than a margin ahead of the clock's median takes the
# next smaller clkinv, which delays its whole branch. A larger driver would
# load its parent and delay its siblings as well, so late branches are left
# alone.
proc ::lpm_balance::branch_sinks {inst} {
    set sinks {}
    set pin [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match clk_tree_* [[$iterm getInst] getName]]} {
            lappend sinks {*}[branch_sinks [$iterm getInst]]
        } else {
            lappend sinks [$iterm getName]
        }
    }
    return $sinks
}

proc ::lpm_balance::drivers {tag clock} {
    variable sizes
    variable margin
    set block [ord::get_db_block]
    set levels [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^clk_tree_${tag}_l(\\d+)_\\d+\$" [$inst getName] -> level]} {
            dict lappend levels $level $inst
        }
    }
    set target [median [lmap sink [clock_sinks $clock] { arrival $sink }]]
    set smaller 0
    set count 0
    foreach level [lsort -integer -decreasing [dict keys $levels]] {
        foreach inst [dict get $levels $level] {
            set sinks [branch_sinks $inst]
            if {![llength $sinks]} continue
            incr count
            set time [mean [lmap sink $sinks { arrival $sink }]]
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index > 0 && $time < $target - $margin} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index-1]]
                incr smaller
            }
        }
    }
    utl::info FLW 996 [format "%s: median %.3f ns, %d of %d drivers made smaller" $tag $target $smaller $count]
}

# SLOW LEAVES
# A leaf net whose farthest clock pin has more than slew_limit at the slow
# corner (0.22 ns there is about 0.14 ns at tt_025C_1v80, against the 150 ps
# limit) is split in two: a copy of its driver, fed from the same net, takes
# the half of the sinks on one side of their median, so the branch keeps its
# depth and polarity.
proc ::lpm_balance::split_slow_leaves {slew_limit} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $slew_limit} continue
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    set split 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
            }
        }
        if {$driver eq "" || [llength $sinks] < 4 || ![regexp {clk(buf|inv)} [[$driver getMaster] getName]]} continue
        set input_net [[$driver findITerm A] getNet]
        if {$input_net eq "NULL"} continue
        set axis [expr {([tcl::mathfunc::max {*}[lmap s $sinks {lindex $s 0}]] - [tcl::mathfunc::min {*}[lmap s $sinks {lindex $s 0}]]) >=
                        ([tcl::mathfunc::max {*}[lmap s $sinks {lindex $s 1}]] - [tcl::mathfunc::min {*}[lmap s $sinks {lindex $s 1}]]) ? 0 : 1}]
        set sorted [lsort -integer -index $axis $sinks]
        set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
        variable splits
        while {[$block findInst clk_leaf_split_[incr splits]] ne "NULL"} {}
        set copy [odb::dbInst_create $block [$driver getMaster] clk_leaf_split_$splits]
        set copy_net [odb::dbNet_create $block clk_leaf_split_${splits}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        set output [expr {[string match *clkinv* [[$driver getMaster] getName]] ? "Y" : "X"}]
        [$copy findITerm $output] connect $copy_net
        set sx 0
        set sy 0
        foreach sink $moved {
            lassign $sink x y iterm
            $iterm disconnect
            $iterm connect $copy_net
            incr sx $x
            incr sy $y
        }
        $copy setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
        $copy setPlacementStatus PLACED
        incr split
    }
    utl::info FLW 999 "[dict size $nets] clock leaf nets over $slew_limit ns of slew at the slow corner, $split split"
}
