read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile $::env(PICTURE_TILE)
set out [open $::env(PICTURE_DUMP) w]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box {rect} {
    return "[microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]"
}

proc center {inst} {
    set rect [$inst getBBox]
    return "[microns [expr {([$rect xMin] + [$rect xMax]) / 2}]] [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]"
}

# Pin shapes where the load has them, the cell centre otherwise
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
        return "[microns $x] [microns $y]"
    }
    return [center [$iterm getInst]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# OUTLINES AND MACROS
puts $out "design [$block getName]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        puts $out "macro [$inst getName] [[$inst getMaster] getName] [box [$inst getBBox]]"
    }
}

# CELL AREA PER TILE
# Fill, decap and tap cells are left out, because after filling they cover
# every free site and the map would read full everywhere.
set core [$block getCoreArea]
set tile_dbu [expr {int($tile * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile_dbu))}]
set rows [expr {int(ceil(double([$core dy]) / $tile_dbu))}]
array set area {}
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    if {[regexp {__(fill|decap|tapvpwrvgnd|tap)_} [$master getName]]} {
        continue
    }
    set rect [$inst getBBox]
    set column [expr {(([$rect xMin] + [$rect xMax]) / 2 - [$core xMin]) / $tile_dbu}]
    set row [expr {(([$rect yMin] + [$rect yMax]) / 2 - [$core yMin]) / $tile_dbu}]
    set key $column,$row
    if {![info exists area($key)]} {
        set area($key) 0.0
    }
    set area($key) [expr {$area($key) + double([$rect getDX]) * [$rect getDY]}]
    incr counted
}

# Free area is the tile inside the core less the macros on it. Tiles that are
# almost all macro are skipped, since a sliver of rows would read as full.
puts $out "tile $tile $columns $rows"
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {[$core xMin] + $column * $tile_dbu}]
        set y0 [expr {[$core yMin] + $row * $tile_dbu}]
        set x1 [expr {min($x0 + $tile_dbu, [$core xMax])}]
        set y1 [expr {min($y0 + $tile_dbu, [$core yMax])}]
        set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $macros {
            set rect [$macro getBBox]
            set dx [expr {min($x1, [$rect xMax]) - max($x0, [$rect xMin])}]
            set dy [expr {min($y1, [$rect yMax]) - max($y0, [$rect yMin])}]
            if {$dx > 0 && $dy > 0} {
                set free [expr {$free - double($dx) * $dy}]
            }
        }
        if {$free < 0.1 * $tile_dbu * $tile_dbu} {
            continue
        }
        set used [expr {[info exists area($column,$row)] ? $area($column,$row) : 0.0}]
        puts $out [format "cells %d %d %.4f" $column $row [expr {$used / $free}]]
    }
}
puts $out "cell_count $counted"

# CLOCK DRIVERS
# The scripted trees (clk_tree_*) and the tree builder's buffers (clkbuf_*)
array set driver {}
foreach inst [$block getInsts] {
    if {[regexp {^(clk_tree_|clkbuf_)} [$inst getName]]} {
        set driver([$inst getName]) $inst
    }
}

# Parent of each driver, and its loads
array set parent {}
array set loads {}
foreach name [array names driver] {
    set inst $driver($name)
    set loads($name) {}
    set output [output_iterm $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads($name) $iterm
            }
        }
    }
    set input [input_iterm $inst]
    set parent($name) ""
    if {$input ne "" && [$input getNet] ne "NULL"} {
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent($name) [[$iterm getInst] getName]
            }
        }
    }
}

# Level counts stages from the registers, so a leaf driver is level 0 and
# the scripted trees keep their l<n> numbering.
array set level {}
proc level_of {name} {
    global level loads driver
    if {[info exists level($name)]} {
        return $level($name)
    }
    set height 0
    foreach iterm $loads($name) {
        set child [[$iterm getInst] getName]
        if {[info exists driver($child)]} {
            set height [expr {max($height, [level_of $child] + 1)}]
        }
    }
    set level($name) $height
    return $height
}

# Each tree is named after its scripted tag, or after the net on its root
proc tree_of {name} {
    global parent driver
    while {[info exists driver($parent($name))]} {
        set name $parent($name)
    }
    if {[regexp {^clk_tree_(.+)_root$} $name -> tag]} {
        return $tag
    }
    return [[[input_iterm $driver($name)] getNet] getName]
}

foreach name [lsort -dictionary [array names driver]] {
    set inst $driver($name)
    set tree [tree_of $name]
    puts $out "driver $name $tree [level_of $name] [center $inst] [[$inst getMaster] getName] [llength $loads($name)]"
    set from [center $inst]
    foreach iterm $loads($name) {
        puts $out "edge $tree $level($name) $from [pin_xy $iterm]"
    }
    if {![info exists driver($parent($name))]} {
        set source $parent($name)
        if {$source ne ""} {
            puts $out "root $tree $name $source [center [$block findInst $source]] $from"
        } else {
            set port_xy $from
            foreach bterm [[[input_iterm $inst] getNet] getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    set port_xy "[microns $x] [microns $y]"
                }
            }
            puts $out "root $tree $name port $port_xy $from"
        }
    }
}

# ROOT GATES
foreach inst [$block getInsts] {
    if {[regexp {^u_clocks\.u_.*_gate\.u_cell$} [$inst getName]]} {
        puts $out "gate [$inst getName] [center $inst]"
    }
}

puts $out end
close $out
