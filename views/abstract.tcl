set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LEF ABSTRACT
# The abstract blocks every occupied layer over the whole die. Signals route on
# met1 to met4 and the macros stop at met4, so met5 holds only the supply
# straps, which are pins already. Its blockage is dropped and the top keeps
# met5 between the straps.
write_abstract_lef -bloat_occupied_layers $out/lpm_rtb.full.lef
set source [open $out/lpm_rtb.full.lef]
set lef [open $out/lpm_rtb.lef w]
set section ""
set layer ""
while {[gets $source line] >= 0} {
    if {[regexp {^  OBS} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^  END} $line]} {
        set section ""
    }
    if {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$layer eq "met5"} {
            continue
        }
    } elseif {$section eq "obs" && $layer eq "met5" && [regexp {^\s+RECT} $line]} {
        continue
    }
    puts $lef $line
}
close $source
close $lef
file delete $out/lpm_rtb.full.lef

# NETLISTS
# Tap, decap and fill cells have no signal pin, and antenna diodes have no
# function, so all of them stay out of both netlists, as out of the flow's.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            lappend physical_only [$master getName]
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}
puts "cells left out of the netlists: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $out/lpm_rtb.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/lpm_rtb.pg.v

# PIN ORDER
# One row for each pin shape that touches the die edge, ordered along the edge
# from its south or west end. A supply strap gives a row at each end.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edges {}
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            foreach edge $edges {
                if {$edge in {north south}} {
                    set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
                    set width [expr {[$box xMax] - [$box xMin]}]
                } else {
                    set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
                    set width [expr {[$box yMax] - [$box yMin]}]
                }
                lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] $width]
            }
        }
    }
}
set table [open $out/lpm_rtb.pins w]
puts $table [format "%-6s %5s  %-16s %-5s %12s %9s" edge order pin layer position_um width_um]
foreach edge {north east south west} {
    set order 0
    foreach row [lsort -real -index 1 [lsort -unique [lsearch -all -inline -index 0 $rows $edge]]] {
        lassign $row edge position name layer width
        puts $table [format "%-6s %5d  %-16s %-5s %12.3f %9.3f" $edge [incr order] $name $layer \
            [expr {$position / $dbu}] [expr {double($width) / $dbu}]]
    }
}
close $table
