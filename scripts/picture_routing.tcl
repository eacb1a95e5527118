read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set tile $::env(PICTURE_TILE)
set tile_dbu [expr {int($tile * $dbu)}]
set out [open $::env(PICTURE_DUMP) w]

proc box {rect} {
    set values {}
    foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        lappend values [format %.3f [expr {double($value) / $::dbu}]]
    }
    return [join $values]
}

# OUTLINES AND MACROS
puts $out "design [$block getName]"
puts $out "die [box [$block getDieArea]]"
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $out "macro [$inst getName] [[$inst getMaster] getName] [box [$inst getBBox]]"
    }
}
set columns [expr {int(ceil(double([$die xMax] - [$die xMin]) / $tile_dbu))}]
set rows [expr {int(ceil(double([$die yMax] - [$die yMin]) / $tile_dbu))}]
puts $out "tile $tile $columns $rows"
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        puts $out "layer [$layer getName] [format %.3f [expr {double([$layer getPitch]) / $dbu}]]"
    }
}

# WIRE LENGTH PER TILE
# A segment is split at tile edges, so each tile gets the part that lies in
# it. Special (power) wires are not decoded.
array set length {}
proc add {layer x0 y0 x1 y1} {
    global length tile_dbu die
    if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
    if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
    set horizontal [expr {$y0 == $y1}]
    set from [expr {$horizontal ? $x0 : $y0}]
    set to [expr {$horizontal ? $x1 : $y1}]
    set origin [expr {$horizontal ? [$die xMin] : [$die yMin]}]
    set fixed [expr {(($horizontal ? $y0 : $x0) - ($horizontal ? [$die yMin] : [$die xMin])) / $tile_dbu}]
    while {$from < $to} {
        set index [expr {($from - $origin) / $tile_dbu}]
        set edge [expr {min($to, $origin + ($index + 1) * $tile_dbu)}]
        set key [expr {$horizontal ? "$layer,$index,$fixed" : "$layer,$fixed,$index"}]
        if {![info exists length($key)]} {
            set length($key) 0
        }
        incr length($key) [expr {$edge - $from}]
        set from $edge
    }
}

set decoder [odb::dbWireDecoder]
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_ops [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set routed 0
set segments 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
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
                lassign $previous x0 y0
                lassign $point x1 y1
                if {$x0 != $x1 && $y0 != $y1} {
                    error "picture_routing: diagonal segment on [$net getName]"
                }
                add $layer $x0 $y0 $x1 $y1
                incr segments
            }
            set previous $point
        } elseif {$op in $via_ops} {
            set layer [[$decoder getLayer] getName]
        }
    }
}
if {$routed == 0} {
    error "picture_routing: $::env(PICTURE_DB) has no signal wires"
}
puts $out "routed_nets $routed"
puts $out "segments $segments"
foreach key [lsort -dictionary [array names length]] {
    lassign [split $key ,] layer column row
    puts $out [format "wire %s %d %d %.3f" $layer $column $row [expr {double($length($key)) / $dbu}]]
}
puts $out end
close $out
