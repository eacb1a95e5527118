# CLOCK BALANCE
# Sourced by the ECO stage with the extraction of each corner read. Two moves,
# both at ss_100C_1v60, where the skew is widest:
# - each ungated synchronizer chain gives up or gains clkbuf_4 until its
#   sinks lie nearest their clock's mean arrival;
# - each driver of the scripted trees whose branch ends more than a window
#   ahead of its clock's latest sink takes the next smaller clkinv, or a
#   clkbuf_4 ahead of it.

namespace eval ::lpm_balance {
    variable sizes {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    variable window 0.45
    variable splits 0
    variable delays 0
    variable expected [dict create]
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
    # The arrivals that the drivers' pass expects, where it ran, since a net
    # above one of its delays reads early until the layout is extracted
    variable expected
    set gated {}
    foreach sink [clock_sinks $port] {
        if {$sink ni $sinks} {
            lappend gated [expr {[dict exists $expected $sink] ? [dict get $expected $sink] : [arrival $sink]}]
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
    # Each buffer added goes between the last one and the sinks
    set added 0
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    while {$removed == 0 && $added < 10} {
        set last [lindex $buffers end]
        set step [expr {[arrival [[$last findITerm X] getName]] - [arrival [[$last findITerm A] getName]]}]
        if {$target - [arrival $probe] < $step / 2.0} break
        set output_net [[$last findITerm X] getNet]
        set index [llength $buffers]
        set buffer [odb::dbInst_create $block $master ${port}_ungated_delay_$index]
        set new_net [odb::dbNet_create $block ${port}_ungated_clk_$index]
        $new_net setSigType CLOCK
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $last} {
                $iterm disconnect
                $iterm connect $new_net
            }
        }
        [$buffer findITerm A] connect $output_net
        [$buffer findITerm X] connect $new_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        incr added
    }
    utl::info FLW 995 [format "%s: %d chain buffers removed and %d added, ungated sinks %.3f ns, then %.3f ns, against a mean of %.3f ns" \
        $port $removed $added $before [arrival $probe] $target]
}

# DRIVER SIZES
# From the level below the root down to the leaves, each driver whose latest
# sink arrives more than the window ahead of the clock's latest sink takes
# the next smaller clkinv, which delays its whole branch but not the latest,
# or a clkbuf_4 ahead of it once it is at its smallest. A larger
# driver would load its parent and delay its siblings as well, so late
# branches are left alone. Leaves go no smaller than clkinv_8, which keeps
# their clock pins' slew, and upper levels no smaller than clkinv_4.
#
# A step down is taken back if the slew at the driver's output or at any pin
# that it drives then exceeds the clock slew bound at the slow corner (the
# proxy for sign-off's 150 ps at tt_025C_1v80 that the leaf split uses), or
# if the branch then ends after the latest sink. An upper level that drives
# one long wire, as in a branch-point tree, would otherwise break the bound
# with a clkinv_4. A driver held back this way takes the clkbuf_4 instead.
# The drivers on the latest sink's path are never changed.
#
# A smaller driver keeps its nets and their extracted parasitics, so the
# sizes are chosen reading the arrivals as they change, a step at a time. A
# clkbuf_4 ahead of a driver changes its parent net, which then loses its
# parasitics and reads early with all its branches; the delays are
# therefore decided on the arrivals read after the sizes and before any
# delay, and no delay goes below another in the same pass. On the closing-2
# layout three passes that read arrivals between delays stacked four
# clkbuf_4 on one branch (g_link[1]'s transmit FIFO leaf) and moved it from
# 3.82 ns to 4.61 ns, past the latest sink. A trial on release-1.1's layout
# let a driver below a delay take one of its own while it still read early
# by the timer's delay of the clkbuf_4 above it, and the clk_ftx tree's
# latest sink went from 3.11 ns to 3.97 ns in one round. The slew bound
# held back 72 steps of the clk_core tree there (the drivers above level 1
# on the paths read had 0.23 to 0.55 ns at their outputs at ss), so a pass
# can delay half a tree at level 4 or 5 and leave its early leaves to the
# next pass. The ECO stage runs one pass on each extraction of the routed
# layout that it repairs.

# Antenna diodes are no sinks: a diode that is not routed yet reads an
# arrival of several ns.
proc ::lpm_balance::is_diode {iterm} {
    return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}

proc ::lpm_balance::branch_sinks {inst} {
    set sinks {}
    set pin [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {![$iterm isInputSignal] || [is_diode $iterm]} continue
        if {[regexp {^clk_(tree|leaf_split)_} [[$iterm getInst] getName]]} {
            lappend sinks {*}[branch_sinks [$iterm getInst]]
        } else {
            lappend sinks [$iterm getName]
        }
    }
    return $sinks
}

# Worst slew at the slow corner over a driver's output pin and the pins that
# it drives, in ns
proc ::lpm_balance::output_slew {inst} {
    set pin [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]
    set output [$inst findITerm $pin]
    set worst 0.0
    foreach iterm [concat [list $output] [[$output getNet] getITerms]] {
        if {$iterm ne $output && (![$iterm isInputSignal] || [is_diode $iterm])} continue
        set timer_pin [get_pins [$iterm getName]]
        set worst [expr {max($worst, [get_property $timer_pin slew_max_rise], [get_property $timer_pin slew_max_fall])}]
    }
    return $worst
}

# The tree's drivers in a branch, its own driver included
proc ::lpm_balance::branch_drivers {inst} {
    set drivers [list $inst]
    set pin [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "Y" : "X"}]
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^clk_(tree|leaf_split)_} [[$iterm getInst] getName]]} {
            lappend drivers {*}[branch_drivers [$iterm getInst]]
        }
    }
    return $drivers
}

