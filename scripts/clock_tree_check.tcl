set mode $::env(CLOCK_TREE_MODE)
set corner $::env(CLOCK_TREE_CORNER)
set first_session [expr {![file exists $::env(CLOCK_TREE_REPORT)] || [file size $::env(CLOCK_TREE_REPORT)] == 0}]
set report [open $::env(CLOCK_TREE_REPORT) a]
if {$first_session} {
    puts $report "Database $::env(CLOCK_TREE_DB)."
    puts $report "Arrivals are counted from the clock port at each sink's active edge, with the SDC's derates."
    puts $report "max is the latest late arrival (the insertion delay), min the earliest late one, skew is max - min."
    puts $report "Limits are insertion/skew in ns, the insertion in parentheses where it is printed and not held."
}
set failures 0
proc result {ok line} {
    global failures report
    set line "[expr {$ok ? "PASS" : "FAIL"}] $line"
    puts $line
    puts $report $line
    flush $report
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    global failures report mode corner
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts $report "$verdict clock_tree_check $mode $corner"
    close $report
    puts "$verdict clock_tree_check $mode $corner"
    exit [expr {$failures ? 1 : 0}]
}

# LIMITS
# Insertion is held at the slow corner only and printed at the fast one.
set insertion_limit {clk_core 3.5 clk_ftx 3.5}
set insertion_corner ss_100C_1v60
set skew_limit 0.6

# INPUTS
set db $::env(CLOCK_TREE_DB)
set spef $::env(CLOCK_TREE_SPEF)
puts $report "$mode $corner reads the parasitics in $spef"
set sdc $::env(CLOCK_TREE_SDC)
set libs $::env(CLOCK_TREE_LIBS)
foreach file [list $db $spef $sdc {*}$libs] {
    if {![file readable $file]} {
        result 0 "$mode $corner input $file is missing"
    }
}
if {$failures} {
    finish
}

# DESIGN AND PARASITICS
foreach lib $libs {
    read_liberty $lib
}
read_db $db
read_spef $spef

# CONSTRAINTS
# The SDC places port delays at the mean register arrival, which its helper
# measures only once it is told that the tree is built.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# SPEF ANNOTATION
# A driver without a net, or whose net has no load, has nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set counted 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
        incr counted $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            result 0 "$mode $corner parasitics: unparsed driver $name"
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" || [$net is_power] || [$net is_ground]} {
            continue
        }
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
        if {$loads} {
            lappend unannotated [get_full_name $net]
        }
    } elseif {$line ne ""} {
        result 0 "$mode $corner parasitics: unparsed line '$line'"
    }
}
result [expr {[llength $unannotated] == 0}] [format "%s %s parasitics: %d loaded nets unannotated (%d drivers listed) %s" \
    $mode $corner [llength $unannotated] $counted [lrange $unannotated 0 4]]

# SEARCH
# The path iterators below read the arrivals that a full search leaves behind.
report_worst_slack -max
report_worst_slack -min

# SINK ARRIVALS
# Sinks are the clock pins of flops, latches and macros. Each is read at its
# active edge, early (min) and late (max), with the SDC's derates, and counted
# from the clock's edge at its source port.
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

set clocks {}
set ideal_clocks {}
foreach clock [all_clocks] {
    dict set clocks [get_name $clock] $clock
    if {![$clock is_propagated]} {
        lappend ideal_clocks [get_name $clock]
    }
}
result [expr {[llength $ideal_clocks] == 0}] \
    "$mode $corner clocks not propagated: [llength $ideal_clocks] of [dict size $clocks] $ideal_clocks"

set early {}
set late {}
set ideal {}
set unclocked {}
set unparsed {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set transition [active_transition $pin]
    if {$transition eq ""} {
        lappend unparsed "$name (no active edge)"
        continue
    }
    set reached 0
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
                lappend unparsed "$name ([$path tag])"
                continue
            }
            if {$kind eq "ideal"} {
                dict set ideal $name $clock
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [expr {1e9 * ([$path arrival] - [[dict get $clocks $clock] time $edge])}]
            if {$side eq "min"} {
                if {![dict exists $early $clock $name] || $latency < [dict get $early $clock $name]} {
                    dict set early $clock $name $latency
                }
            } elseif {![dict exists $late $clock $name] || $latency > [dict get $late $clock $name]} {
                dict set late $clock $name $latency
            }
            set reached 1
        }
        $paths finish
    }
    if {!$reached} {
        lappend unclocked $name
    }
}
result [expr {[llength $unparsed] == 0}] "$mode $corner unread sink arrivals: [llength $unparsed] [lrange $unparsed 0 2]"
result [expr {[llength $unclocked] == 0}] "$mode $corner sinks reached by no clock: [llength $unclocked] [lrange $unclocked 0 4]"
result [expr {[dict size $ideal] == 0}] "$mode $corner sinks with an ideal clock: [dict size $ideal] [lrange [dict keys $ideal] 0 4]"

# INSERTION AND SKEW BY CLOCK
# Insertion is the latest late arrival. Skew is the spread of the late
# arrivals in the same clock, so a common path with its derate counts in the
# insertion and in the timing checks but not twice in the skew.
set header [format "     %-5s %-12s %-8s %6s %7s %7s %7s %-11s" mode corner clock sinks min max skew limit]
puts $header
puts $report $header
dict for {clock object} $clocks {
    if {![dict exists $late $clock] || ![dict exists $early $clock]} {
        result 0 [format "%-5s %-12s %-8s %6d %s" $mode $corner $clock 0 "no sinks"]
        continue
    }
    set sinks [dict size [dict merge [dict get $early $clock] [dict get $late $clock]]]
    set latest [lrange [lsort -real -stride 2 -index 1 -decreasing [dict get $late $clock]] 0 1]
    set earliest [lrange [lsort -real -stride 2 -index 1 [dict get $late $clock]] 0 1]
    lassign $latest latest_pin maximum
    lassign $earliest earliest_pin minimum
    set skew [expr {$maximum - $minimum}]
    set ok [expr {$skew <= $skew_limit}]
    set limit [format "-/%.2f" $skew_limit]
    if {[dict exists $insertion_limit $clock]} {
        set limit [format "%.2f/%.2f" [dict get $insertion_limit $clock] $skew_limit]
        if {$corner eq $insertion_corner} {
            set ok [expr {$ok && $maximum <= [dict get $insertion_limit $clock]}]
        } else {
            set limit [format "(%.2f)/%.2f" [dict get $insertion_limit $clock] $skew_limit]
        }
    }
    result $ok [format "%-5s %-12s %-8s %6d %7.3f %7.3f %7.3f %-11s latest %s earliest %s" \
        $mode $corner $clock $sinks $minimum $maximum $skew $limit $latest_pin $earliest_pin]
}

finish
