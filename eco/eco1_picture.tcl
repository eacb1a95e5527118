read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
source eco/eco1_procs.tcl

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
    return "[microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]"
}

# NEW CELLS AND WINDOW
# The ECO's own name rule finds them. A database without them is not the
# ECO's, and no picture is drawn of it.
set new_cells [eco1_new_cells]
if {[llength $new_cells] == 0} {
    error "eco1_picture: $::env(PICTURE_DB) has no cell named eco1_* and none of the ECO's registers"
}
set new [dict create]
set edges {xMin {} yMin {} xMax {} yMax {}}
foreach inst $new_cells {
    dict set new [$inst getName] 1
    foreach edge {xMin yMin xMax yMax} {
        dict lappend edges $edge [[$inst getBBox] $edge]
    }
}
set die [$block getDieArea]
set margin [expr {int(60 * $dbu)}]
set left [expr {max([$die xMin], [tcl::mathfunc::min {*}[dict get $edges xMin]] - $margin)}]
set bottom [expr {max([$die yMin], [tcl::mathfunc::min {*}[dict get $edges yMin]] - $margin)}]
set right [expr {min([$die xMax], [tcl::mathfunc::max {*}[dict get $edges xMax]] + $margin)}]
set top [expr {min([$die yMax], [tcl::mathfunc::max {*}[dict get $edges yMax]] + $margin)}]

set out [open $::env(PICTURE_DUMP) w]

# OUTLINES AND MACROS
puts $out "design [$block getName]"
puts $out "die [box $die]"
puts $out "core [box [$block getCoreArea]]"
puts $out "window [microns $left] [microns $bottom] [microns $right] [microns $top]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [$inst getName] [[$inst getMaster] getName] [box [$inst getBBox]]"
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        puts $out "layer [$layer getName] [format %.3f [expr {double([$layer getPitch]) / $dbu}]]"
    }
}

# CELLS IN THE WINDOW
# A cell is in the window when its centre is. Fill, decap and tap cells are
# left out, as in the layout picture.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    if {[regexp {__(fill|decap|tapvpwrvgnd|tap)_} [$master getName]]} {
        continue
    }
    set rect [$inst getBBox]
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
        continue
    }
    if {[dict exists $new [$inst getName]]} {
        set kind new
    } elseif {[string match u_regs.* [$inst getName]]} {
        set kind regs
    } else {
        set kind other
    }
    puts $out "cell $kind [box $rect]"
}

# WIRES OF THE NETS ON NEW CELLS
# Every signal net on a new cell, clock and reset included. Each segment is
# clipped to the window, since the clock and reset nets reach far beyond it.
set nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] $net
    }
}

set decoder [odb::dbWireDecoder]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set routed 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $path_ops} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$op in $point_ops} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $point ne $previous} {
                lassign $previous ax ay
                lassign $point bx by
                set sx0 [expr {max(min($ax, $bx), $left)}]
                set sy0 [expr {max(min($ay, $by), $bottom)}]
                set sx1 [expr {min(max($ax, $bx), $right)}]
                set sy1 [expr {min(max($ay, $by), $top)}]
                if {$sx0 <= $sx1 && $sy0 <= $sy1 && ($sx1 - $sx0) + ($sy1 - $sy0) > 0} {
                    puts $out "segment $layer [microns $sx0] [microns $sy0] [microns $sx1] [microns $sy1]"
                }
            }
            set previous $point
        } elseif {$op in $via_ops} {
            set layer [[$decoder getLayer] getName]
        }
    }
}
puts $out "new_nets [dict size $nets] $routed"
puts $out end
close $out
