# Run from the repository root:
#   openroad -no_init -threads 4 -exit scripts/rc_fit.tcl
# RC_FIT_ODB, RC_FIT_KIT and RC_FIT_OUT override the routed database, the
# folder of SRAM Liberty views and the output file.

# INPUTS
set odb_file [expr {[info exists ::env(RC_FIT_ODB)] ? $::env(RC_FIT_ODB) : "build/lpm_rtb/results/6_final.odb"}]
set out_file [expr {[info exists ::env(RC_FIT_OUT)] ? $::env(RC_FIT_OUT) : "flow/rc_corners.tcl"}]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [list \
    slow $rules_dir/rules.openrcx.sky130A.max.calibre \
    fast $rules_dir/rules.openrcx.sky130A.min.calibre]
set wire_layers {li1 met1 met2 met3 met4 met5}
set via_layers {mcon via via2 via3 via4}

# Layers with less routed wire or fewer vias than this are not fitted
set min_fit_length 1000.0 ;# um
set min_fit_vias 100

foreach {corner rules} $corner_rules {
    if {![file readable $rules]} {
        utl::error FLW 960 "extraction rules $rules not readable"
    }
}
if {![file readable $odb_file]} {
    utl::error FLW 961 "routed database $odb_file not readable"
}

# LIBRARIES
# Only the placement estimate below needs them, to build the timing network
set kit_dir [expr {[info exists ::env(RC_FIT_KIT)] ? $::env(RC_FIT_KIT) : "build/lpm_rtb/kit"}]
set sram_libs [glob -nocomplain $kit_dir/*_TT_1p8V_25C.lib]
if {[llength $sram_libs] == 0} {
    utl::error FLW 969 "no SRAM Liberty in $kit_dir"
}
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
foreach {corner lib} [list slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib] {
    foreach file [concat $lib $sram_libs] {
        read_liberty -corner $corner $file
    }
}

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# CUT RESISTANCES
# Sign-off sets these before every extraction, in ohm per cut
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {name resistance} $cut_resistance {
    [$tech findLayer $name] setResistance $resistance
}

# LAYER INDEX IN route_layer_lengths
set index 0
foreach layer [$tech getLayers] {
    set layer_index([$layer getName]) $index
    set layer_direction([$layer getName]) [$layer getDirection]
    incr index
}
foreach name [concat $wire_layers $via_layers] {
    if {![info exists layer_index($name)]} {
        utl::error FLW 962 "layer $name missing from the technology"
    }
}

# Solves the normal equations (matrix and right side as flat lists, order n)
# by Gaussian elimination with partial pivoting.
proc solve_normal {matrix rhs n} {
    for {set i 0} {$i < $n} {incr i} {
        for {set j 0} {$j < $n} {incr j} {
            set a($i,$j) [lindex $matrix [expr {$i * $n + $j}]]
        }
        set b($i) [lindex $rhs $i]
    }
    for {set k 0} {$k < $n} {incr k} {
        set pivot $k
        for {set i [expr {$k + 1}]} {$i < $n} {incr i} {
            if {abs($a($i,$k)) > abs($a($pivot,$k))} {
                set pivot $i
            }
        }
        if {abs($a($pivot,$k)) < 1e-30} {
            utl::error FLW 963 "singular fit matrix at column $k"
        }
        if {$pivot != $k} {
            for {set j 0} {$j < $n} {incr j} {
                set swap $a($k,$j)
                set a($k,$j) $a($pivot,$j)
                set a($pivot,$j) $swap
            }
            set swap $b($k)
            set b($k) $b($pivot)
            set b($pivot) $swap
        }
        for {set i [expr {$k + 1}]} {$i < $n} {incr i} {
            set factor [expr {$a($i,$k) / $a($k,$k)}]
            for {set j $k} {$j < $n} {incr j} {
                set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}]
            }
            set b($i) [expr {$b($i) - $factor * $b($k)}]
        }
    }
    for {set i [expr {$n - 1}]} {$i >= 0} {incr i -1} {
        set sum $b($i)
        for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
            set sum [expr {$sum - $a($i,$j) * $x($j)}]
        }
        set x($i) [expr {$sum / $a($i,$i)}]
    }
    set result {}
    for {set i 0} {$i < $n} {incr i} {
        lappend result $x($i)
    }
    return $result
}

# Least squares without intercept over rows {value column...}
proc fit_rows {rows n} {
    set matrix [lrepeat [expr {$n * $n}] 0.0]
    set rhs [lrepeat $n 0.0]
    foreach row $rows {
        set value [lindex $row 0]
        set columns [lrange $row 1 end]
        for {set i 0} {$i < $n} {incr i} {
            set ci [lindex $columns $i]
            if {$ci == 0} continue
            lset rhs $i [expr {[lindex $rhs $i] + $ci * $value}]
            for {set j 0} {$j < $n} {incr j} {
                set cj [lindex $columns $j]
                if {$cj == 0} continue
                set k [expr {$i * $n + $j}]
                lset matrix $k [expr {[lindex $matrix $k] + $ci * $cj}]
            }
        }
    }
    return [solve_normal $matrix $rhs $n]
}

# Relative RMS residual, and the fitted sum over the extracted sum
proc fit_error {rows coefficients} {
    set residual 0.0
    set total 0.0
    set predicted_sum 0.0
    set value_sum 0.0
    foreach row $rows {
        set value [lindex $row 0]
        set predicted 0.0
        foreach c [lrange $row 1 end] k $coefficients {
            set predicted [expr {$predicted + $c * $k}]
        }
        set residual [expr {$residual + ($value - $predicted) ** 2}]
        set total [expr {$total + $value ** 2}]
        set predicted_sum [expr {$predicted_sum + $predicted}]
        set value_sum [expr {$value_sum + $value}]
    }
    return [list [expr {sqrt($residual / $total)}] [expr {$predicted_sum / $value_sum}]]
}

# Resistance per um at minimum width from the first RESOVER table of a
# routing level (li1 is Metal 1 in the rules)
proc rules_resistance {rules level} {
    set stream [open $rules r]
    set found 0
    while {[gets $stream line] >= 0} {
        if {[string trim $line] eq "Metal $level RESOVER 0"} {
            set found 1
            break
        }
    }
    if {$found} {
        gets $stream line
        gets $stream line
    }
    close $stream
    if {!$found || [llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
        utl::error FLW 968 "no RESOVER table for Metal $level in $rules"
    }
    # ohm per nm is kohm per um
    return [lindex $line 3]
}

# Technology LEF resistance and capacitance per um at minimum width
proc lef_per_um {layer} {
    set width [expr {double([$layer getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set res [expr {[$layer getResistance] / $width}]
    set cap [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
    return [list $res $cap]
}

# ROUTED LENGTH PER NET
# Lengths in um per wire layer, and via counts per cut layer
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] eq "NULL"} continue
    set lengths [drt::route_layer_lengths [$net getWire]]
    set wires {}
    set total 0.0
    foreach name $wire_layers {
        set length [expr {double([lindex $lengths $layer_index($name)]) / $dbu}]
        lappend wires $length
        set total [expr {$total + $length}]
    }
    if {$total == 0.0} continue
    set vias {}
    foreach name $via_layers {
        lappend vias [lindex $lengths $layer_index($name)]
    }
    lappend nets [list $net [$net getSigType] $wires $vias]
}
utl::info FLW 964 "[llength $nets] routed signal and clock nets"

# Routed length by layer and net type
foreach type {SIGNAL CLOCK} {
    foreach name $wire_layers {
        set routed($type,$name) 0.0
    }
}
foreach item $nets {
    lassign $item net type wires vias
    foreach name $wire_layers length $wires {
        set routed($type,$name) [expr {$routed($type,$name) + $length}]
    }
}
set fitted {}
foreach name $wire_layers {
    if {$routed(SIGNAL,$name) + $routed(CLOCK,$name) >= $min_fit_length} {
        lappend fitted $name
    }
}
foreach name $via_layers {
    set via_count($name) 0
}
foreach item $nets {
    foreach name $via_layers count [lindex $item 3] {
        incr via_count($name) $count
    }
}
set fitted_vias {}
foreach name $via_layers {
    if {$via_count($name) >= $min_fit_vias} {
        lappend fitted_vias $name
    }
}

# EXTRACTION AND FIT PER CORNER
set report {}
foreach {corner rules} $corner_rules {
    extract_parasitics -ext_model_file $rules

    # Capacitance in fF (ground plus coupling), resistance in ohm
    set cap_rows {}
    set res_rows {}
    set total_cap 0.0
    set extracted($corner,SIGNAL) 0.0
    set extracted($corner,CLOCK) 0.0
    foreach item $nets {
        lassign $item net type wires vias
        set columns {}
        foreach name $wire_layers length $wires {
            if {$name in $fitted} {
                lappend columns $length
            }
        }
        set cap [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
        set total_cap [expr {$total_cap + $cap}]
        set extracted($corner,$type) [expr {$extracted($corner,$type) + $cap}]
        lappend cap_rows [concat $cap $columns]

        foreach name $via_layers count $vias {
            if {$name in $fitted_vias} {
                lappend columns $count
            }
        }
        lappend res_rows [concat [$net getTotalResistance] $columns]
    }
    set n_wire [llength $fitted]
    set n_via [llength $fitted_vias]
    set cap_fit [fit_rows $cap_rows $n_wire]
    set res_fit [fit_rows $res_rows [expr {$n_wire + $n_via}]]
    lassign [fit_error $cap_rows $cap_fit] cap_error cap_ratio

    # The fit has no intercept, because the estimate has none, so it falls
    # short of the extracted total by the per-net part (pin access, vias).
    # The capacitances are scaled to restore the total.
    set fit_cap {}
    foreach c $cap_fit {
        lappend fit_cap [expr {$c / $cap_ratio}]
    }
    set cap_fit $fit_cap
    lassign [fit_error $res_rows $res_fit] res_error res_ratio

    # fF/um to pF/um, ohm/um to kohm/um
    foreach name $fitted c [lrange $cap_fit 0 end] r [lrange $res_fit 0 [expr {$n_wire - 1}]] {
        set layer_cap($corner,$name) [expr {$c * 1e-3}]
        set layer_res($corner,$name) [expr {$r * 1e-3}]
    }
    foreach name $fitted_vias r [lrange $res_fit $n_wire end] {
        set via_fit($corner,$name) $r
    }

    # A layer without routed wire takes its resistance from the rules and
    # its capacitance from the nearest fitted layer, scaled by the two
    # layers' technology LEF values at minimum width.
    foreach name $wire_layers {
        set level [[$tech findLayer $name] getRoutingLevel]
        set rules_res($corner,$name) [rules_resistance $rules $level]
        if {$name in $fitted} {
            lappend report [format "%s %s resistance %.5e kohm/um, rules %.5e" \
                $corner $name $layer_res($corner,$name) $rules_res($corner,$name)]
            continue
        }
        set nearest ""
        foreach other $fitted {
            set distance [expr {abs([[$tech findLayer $other] getRoutingLevel] - $level)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        lassign [lef_per_um [$tech findLayer $name]] lef_res lef_cap
        lassign [lef_per_um [$tech findLayer $nearest]] nearest_res nearest_cap
        set layer_cap($corner,$name) [expr {$layer_cap($corner,$nearest) * $lef_cap / $nearest_cap}]
        set layer_res($corner,$name) $rules_res($corner,$name)
        lappend report [format "%s %s not fitted (%.0f um routed), resistance from the rules, capacitance scaled from %s" \
            $corner $name [expr {$routed(SIGNAL,$name) + $routed(CLOCK,$name)}] $nearest]
    }

    lappend report [format "%s extracted %.3f pF over %d nets, capacitance fit residual %.1f%%, scaled by %.4f to the total" \
        $corner [expr {$total_cap * 1e-3}] [llength $nets] [expr {$cap_error * 100}] [expr {1.0 / $cap_ratio}]]
    lappend report [format "%s resistance fit residual %.1f%%, sum %.4f of extracted" \
        $corner [expr {$res_error * 100}] $res_ratio]
    foreach name $fitted_vias {
        lappend report [format "%s %s fitted %.3f ohm per via, cut %.3f ohm" \
            $corner $name $via_fit($corner,$name) [dict get $cut_resistance $name]]
    }

    # WIRE RC FOR PLACEMENT ESTIMATES
    # Each direction takes the fitted layers weighted by the routed length of
    # the net type, because the estimate gives every segment one value.
    foreach type {SIGNAL CLOCK} {
        foreach direction {HORIZONTAL VERTICAL} {
            set length 0.0
            set res 0.0
            set cap 0.0
            foreach name $wire_layers {
                if {$layer_direction($name) ne $direction} continue
                set weight $routed($type,$name)
                set length [expr {$length + $weight}]
                set res [expr {$res + $weight * $layer_res($corner,$name)}]
                set cap [expr {$cap + $weight * $layer_cap($corner,$name)}]
            }
            if {$length == 0.0} {
                utl::error FLW 965 "no routed $type wire in direction $direction"
            }
            set wire_res($corner,$type,$direction) [expr {$res / $length}]
            set wire_cap($corner,$type,$direction) [expr {$cap / $length}]
        }
    }
}

# STEINER TO ROUTED LENGTH
# The placement estimate applies the wire values to Steiner trees, which are
# shorter than the routes that replace them. Each net type's values are
# scaled by the extracted over the estimated capacitance on this database.
foreach {corner rules} $corner_rules {
    foreach type {SIGNAL CLOCK} {
        set_wire_rc -corner $corner -[string tolower $type] \
            -h_resistance $wire_res($corner,$type,HORIZONTAL) -h_capacitance $wire_cap($corner,$type,HORIZONTAL) \
            -v_resistance $wire_res($corner,$type,VERTICAL) -v_capacitance $wire_cap($corner,$type,VERTICAL)
    }
}
estimate_parasitics -placement
set fitted_nets {}
foreach item $nets {
    dict set fitted_nets [[lindex $item 0] getName] [lindex $item 1]
}
foreach {corner rules} $corner_rules {
    set scene [sta::find_scene $corner]
    set estimated(SIGNAL) 0.0
    set estimated(CLOCK) 0.0
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || ![dict exists $fitted_nets [$db_net getName]]} continue
        set type [dict get $fitted_nets [$db_net getName]]
        # farads to fF
        set estimated($type) [expr {$estimated($type) + [$net wire_capacitance $scene max] * 1e15}]
    }
    foreach type {SIGNAL CLOCK} {
        if {$estimated($type) <= 0.0} {
            utl::error FLW 970 "no estimated $type capacitance at $corner"
        }
        set detour($corner,$type) [expr {$extracted($corner,$type) / $estimated($type)}]
        foreach direction {HORIZONTAL VERTICAL} {
            set wire_res($corner,$type,$direction) [expr {$wire_res($corner,$type,$direction) * $detour($corner,$type)}]
            set wire_cap($corner,$type,$direction) [expr {$wire_cap($corner,$type,$direction) * $detour($corner,$type)}]
        }
        lappend report [format "%s %s wire values scaled by %.4f, extracted %.3f pF, estimated %.3f pF" \
            $corner [string tolower $type] $detour($corner,$type) \
            [expr {$extracted($corner,$type) * 1e-3}] [expr {$estimated($type) * 1e-3}]]
    }
}

# ROUTED SHARE BY LAYER
foreach type {SIGNAL CLOCK} {
    set total 0.0
    foreach name $wire_layers {
        set total [expr {$total + $routed($type,$name)}]
    }
    set line "[string tolower $type] routed [format %.0f $total] um:"
    foreach name $wire_layers {
        append line [format " %s %.1f%%" $name [expr {100.0 * $routed($type,$name) / $total}]]
    }
    lappend report $line
}

# OUTPUT
set stream [open $out_file w]
puts $stream "# Generated by scripts/rc_fit.tcl, do not edit."
puts $stream "# Routed database: $odb_file ([llength $nets] signal and clock nets)"
foreach {corner rules} $corner_rules {
    puts $stream "# Corner $corner: OpenRCX with $rules"
}
puts $stream "# Cut resistances (ohm): $cut_resistance"
puts $stream "# Each layer value is a least-squares fit of the extracted net capacitance"
puts $stream "# (ground and coupling, scaled to the extracted total) and resistance to"
puts $stream "# the routed length per layer. The wire values weight the layers by routed"
puts $stream "# length and are scaled from Steiner to routed length on the same database."
foreach line $report {
    puts $stream "#   $line"
}
puts $stream "# Units: pF/um, kohm/um, kohm per via."
foreach {corner rules} $corner_rules {
    puts $stream ""
    puts $stream "# [string toupper $corner] CORNER"
    foreach name $wire_layers {
        puts $stream [format "set_layer_rc -corner %s -layer %s -capacitance %.5e -resistance %.5e" \
            $corner $name $layer_cap($corner,$name) $layer_res($corner,$name)]
    }
    foreach {name resistance} $cut_resistance {
        puts $stream [format "set_layer_rc -corner %s -via %s -resistance %.5e" $corner $name [expr {$resistance * 1e-3}]]
    }
    foreach type {SIGNAL CLOCK} {
        puts $stream [format "set_wire_rc -corner %s -%s -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e" \
            $corner [string tolower $type] \
            $wire_res($corner,$type,HORIZONTAL) $wire_cap($corner,$type,HORIZONTAL) \
            $wire_res($corner,$type,VERTICAL) $wire_cap($corner,$type,VERTICAL)]
    }
}
close $stream

foreach line $report {
    utl::info FLW 966 $line
}
utl::info FLW 967 "wrote $out_file"
