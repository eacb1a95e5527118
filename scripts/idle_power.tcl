set window $::env(IDLE_POWER_WINDOW)
set folder $::env(IDLE_POWER_DIR)
set report [open $::env(IDLE_POWER_REPORT) a]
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
    global failures report window
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts $report "$verdict idle_power $window"
    close $report
    puts "$verdict idle_power $window"
    exit [expr {$failures ? 1 : 0}]
}

# LIMITS
set idle_limit_pct 15.0
set annotated_limit_pct 99.0

# INPUTS
set db $::env(IDLE_POWER_DB)
set spef $::env(IDLE_POWER_SPEF)
set sdc $::env(IDLE_POWER_SDC)
set libs $::env(IDLE_POWER_LIBS)
set vcd $::env(IDLE_POWER_VCD)
set scope_file $::env(IDLE_POWER_SCOPE)
set inputs [list $db $spef $sdc $vcd $scope_file {*}$libs]
if {$window eq "idle"} {
    lappend inputs $folder/load.figures
}
foreach file $inputs {
    if {![file readable $file]} {
        result 0 "$window input $file is missing"
    }
}
if {$failures} {
    finish
}
puts $report "     $window: database $db, parasitics $spef, activity $vcd"

# DESIGN, PARASITICS AND CONSTRAINTS
foreach lib $libs {
    read_liberty $lib
}
read_db $db
read_spef $spef
# The SDC's port delays follow the built tree
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# SPEF ANNOTATION
# A driver without a net, or whose net has no load, has nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (?:partially )?unannotated drivers\.$} $line]} {
        continue
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            result 0 "$window parasitics: unparsed driver $name"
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
        result 0 "$window parasitics: unparsed line '$line'"
    }
}
result [expr {[llength $unannotated] == 0}] \
    "$window parasitics: [llength $unannotated] loaded nets unannotated [lrange $unannotated 0 4]"

# ACTIVITY
# The scope file gives the instance path of lpm_rtb in the simulation. The VCD
# must hold the ports of every cell instance, because read_vcd annotates pins
# and reads nothing from a net alone.
set scope_channel [open $scope_file]
set scope [string map {. /} [string trim [read $scope_channel]]]
close $scope_channel
read_vcd -scope $scope $vcd

# ANNOTATED PINS AND NETS
# Pins are counted on signal nets only, since an output left open has no
# activity to take, and antenna diodes are left out. A net counts as annotated when its driver takes its
# activity from the VCD.
with_output_to_variable activity { report_activity_annotation -report_annotated }
set origins {}
set from_vcd {}
foreach line [split $activity "\n"] {
    if {[regexp {^(\w+) +(\d+)$} $line -> origin count]} {
        dict incr origins $origin $count
    } elseif {[regexp {^  (\w+) (\S+)$} $line -> origin name]} {
        if {$origin eq "vcd"} {
            dict set from_vcd $name 1
        }
    } elseif {$line ne "" && $line ne "Annotated pins:"} {
        result 0 "$window activity: unparsed line '$line'"
    }
}
if {![dict exists $origins vcd] || [dict get $origins vcd] != [dict size $from_vcd]} {
    result 0 "$window activity: [dict size $from_vcd] pins listed from the VCD against the count $origins"
}
# Antenna diodes have no function, so no model pin of theirs is in the VCD,
# and they draw no internal power.
set diodes {}
foreach cell [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__diode_*" *] {
    dict set diodes [get_full_name $cell] 1
}
set pins 0
set pins_vcd 0
set nets 0
set nets_vcd 0
foreach net [get_nets *] {
    # A supply net's ports are not ports to the timer and crash its filter
    if {[$net is_power] || [$net is_ground]} {
        continue
    }
    set counted [get_ports -quiet -of_objects $net]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![dict exists $diodes [get_full_name [get_cells -of_objects $pin]]]} {
            lappend counted $pin
        }
    }
    foreach pin $counted {
        incr pins
        if {[dict exists $from_vcd [get_full_name $pin]]} {
            incr pins_vcd
        }
    }
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
        [get_ports -quiet -of_objects $net -filter "direction==input"]]
    if {![llength $drivers]} {
        continue
    }
    incr nets
    foreach driver $drivers {
        if {[dict exists $from_vcd [get_full_name $driver]]} {
            incr nets_vcd
            break
        }
    }
}
set pins_pct [expr {$pins ? 100.0 * $pins_vcd / $pins : 0.0}]
set nets_pct [expr {$nets ? 100.0 * $nets_vcd / $nets : 0.0}]
result [expr {$pins_pct >= $annotated_limit_pct && $nets_pct >= $annotated_limit_pct}] [format \
    "%s annotated from %s: nets %d of %d (%.1f%%), pins on them %d of %d (%.1f%%), limit %.0f%% each" \
    $window [file tail $vcd] $nets_vcd $nets $nets_pct $pins_vcd $pins $pins_pct $annotated_limit_pct]

