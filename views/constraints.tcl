set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# BLOCK CONSTRAINTS
# Read before the tree counts as built, so that every port budget is written
# against the clock at its port rather than against an internal register pin.
source $::env(VIEWS_SDC)
write_sdc -digits 4 $work/lpm_rtb_$mode.$corner.raw.sdc

# INSERTION DELAY
# The budgets count from the mean arrival at the registers, so that mean is
# the latency that the top balances against.
set ::clock_tree_built 1
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
set latencies {}
foreach clock [lsort $clocks] {
    set latency [mean_clock_arrival $clock]
    if {$latency <= 0.0} {
        error "$mode $corner: no insertion delay measured for $clock"
    }
    lappend latencies $clock $latency
    puts [format "insertion %s %s %-9s %.3f ns" $mode $corner $clock $latency]
}

# SDC COMMANDS
proc read_commands {file} {
    set source [open $file]
    set commands {}
    set command ""
    while {[gets $source line] >= 0} {
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
            continue
        }
        append command $line "\n"
        if {[info complete $command] && ![regexp {\\\n$} $command]} {
            lappend commands [string trimright $command]
            set command ""
        }
    }
    close $source
    if {$command ne ""} {
        error "$file ends inside a command"
    }
    return $commands
}
set commands [read_commands $work/lpm_rtb_$mode.$corner.raw.sdc]

# HAND-OFF SDC
# The top times the block through its Liberty model, so the block's own
# derates stay behind. Clocks are ideal with the measured insertion as their
# network latency, which SDC adds to every port budget of the clock.
set sdc [open $::env(VIEWS_OUT) w]
puts $sdc "current_design lpm_rtb"
foreach command $commands {
    regexp {^(\S+)} $command -> name
    if {$name in {set_timing_derate current_design set_propagated_clock}} {
        continue
    }
    puts $sdc $command
}
puts $sdc ""
puts $sdc "# CLOCK LATENCY"
puts $sdc "# Mean insertion delay to the registers at $corner, measured on the final database"
foreach {clock latency} $latencies {
    puts $sdc [format "set_clock_latency %.3f \[get_clocks %s\]" $latency $clock]
}
close $sdc

# MODEL SDC
# write_timing_model takes no timing derate, so the derates are left out here
# too. The clock ports get no driving cell: a driven clock port adds the
# driver's delay to every arc, and the top drives the pin with its own tree.
if {[info exists ::env(VIEWS_MODEL_SDC)]} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set sdc [open $::env(VIEWS_MODEL_SDC) w]
    puts $sdc "current_design lpm_rtb"
    foreach command $commands {
        regexp {^(\S+)} $command -> name
        if {$name in {set_timing_derate current_design}} {
            continue
        }
        if {$name eq "set_driving_cell" && [regexp {\[get_ports \{(\S+)\}\]$} $command -> port] && $port in $clock_ports} {
            continue
        }
        puts $sdc $command
    }
    puts $sdc "set_propagated_clock \[all_clocks\]"
    close $sdc
}
