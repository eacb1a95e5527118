set corner $::env(VIEWS_CORNER)
set lib $::env(VIEWS_LIB)

# One corner alone: with several loaded, every arc takes the slowest corner's
# figure, which hides hold at the top.
foreach cells $::env(VIEWS_LIBS) {
    read_liberty $cells
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# OUTPUT ARCS
# write_timing_model drives the external load with the last cell's own table
# and leaves out the wire from that cell to the port, which at ss made
# clock-to-output up to 0.84 ns fast (seq_asleep, whose buffer sits 1.9 mm
# from its pin). Each rising_edge table of an output is therefore shifted by
# what the database gives more than the table at the SDC's load of the port:
# the latest arrival and its slew at the port, from the clock at its own port.
# Tables at other loads keep the slope of the driving cell.
# The arrivals are taken before the model is written, because the ports'
# figures change after write_timing_model has run in the session.
set port_clocks {}
set port_loads {}
set source [open $::env(VIEWS_MODEL_SDC)]
while {[gets $source line] >= 0} {
    if {[regexp {^set_output_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
        dict set port_clocks $port $clock
    } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        dict set port_loads $port $load
    }
}
close $source
if {![dict size $port_clocks]} {
    error "$::env(VIEWS_MODEL_SDC): no output delays read"
}

proc port_arrival {port clock transition} {
    sta::redirect_string_begin
    report_checks -path_delay max -${transition}_to [get_ports $port] -group_path_count 4 -format json
    set json [sta::redirect_string_end]
    set found {}
    foreach entry [regexp -all -inline -lineanchor {^\{$.*?^\}} $json] {
        if {![regexp {"type": "output_delay"} $entry]
            || ![regexp "\"source_clock\": \"$clock\"" $entry]
            || ![regexp {"source_clock_edge": "rise"} $entry]} {
            continue
        }
        if {![regexp {"data_arrival_time": ([-0-9.e+]+)} $entry -> arrival]
            || ![regexp {"slew": ([-0-9.e+]+)\s*\}\s*\]\s*,\s*"target_clock"} $entry -> slew]} {
            error "unparsed report of $port: [string range $entry 0 300]"
        }
        set arrival [expr {$arrival * 1e9}]
        if {$found eq "" || $arrival > [lindex $found 0]} {
            set found [list $arrival [expr {$slew * 1e9}]]
        }
    }
    return $found
}

dict for {port clock} $port_clocks {
    set_output_delay 0.0 -clock $clock [get_ports $port]
}
set measured {}
dict for {port clock} $port_clocks {
    foreach transition {rise fall} {
        set found [port_arrival $port $clock $transition]
        if {$found ne ""} {
            lassign $found delay slew
            dict set measured $port cell_$transition $delay
            dict set measured $port ${transition}_transition $slew
        }
    }
}

# MODEL
# The block's output delays go back before the model is written.
read_sdc $::env(VIEWS_MODEL_SDC)
write_timing_model -library_name lpm_rtb_$corner -cell_name lpm_rtb $lib.raw

set source [open $lib.raw]
set lines [split [read $source] "\n"]
close $source

proc interpolate {index values at} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $at > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

set report [open $::env(VIEWS_SHIFTS) w]
set written {}
set pin ""
set direction ""
set arc_type ""
set table ""
set shifted 0
set arcs {}
foreach line $lines {
    set text [string trim $line]
    if {[regexp {^pin\("([^"]+)"\)} $text -> pin]} {
        set direction ""
    } elseif {[regexp {^direction : (\w+);} $text -> direction]} {
    } elseif {[regexp {^related_pin : "([^"]+)";} $text -> related]} {
    } elseif {[regexp {^timing_type : (\w+);} $text -> arc_type]} {
    } elseif {[regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\(} $text -> table]} {
    } elseif {[regexp {^index_1\("([^"]+)"\);} $text -> numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
    } elseif {$direction eq "output" && $arc_type eq "rising_edge" && [regexp {^(\s*)values\("([^"]+)"\);} $line -> indent numbers]} {
        if {![dict exists $port_clocks $pin] || [dict get $port_clocks $pin] ne $related
            || ![dict exists $measured $pin $table] || ![dict exists $port_loads $pin]} {
            error "$lib.raw: no database figure for the $table of $pin from $related"
        }
        set values [split [string map {" " ""} $numbers] ,]
        set load [dict get $port_loads $pin]
        set shift [expr {[dict get $measured $pin $table] - [interpolate $index $values $load]}]
        puts $report [format "%-16s %-16s at %.4f pF  database %7.3f  shift %+.3f ns" $pin $table $load [dict get $measured $pin $table] $shift]
        set values [lmap value $values {format %.5f [expr {max($value + $shift, 0.001)}]}]
        set line "${indent}values(\"[join $values ,]\");"
        dict set arcs $pin 1
        incr shifted
    }
    lappend written $line
}
close $report
if {$shifted != 4 * [dict size $arcs] || ![dict size $arcs]} {
    error "$lib.raw: $shifted output tables shifted for [dict size $arcs] ports"
}
puts "output arcs shifted to the database: [dict size $arcs] ports"
set raw [open $lib.raw w]
puts -nonewline $raw [join $written "\n"]
close $raw

# SUPPLY PINS
# write_timing_model gives VPWR and VGND as signal inputs. They are written as
# pg_pin groups with a voltage map instead, so that the top connects them as
# supplies and no tool takes them for undriven inputs.
set source [open $lib.raw]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "$lib.raw has no nom_voltage"
}
set supplies [list VPWR primary_power $voltage VGND primary_ground 0.0]
set map ""
foreach {name type level} $supplies {
    append map "  voltage_map ($name, $level);\n"
}
if {![regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$map" text]} {
    error "$lib.raw: voltage map not placed"
}
foreach {name type level} $supplies {
    set pin "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
    set pg "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
    set at [string first $pin $text]
    if {$at < 0} {
        error "$lib.raw: supply pin $name is not in the form written by write_timing_model"
    }
    set text [string replace $text $at [expr {$at + [string length $pin] - 1}] $pg]
}
set model [open $lib w]
puts -nonewline $model $text
close $model
file delete $lib.raw
