set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_LIB)
set report [open $::env(VIEWS_REPORT) w]
set failures 0
proc result {ok line} {
    global failures report
    set line "[expr {$ok ? "PASS" : "FAIL"}] $line"
    puts $line
    puts $report $line
    if {!$ok} {
        incr failures
    }
}

# TOLERANCE
# write_timing_model's setup figures came within 45 ps of the database's
# (seq_wake at ff), so 50 ps or 2% is allowed.
set tolerance_ns 0.050
set tolerance_share 0.02
set load_pf 0.010

# PORTS BY CLOCK
#   clock     inputs                                    outputs
set samples {
    clk_core  {pkt_valid pkt_data[0] pkt_data[63]}      {pkt_ready pkt_space[7]}
    clk_ftx   {}                                        {ftx0_data[0] ftx1_data[39]}
    clk_bcr0  {bcr0_sym[0] bcr0_sym[9]}                 {}
    clk_bcr1  {bcr1_sym[0] bcr1_sym[9]}                 {}
    hclk      {hsel haddr[11] hwdata[0] hready}         {hreadyout hrdata[31] irq}
    clk_aon   {seq_wake}                                {seq_asleep seq_lane_en[1]}
}

# MODEL FIGURES
# setup: the larger of rise_constraint and fall_constraint of setup_rising.
# clock-to-output: the larger of cell_rise and cell_fall of rising_edge at
# the SDC's output load.
proc interpolate {index values at} {
    if {[llength $index] != [llength $values]} {
        error "index and values differ in length"
    }
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $at > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

set figures {}
set source [open $model]
set pin ""
set arc {}
set table ""
while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {[regexp {^timing\(\)} $line]} {
        set arc [dict create related "" type ""]
    } elseif {[regexp {^related_pin : "([^"]+)";} $line -> related]} {
        dict set arc related $related
    } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
        dict set arc type $type
    } elseif {[regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
        set index {}
    } elseif {$table ne "" && [regexp {^index_1\("([^"]+)"\);} $line -> numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
    } elseif {$table ne "" && [regexp {^values\("([^"]+)"\);} $line -> numbers]} {
        if {[string first "\", \"" $line] >= 0} {
            error "$model: two-dimensional table at $pin"
        }
        set values [split [string map {" " ""} $numbers] ,]
        set type [dict get $arc type]
        set key [list $pin [dict get $arc related] $type]
        if {$type in {setup_rising rising_edge}} {
            set value [expr {$type eq "rising_edge" ? [interpolate $index $values $load_pf] : [lindex $values 0]}]
            if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
                dict set figures $key $value
            }
        }
        set table ""
    }
}
close $source
if {![dict size $figures]} {
    result 0 "$corner: no setup_rising or rising_edge arc read from $model"
}

# DATABASE
foreach cells $::env(VIEWS_LIBS) {
    read_liberty $cells
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The model is nominal and sees an undriven clock pin, so the block's SDC is
# read here with the clock ports left undriven and without its derates.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            lappend clock_ports [get_full_name $port]
        }
    }
    set driven {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend driven $port
        }
    }
    if {[llength $driven]} {
        block_set_driving_cell {*}[lrange $args 0 end-1] $driven
    }
}
source $::env(VIEWS_SDC)
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
unset_timing_derate
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.0 [all_clocks]

# Each sampled port is timed alone against its clock's edge at the port, and
# the worst path that both starts and ends on that clock is taken.
proc worst_path {direction port clock} {
    sta::redirect_string_begin
    report_checks -path_delay max -$direction [get_ports $port] -group_path_count 4 -format json
    set json [sta::redirect_string_end]
    set worst {}
    foreach entry [lrange [regexp -all -inline -lineanchor {^\{$.*?^\}} $json] 0 end] {
        if {![regexp {"type": "(\w+)"} $entry -> type]} {
            error "unparsed path in the report of $port: [string range $entry 0 300]"
        }
        if {$type ni {check output_delay}} {
            continue
        }
        set fields {}
        foreach field {source_clock target_clock source_clock_edge target_clock_edge data_arrival_time required_time slack} {
            if {[regexp "\"$field\": \"?(\[^\",\n\]+)" $entry -> value]} {
                dict set fields $field $value
            }
        }
        if {[dict size $fields] != 7} {
            error "unparsed path in the report of $port: [string range $entry 0 300]"
        }
        if {[dict get $fields source_clock] ne $clock || [dict get $fields target_clock] ne $clock} {
            continue
        }
        if {$worst eq "" || [dict get $fields slack] < [dict get $worst slack]} {
            set worst $fields
        }
    }
    if {$worst eq ""} {
        error "no path of $clock in the report of $port"
    }
    return $worst
}

proc compare {port clock kind model measured} {
    global corner tolerance_ns tolerance_share
    set difference [expr {$model - $measured}]
    set limit [expr {max($tolerance_ns, $tolerance_share * abs($measured))}]
    result [expr {abs($difference) <= $limit}] [format "%s %-9s %-5s %-14s model %7.3f  database %7.3f  difference %+.3f (limit %.3f) ns" \
        $corner $clock $kind $port $model $measured $difference $limit]
}

foreach {clock inputs outputs} $samples {
    set period [get_property [get_clocks $clock] period]
    foreach port $inputs {
        set_input_delay 0.0 -clock $clock [get_ports $port]
        set path [worst_path from $port $clock]
        if {[dict get $path source_clock_edge] ne "rise" || [dict get $path target_clock_edge] ne "rise"} {
            result 0 "$corner $clock setup $port: worst path is not rise to rise on $clock ($path)"
            continue
        }
        set measured [expr {([dict get $path data_arrival_time] - [dict get $path required_time]) * 1e9 + $period}]
        set key [list $port $clock setup_rising]
        if {![dict exists $figures $key]} {
            result 0 "$corner $clock setup $port: no setup_rising arc in the model"
            continue
        }
        compare $port $clock setup [dict get $figures $key] $measured
    }
    foreach port $outputs {
        set_output_delay 0.0 -clock $clock [get_ports $port]
        set path [worst_path to $port $clock]
        if {[dict get $path source_clock_edge] ne "rise"} {
            result 0 "$corner $clock clock-to-output $port: worst path is not launched by the rise of $clock ($path)"
            continue
        }
        set measured [expr {[dict get $path data_arrival_time] * 1e9}]
        set key [list $port $clock rising_edge]
        if {![dict exists $figures $key]} {
            result 0 "$corner $clock clock-to-output $port: no rising_edge arc in the model"
            continue
        }
        compare $port $clock c2o [dict get $figures $key] $measured
    }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts $report "$verdict check-views-liberty $corner"
close $report
puts "$verdict check-views-liberty $corner"
exit [expr {$failures ? 1 : 0}]