proc ::lpm_balance::drivers {tag clock slew_limit} {
    variable sizes
    variable window
    set block [ord::get_db_block]
    set levels [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^clk_tree_${tag}_l(\\d+)_\\d+\$" [$inst getName] -> level]} {
            dict lappend levels $level $inst
        }
    }
    set latest_sink ""
    set latest 0.0
    set earliest ""
    foreach sink [clock_sinks $clock] {
        # The ungated synchronizer sinks are no part of the tree, and the
        # chain pass sets them to the mean after this pass
        if {[string match *_ungated_clk_* [get_full_name [get_nets -of_objects [get_pins $sink]]]]} continue
        set time [arrival $sink]
        if {$latest_sink eq "" || $time > $latest} {
            set latest_sink $sink
            set latest $time
        }
        if {$earliest eq "" || $time < $earliest} {
            set earliest $time
        }
    }
    set target [expr {$latest - $window}]
    set smaller 0
    set refused 0
    set delayed 0
    set too_late 0
    set count 0
    set order {}
    set held [dict create]
    foreach level [lsort -integer -decreasing [dict keys $levels]] {
        foreach inst [dict get $levels $level] {
            set sinks [branch_sinks $inst]
            if {![llength $sinks]} continue
            incr count
            # The latest sink's path keeps its drivers as they are. The
            # database's names escape the brackets that the timer's do not.
            if {[lsearch -exact [lmap sink $sinks { string map {\\ {}} $sink }] $latest_sink] >= 0} continue
            lappend order $level $inst $sinks
        }
    }
    # Sizes, a step at a time on live arrivals
    foreach {level inst sinks} $order {
        set floor [expr {$level == 0 ? 2 : 1}]
        while {1} {
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index <= $floor} break
            if {[tcl::mathfunc::max {*}[lmap sink $sinks { arrival $sink }]] >= $target} break
            set master [$inst getMaster]
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index-1]]
            if {[output_slew $inst] > $slew_limit || [tcl::mathfunc::max {*}[lmap sink $sinks { arrival $sink }]] > $latest} {
                $inst swapMaster $master
                dict set held $inst 1
                incr refused
                break
            }
            incr smaller
        }
    }
    # Delays, on the arrivals read before the first of them. Each sink's
    # expected arrival adds the timer's delay of the clkbuf_4 above it.
    variable expected
    foreach sink [branch_sinks [$block findInst clk_tree_${tag}_root]] {
        dict set expected [string map {\\ {}} $sink] [arrival $sink]
    }
    set times [dict create]
    foreach {level inst sinks} $order {
        dict set times $inst [tcl::mathfunc::max {*}[lmap sink $sinks { arrival $sink }]]
    }
    set below_delay [dict create]
    foreach {level inst sinks} $order {
        if {[dict exists $below_delay $inst]} continue
        if {[dict get $times $inst] >= $target} continue
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        set floor [expr {$level == 0 ? 2 : 1}]
        if {$index < 0 || ($index > $floor && ![dict exists $held $inst])} continue
        # At its smallest size, or held by the slew bound, the driver takes a
        # clkbuf_4 ahead of it
        variable delays
        while {[$block findInst clk_tree_delay_[incr delays]] ne "NULL"} {}
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clk_tree_delay_$delays]
        set delay_net [odb::dbNet_create $block clk_tree_delay_${delays}_net]
        $delay_net setSigType CLOCK
        set input [$inst findITerm A]
        set parent [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $delay_net
        $input connect $delay_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set step [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
        # A delay that would take the branch past the latest sink comes out
        if {[dict get $times $inst] + $step > $latest} {
            $input disconnect
            $input connect $parent
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delay_net
            incr too_late
            continue
        }
        incr delayed
        foreach driver [branch_drivers $inst] {
            dict set below_delay $driver 1
        }
        foreach sink [branch_sinks $inst] {
            dict set expected [string map {\\ {}} $sink] [expr {[dict get $expected [string map {\\ {}} $sink]] + $step}]
        }
    }
    utl::info FLW 996 [format "%s: earliest %.3f ns, latest %.3f ns at %s, of %d drivers ahead of %.3f ns %d size steps down, %d refused over %.2f ns of slew or past the latest, %d delayed by a clkbuf_4 and %d delays refused past the latest" \
        $tag $earliest $latest $latest_sink $count $target $smaller $refused $slew_limit $delayed $too_late]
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
        # taken from the timer's object: the database's name escapes brackets
        set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set nets [$db_net getName] $db_net
    }
    set split 0
    dict for {name net} $nets {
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

# SKEW OVER A BOUND
# Returns how many of the balanced clocks read a spread of sink arrivals at
# the slow corner, over every sink of the clock (the ungated synchronizers
# included), wider than the bound. The ECO stage counts each as a fault, so
# that a round balances again: in release-1.2's run the rounds ended at an
# extraction with no electrical fault and clk_core's spread at 0.636 ns
# against the specification's 0.6 ns, after the second pass had read
# 2.398 to 3.025 ns and left the earliest sink at 2.397 ns.
proc ::lpm_balance::skewed {bound} {
    set count 0
    foreach clock {clk_core clk_ftx hclk} {
        set times [lmap sink [clock_sinks $clock] { arrival $sink }]
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        if {$spread > $bound} {
            utl::info FLW 959 [format "%s: sink arrivals %.3f to %.3f ns at the slow corner, %.3f ns apart against a bound of %.2f ns" \
                $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread $bound]
            incr count
        }
    }
    return $count
}
