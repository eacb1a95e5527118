# FILL AROUND THE ECO
# Every fill cell of the start database must stand in the final one with the
# same master, place and orientation, unless it lies in a run of sites that
# holds a new cell, where fill comes out and the fill step fills the gaps.
# The final database's new fill must lie in such runs too.
proc fill_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sky130_fd_sc_hd__fill_* $master]} continue
        set box [$inst getBBox]
        dict set cells [list $master [$box xMin] [$box yMin] [$inst getOrient]] [list [$box xMin] [$box xMax] [$box yMin]]
    }
    return $cells
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FILL_START_DB)
set start [$start_db getChip]
set start_block [$start getBlock]
read_db $::env(FILL_FINAL_DB)
set block [ord::get_db_block]

set start_names [dict create]
foreach inst [$start_block getInsts] {
    dict set start_names [$inst getName] 1
}
set start_fill [fill_cells $start_block]
set final_fill [fill_cells $block]

# Runs of fill and new cells in each row of the final database
set pieces [dict create]
set new 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match sky130_fd_sc_hd__fill_* $master]} {
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] 0]
    } elseif {![dict exists $start_names [$inst getName]]} {
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] 1]
        incr new
    }
}
set runs [dict create]
dict for {y row} $pieces {
    set merged {}
    foreach piece [lsort -integer -index 0 $row] {
        lassign $piece x0 x1 holds
        if {[llength $merged] && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
            lset merged end 2 [expr {[lindex $merged end 2] || $holds}]
        } else {
            lappend merged [list $x0 $x1 $holds]
        }
    }
    dict set runs $y [lmap run $merged { expr {[lindex $run 2] ? $run : [continue]} }]
}

proc in_eco_run {runs x0 x1 y} {
    if {![dict exists $runs $y]} {
        return 0
    }
    foreach run [dict get $runs $y] {
        if {$x0 >= [lindex $run 0] && $x1 <= [lindex $run 1]} {
            return 1
        }
    }
    return 0
}

set kept 0
set taken 0
set stray {}
dict for {key place} $start_fill {
    if {[dict exists $final_fill $key]} {
        incr kept
    } elseif {[in_eco_run $runs {*}$place]} {
        incr taken
    } else {
        lappend stray "start $key"
    }
}
set added 0
dict for {key place} $final_fill {
    if {[dict exists $start_fill $key]} continue
    if {[in_eco_run $runs {*}$place]} {
        incr added
    } else {
        lappend stray "final $key"
    }
}
puts [format "fill: %d of %d start fill cells in place, %d taken out and %d placed in runs with the %d new cells, %d elsewhere" \
    $kept [dict size $start_fill] $taken $added $new [llength $stray]]
foreach line [lrange $stray 0 9] {
    puts "  elsewhere: $line"
}
if {$new == 0 || [llength $stray]} {
    puts "FAIL eco1-fill-check"
    exit 1
}
puts "PASS eco1-fill-check"
