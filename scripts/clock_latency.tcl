set corner $::env(LATENCY_CORNER)
set db $::env(LATENCY_DB)
set spef $::env(LATENCY_SPEF)
set sdc $::env(LATENCY_SDC)
set libs $::env(LATENCY_LIBS)
set table_file $::env(LATENCY_TABLE)

proc stop {message} {
    global corner
    puts "FAIL clock_latency $corner: $message"
    exit 1
}

# INPUTS
foreach file [list $db $spef $sdc {*}$libs] {
    if {![file readable $file]} {
        stop "input $file is missing"
    }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $db
read_spef $spef

# The SDC places its port delays at the mean register arrival, which its
# helper measures only once it is told that the tree is built.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# SPEF ANNOTATION
# A driver without a net, or whose net has no load, has nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    if {$line eq "" || [regexp {^Found \d+ (?:partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        stop "unparsed annotation line '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        stop "unannotated driver $name is not a pin"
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
}
if {[llength $unannotated]} {
    stop "[llength $unannotated] loaded nets have no parasitics in $spef, [lrange $unannotated 0 4]"
}

# SEARCH
report_worst_slack -max
report_worst_slack -min

# SINK ARRIVALS
# Each clock pin is read at its active edge, early (min) and late (max), with
# the SDC's derates, and counted from the clock's edge at its port.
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

# {clock {min seconds max seconds}} at one pin and transition
proc arrivals {pin transition} {
    set found {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                $paths finish
                stop "unparsed clock arrival at [get_full_name $pin]: [$path tag]"
            }
            set latency [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            if {![dict exists $found $clock $side]
                || ($side eq "min" && $latency < [dict get $found $clock $side])
                || ($side eq "max" && $latency > [dict get $found $clock $side])} {
                dict set found $clock $side $latency
            }
        }
        $paths finish
    }
    return $found
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# The mean takes the midpoint of each register's early and late arrival,
# which is the figure that the hand-off SDC gives as set_clock_latency. The
# latest is the latest late arrival, so it carries the 5% derate.
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set transition [active_transition $pin]
    if {$transition eq ""} {
        stop "no active edge at $name"
    }
    set found [arrivals $pin $transition]
    if {![dict size $found]} {
        stop "no propagated clock reaches $name"
    }
    set kind registers
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        set kind macros
    }
    dict for {clock times} $found {
        if {![dict exists $times min] || ![dict exists $times max]} {
            stop "$name has no early or no late arrival of $clock"
        }
        dict lappend $kind $clock [list $name [dict get $times min] [dict get $times max]]
    }
}

# ROOT GATES
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ *sdlclkp*"] {
    set gclk [get_pins -of_objects $cell -filter "direction==output"]
    foreach {clock times} [arrivals $gclk rise] {
        lappend gates [list [get_full_name $cell] $clock [dict get $times max]]
    }
}

# TABLE
proc summary {clock sinks} {
    set sum 0.0
    set latest ""
    foreach sink $sinks {
        lassign $sink name early late
        set sum [expr {$sum + ($early + $late) / 2.0}]
        if {$latest eq "" || $late > [lindex $latest 1]} {
            set latest [list $name $late]
        }
    }
    return [list [llength $sinks] [expr {1e9 * $sum / [llength $sinks]}] [expr {1e9 * [lindex $latest 1]}] [lindex $latest 0]]
}

set rule "============================  =====  =========  ===========  ============================================="
set lines [list $corner [string repeat - [string length $corner]] ""]
lappend lines "Database ``$db``, parasitics ``$spef``, constraints ``$sdc``." ""
lappend lines $rule
lappend lines [format "%-28s  %5s  %9s  %11s  %s" clock sinks "mean (ns)" "latest (ns)" "latest sink"]
lappend lines $rule
foreach clock [lsort [dict keys $registers]] {
    lassign [summary $clock [dict get $registers $clock]] count mean latest where
    lappend lines [format "%-28s  %5d  %9.3f  %11.3f  %s" $clock $count $mean $latest $where]
}
foreach clock [lsort [dict keys $macros]] {
    lassign [summary $clock [dict get $macros $clock]] count mean latest where
    lappend lines [format "%-28s  %5d  %9.3f  %11.3f  %s" "$clock, SRAM clock pins" $count $mean $latest $where]
}
lappend lines $rule ""
if {![dict size $registers]} {
    stop "no register clock pin found"
}

lappend lines "Root gates, latest late arrival at the gated output:" ""
foreach gate [lsort -index 0 $gates] {
    lassign $gate name clock late
    lappend lines [format "- ``%s`` on %s: %.3f ns" $name $clock [expr {1e9 * $late}]]
}
if {![llength $gates]} {
    stop "no root gate found"
}
lappend lines ""

set table [open $table_file w]
puts $table [join $lines "\n"]
close $table
puts [join $lines "\n"]
puts "PASS clock_latency $corner"