# A clock pin left to the SDC would run at its full rate, which is what the
# idle window must not assume, so every one must come from the VCD.
set clock_pins 0
set clock_pins_missing {}
foreach pin [all_registers -clock_pins] {
    incr clock_pins
    if {![dict exists $from_vcd [get_full_name $pin]]} {
        lappend clock_pins_missing [get_full_name $pin]
    }
}
result [expr {$clock_pins > 0 && [llength $clock_pins_missing] == 0}] [format \
    "%s register and macro clock pins from the VCD: %d of %d %s" $window \
    [expr {$clock_pins - [llength $clock_pins_missing]}] $clock_pins [lrange $clock_pins_missing 0 2]]

# POWER BY GROUP
# design_power gives internal, switching, leakage and total for the design
# and then for the sequential, combinational, clock, macro and pad groups.
set values [sta::design_power [sta::cmd_scene]]
if {[llength $values] != 24} {
    result 0 "$window power: [llength $values] figures from design_power, 24 expected"
    finish
}
foreach group {design sequential combinational clock macro pad} first {0 4 8 12 16 20} {
    dict set power $group [lrange $values $first [expr {$first + 3}]]
}
set cells {0.0 0.0 0.0 0.0}
foreach group {sequential combinational clock} {
    set cells [lmap sum $cells value [dict get $power $group] { expr {$sum + $value} }]
}
set sum [lmap cell $cells macro [dict get $power macro] pad [dict get $power pad] { expr {$cell + $macro + $pad} }]
foreach part $sum whole [dict get $power design] {
    if {abs($part - $whole) > 1e-3 * abs($whole) + 1e-12} {
        result 0 "$window power: the groups add up to $sum, not [dict get $power design]"
        finish
    }
}
lassign [lmap value $cells { expr {1e3 * $value} }] internal switching leakage total
lassign [lmap value [dict get $power macro] { expr {1e3 * $value} }] macro_internal macro_switching macro_leakage macro_total
set line [format "%-5s standard cells %8.3f mW (internal %.3f, switching %.3f, leakage %.6f), macros %.3f mW" \
    $window $total $internal $switching $leakage $macro_total]
puts $line
puts $report "     $line"
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
report_power
report_power -instances $macros

set figures [open $folder/$window.figures w]
puts $figures [list total $total internal $internal switching $switching leakage $leakage macro $macro_total \
    nets_pct $nets_pct pins_pct $pins_pct]
close $figures

# IDLE AGAINST FULL LOAD
if {$window eq "idle"} {
    set load_channel [open $folder/load.figures]
    set load [read $load_channel]
    close $load_channel
    set load_total [dict get $load total]
    set ratio [expr {$load_total > 0.0 ? 100.0 * $total / $load_total : 1e9}]
    result [expr {$ratio <= $idle_limit_pct}] [format "idle standard-cell power %.3f mW is %.2f%% of full load %.3f mW, limit %.0f%%" \
        $total $ratio $load_total $idle_limit_pct]
}

finish
