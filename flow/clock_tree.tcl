# CLOCK TREES BY SCRIPT
# clk_core, the two clk_ftx gates and hclk get inverter trees built here from
# the placed sinks. Every level is cut from the one below it by bisection
# until each driver's estimated load is under that level's limit, and each
# leaf group's half-perimeter under leaf_span, so every sink sits behind the
# same number of stages. The tree builder keeps only the
# small port-driven clocks (flow/clock_prepare.tcl lists them).

namespace eval ::lpm_tree {
    variable wire_cap 0.00022    ;# pF/um at the slow corner's maximum RC
    variable flop_cap 0.0020     ;# pF, clock pin of a register
    variable macro_cap 0.0069    ;# pF, SRAM clock pin
    variable leaf_span 200.0     ;# um, widest half-perimeter of a leaf group
    variable count 0
}

proc ::lpm_tree::microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::lpm_tree::pin_cap {master} {
    variable flop_cap
    set name [$master getName]
    if {[regexp {__clkinv_(\d+)$} $name -> drive]} {
        return [dict get {1 0.0023 2 0.0045 4 0.0103 8 0.0204 16 0.0383} $drive]
    }
    if {[regexp {__clkbuf_(\d+)$} $name -> drive]} {
        return [dict get {1 0.0018 2 0.0020 4 0.0021 8 0.0039 16 0.0075} $drive]
    }
    return $flop_cap
}

# Stage delay at ss_100C_1v60 against load in pF, a straight-line fit of the
# kit's tables at 0.3 ns input slew, for sizing the drivers of one level
# alike
namespace eval ::lpm_tree {
    variable delay_model {
        sky130_fd_sc_hd__clkinv_16 {0.152 0.79}
        sky130_fd_sc_hd__clkinv_8 {0.152 1.32}
        sky130_fd_sc_hd__clkinv_4 {0.160 2.44}
        sky130_fd_sc_hd__clkinv_2 {0.170 4.60}
    }
}
proc ::lpm_tree::stage_delay {master load} {
    variable delay_model
    lassign [dict get $delay_model $master] intercept slope
    return [expr {$intercept + $slope * $load}]
}

# Each driver of a level gets the smallest inverter that is no faster than
# the level's slowest clkinv_16, so that light branches are not early.
proc ::lpm_tree::balance {planned} {
    variable delay_model
    set target 0.0
    foreach group $planned {
        set target [expr {max($target, [stage_delay sky130_fd_sc_hd__clkinv_16 [lindex $group 4]])}]
    }
    set sized {}
    foreach group $planned {
        set load [lindex $group 4]
        set choice sky130_fd_sc_hd__clkinv_16
        foreach master {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8} {
            if {[stage_delay $master $load] <= $target + 0.02} {
                set choice $master
                break
            }
        }
        lappend sized [lreplace $group 2 2 $choice]
    }
    return $sized
}

# Half-perimeter for a few points, the usual square-root growth of a
# Steiner tree for many
proc ::lpm_tree::wire_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    lassign [bbox $points] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set hpwl [expr {$width + $height}]
    if {$count <= 3} {
        return $hpwl
    }
    return [expr {max($hpwl * (1.0 + 0.08 * ($count - 3)), 0.9 * sqrt($count * $width * $height) + 0.5 * $hpwl)}]
}

proc ::lpm_tree::bbox {points} {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach point $points {
        lassign $point x y
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

proc ::lpm_tree::load {points} {
    variable wire_cap
    set total 0.0
    foreach point $points {
        set total [expr {$total + [lindex $point 2]}]
    }
    return [expr {$total + $wire_cap * [wire_length $points]}]
}

proc ::lpm_tree::span {points} {
    lassign [bbox $points] x0 y0 x1 y1
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

# Points are {x y cap payload alone}, x and y in um. A point marked alone
# gets a group of its own. A group is cut further while its half-perimeter
# is over span: the load limit counts a long wire's capacitance but not its
# resistance, and a leaf of three registers 516 um apart met the load limit
# with a slew of 288 ps at its far pin.
proc ::lpm_tree::bisect {points limit {span 1e12}} {
    if {[llength $points] <= 1 || ([load $points] <= $limit && [span $points] <= $span)} {
        return [list $points]
    }
    lassign [bbox $points] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set total 0.0
    foreach point $sorted {
        set total [expr {$total + [lindex $point 2]}]
    }
    set sum 0.0
    set cut 1
    for {set index 0} {$index < [llength $sorted] - 1} {incr index} {
        set sum [expr {$sum + [lindex $sorted $index 2]}]
        if {$sum >= $total / 2.0} {
            set cut [expr {$index + 1}]
            break
        }
    }
    return [concat [bisect [lrange $sorted 0 $cut-1] $limit $span] [bisect [lrange $sorted $cut end] $limit $span]]
}

# Bisection leaves stray points in groups of their own. Each light group
# joins its nearest neighbour while the pair stays within the limit and the
# span.
proc ::lpm_tree::merge {groups limit {span 1e12}} {
    set changed 1
    while {$changed} {
        set changed 0
        set sorted [lsort -real -index 0 [lmap group $groups { list [load $group] $group }]]
        set groups [lmap entry $sorted { lindex $entry 1 }]
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            if {[load $group] > 0.5 * $limit} {
                break
            }
            lassign [centroid $group] x y
            set best -1
            set best_distance 1e12
            for {set other 0} {$other < [llength $groups]} {incr other} {
                if {$other == $index} continue
                lassign [centroid [lindex $groups $other]] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                set joined [concat $group [lindex $groups $other]]
                if {$distance < $best_distance && [load $joined] <= $limit && [span $joined] <= $span} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best >= 0} {
                set joined [concat $group [lindex $groups $best]]
                set groups [lreplace $groups $best $best $joined]
                set groups [lreplace $groups $index $index]
                set changed 1
                break
            }
        }
    }
    return $groups
}

proc ::lpm_tree::centroid {points} {
    set sx 0.0; set sy 0.0; set sw 0.0
    foreach point $points {
        lassign $point x y cap
        set sx [expr {$sx + $x * $cap}]
        set sy [expr {$sy + $y * $cap}]
        set sw [expr {$sw + $cap}]
    }
    return [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
}

proc ::lpm_tree::new_driver {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm [output_pin $master]] connect $net
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set ix [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
    set iy [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $dbu)))}]
    $inst setLocation $ix $iy
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    return $inst
}

proc ::lpm_tree::output_pin {master} {
    return [expr {[string match *clkinv* [$master getName]] ? "Y" : "X"}]
}

# Drivers that would land inside a macro are moved just outside its
# nearest edge, so that legalization moves them little.
proc ::lpm_tree::outside_macros {x y} {
    variable macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc ::lpm_tree::collect_macros {} {
    variable macro_boxes {}
    set halo 6.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
            [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
}

# PLAN
# Cuts the sinks into levels, from the leaves up, until one driver is left.
# sinks are ITerms, limits and masters hold the load limit and the cell of
# each level from the leaves up (the last entry repeats). The result is a
# list of levels, each a list of groups {x y master children}, where the
# children of level 0 are sink ITerms and those of level k index level k-1.
proc ::lpm_tree::plan {sinks limits masters macro_master} {
    variable flop_cap
    variable macro_cap
    variable leaf_span
    set db [ord::get_db]
    set points {}
    set macro_points {}
    foreach iterm $sinks {
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_points [list $x $y $macro_cap $iterm]
        } else {
            lappend points [list $x $y $flop_cap $iterm]
        }
    }
    utl::info FLW 982 "[llength $points] register and [llength $macro_points] macro clock pins"
    set levels {}
    set level 0
    while {1} {
        set limit [lindex $limits [expr {min($level, [llength $limits] - 1)}]]
        set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
        set span [expr {$level == 0 ? $leaf_span : 1e12}]
        set groups [merge [bisect $points $limit $span] $limit $span]
        set planned {}
        set next {}
        foreach group $groups {
            lassign [outside_macros {*}[centroid $group]] x y
            lappend planned [list $x $y $master [lmap point $group { lindex $point 3 }] [load $group]]
            lappend next [list $x $y [pin_cap [$db findMaster $master]] [llength $next]]
        }
        if {$level == 0} {
            # Each macro clock pin gets a leaf of its own beside it
            foreach point $macro_points {
                lassign [outside_macros {*}[lrange $point 0 1]] x y
                lappend planned [list $x $y $macro_master [list [lindex $point 3]] [load [list $point]]]
                lappend next [list $x $y [pin_cap [$db findMaster $macro_master]] [llength $next]]
            }
        }
        if {[string match *clkinv_16 $master]} {
            set planned [balance $planned]
            set next [lmap point $next group $planned {
                lreplace $point 2 2 [pin_cap [$db findMaster [lindex $group 2]]]
            }]
        }
        lappend levels $planned
        set points $next
        incr level
        if {[llength $points] == 1 || $level > 14} {
            break
        }
    }
    return $levels
}

# One inverter pair on top of a planned tree, at its top driver, delays the
# whole tree by two stages
proc ::lpm_tree::pad {levels pairs} {
    for {set pair 0} {$pair < $pairs} {incr pair} {
        lassign [lindex $levels end 0] x y
        foreach step {0 1} {
            lappend levels [list [list $x $y sky130_fd_sc_hd__clkinv_16 {0} 0.05]]
        }
    }
    return $levels
}

# BUILD
# Takes the sinks off their net, creates the planned drivers and hangs the
# top driver on a root cell at root_xy. The root is an inverter or a buffer,
# whichever keeps the number of inversions even.
proc ::lpm_tree::build {tag net levels root_xy} {
    set db [ord::get_db]
    set inversions 0
    set below {}
    set index 0
    foreach level $levels {
        set drivers {}
        set number 0
        set loads {}
        set level_inverts 0
        foreach group $level {
            lassign $group x y master_name children load
            set master [$db findMaster $master_name]
            set inst [new_driver clk_tree_${tag}_l${index}_$number $master $x $y]
            set out [[$inst findITerm [output_pin $master]] getNet]
            foreach child $children {
                if {$index == 0} {
                    $child disconnect
                    $child connect $out
                } else {
                    [lindex $below $child] connect $out
                }
            }
            if {[string match *clkinv* $master_name]} {
                set level_inverts 1
            }
            lappend drivers [$inst findITerm A]
            lappend loads $load
            incr number
        }
        incr inversions $level_inverts
        set mix [dict create]
        foreach group $level {
            dict incr mix [string map {sky130_fd_sc_hd__ ""} [lindex $group 2]]
        }
        utl::info FLW 980 [format "%s tree level %d: %d drivers (%s), estimated load %.3f to %.3f pF" $tag $index \
            [llength $drivers] $mix [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
        set below $drivers
        incr index
    }
    set root_master [$db findMaster [expr {$inversions % 2 ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]]
    lassign $root_xy x y
    set root [new_driver clk_tree_${tag}_root $root_master $x $y]
    [$root findITerm A] connect $net
    set out [[$root findITerm [output_pin $root_master]] getNet]
    foreach driver $below {
        $driver connect $out
    }
    utl::info FLW 981 "$tag tree: [llength $levels] levels below a [$root_master getName] root"
    return $root
}

# SINKS
proc ::lpm_tree::input_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc ::lpm_tree::inst_xy {name dx dy} {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    return [list [expr {[microns $x] + $dx}] [expr {[microns $y] + $dy}]]
}
# GROUPS OF FOUR NEIGHBOURS
# Each cut runs along the longer side of the points' box, at the count that
# gives either side its share of the groups.
proc ::lpm_tree::partition {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    lassign [bbox $points] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {max(1, min([llength $sorted] - 1, round(double([llength $sorted]) * $first / $count)))}]
    return [concat [partition [lrange $sorted 0 $cut-1] $first] \
        [partition [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# GROUPED PLAN
# Leaves as in the plan above. Each level above them is either bisected to
# its load limit (grouping bisect) or cut into groups of four neighbours and
# bisected further where a group is over its limit (grouping four). Drivers
# above the leaves keep clkinv_16 unless sized is 1.
proc ::lpm_tree::plan_grouped {sinks grouping limits sized} {
    variable flop_cap
    variable macro_cap
    variable leaf_span
    set db [ord::get_db]
    set points {}
    set macro_points {}
    foreach iterm $sinks {
        set box [$iterm getBBox]
        set point [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_points [list {*}$point $macro_cap $iterm]
        } else {
            lappend points [list {*}$point $flop_cap $iterm]
        }
    }
    set master sky130_fd_sc_hd__clkinv_16
    set levels {}
    for {set level 0} {$level <= 14} {incr level} {
        set limit [lindex $limits [expr {min($level, [llength $limits] - 1)}]]
        if {$level == 0} {
            set groups [merge [bisect $points $limit $leaf_span] $limit $leaf_span]
        } elseif {$grouping eq "bisect"} {
            set groups [merge [bisect $points $limit] $limit]
        } else {
            set groups {}
            foreach group [partition $points [expr {int(ceil([llength $points] / 4.0))}]] {
                lappend groups {*}[bisect $group $limit]
            }
        }
        set planned {}
        foreach group $groups {
            lappend planned [list {*}[outside_macros {*}[centroid $group]] $master [lmap point $group { lindex $point 3 }] [load $group]]
        }
        if {$level == 0} {
            foreach point $macro_points {
                lappend planned [list {*}[outside_macros {*}[lrange $point 0 1]] sky130_fd_sc_hd__clkinv_8 \
                    [list [lindex $point 3]] [load [list $point]]]
            }
        }
        if {$level == 0 || $sized} {
            set planned [balance $planned]
        }
        set points {}
        foreach group $planned {
            lappend points [list [lindex $group 0] [lindex $group 1] [pin_cap [$db findMaster [lindex $group 2]]] [llength $points]]
        }
        lappend levels $planned
        if {[llength $planned] == 1} {
            break
        }
    }
    return $levels
}

# BRANCH POINTS
# Each driver from the given level up moves to the centre of its parent's
# group, so that it drives one wire to its own group's centre, where its
# children stand together, in place of a star to children spread apart. The
# top driver moves halfway to the root, as a repeater on the trunk.
proc ::lpm_tree::at_branch_points {levels first root_xy} {
    set placed $levels
    for {set level $first} {$level < [llength $levels] - 1} {incr level} {
        foreach parent [lindex $levels [expr {$level + 1}]] {
            lassign $parent x y
            foreach child [lindex $parent 3] {
                lset placed $level $child 0 $x
                lset placed $level $child 1 $y
            }
        }
    }
    lassign $root_xy root_x root_y
    lassign [lindex $levels end 0] x y
    lset placed end 0 0 [expr {($x + $root_x) / 2.0}]
    lset placed end 0 1 [expr {($y + $root_y) / 2.0}]
    return $placed
}

# UPPER NETS ON A WIDE RULE
# The nets from the root down to the given level get double width and
# double spacing on met3 and met4, which halves their resistance and cuts
# their coupling to neighbouring signal wires.
proc ::lpm_tree::upper_rule {tag first_level} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule clock_upper] eq "NULL"} {
        create_ndr -name clock_upper -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
    }
    set rule [$block findNonDefaultRule clock_upper]
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name eq "clk_tree_${tag}_root" ||
            ([regexp "^clk_tree_${tag}_l(\\d+)_\\d+\$" $name -> level] && $level >= $first_level)} {
            set net [[$inst findITerm [output_pin [$inst getMaster]]] getNet]
            $net setNonDefaultRule $rule
            lappend nets $net
        }
    }
    utl::info FLW 983 "$tag tree: [llength $nets] nets from the root down to level $first_level on rule clock_upper"
    return $nets
}

# RULE WIRE RC
# Per micron of met3 (across) and met4 (up) with a neighbour on each side at
# the rule's 0.6 um spacing, as OpenRCX extracts it with the kit's maximum
# rules (slow) and minimum rules (fast). The rules hold one width a layer, so
# the extraction gives a 0.6 um wire the resistance of a 0.3 um one (232.4
# against 232.3 ohm/mm at maximum), and this estimate does the same.
proc ::lpm_tree::rule_wire_rc {} {
    set_wire_rc -clock -corner slow -h_resistance 2.324e-04 -h_capacitance 1.923e-04 \
        -v_resistance 2.324e-04 -v_capacitance 2.007e-04
    set_wire_rc -clock -corner fast -h_resistance 1.271e-04 -h_capacitance 1.647e-04 \
        -v_resistance 1.271e-04 -v_capacitance 1.703e-04
}

proc ::lpm_tree::latest_latency {clock} {
    set latest ""
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set arrival [get_property $pin arrival_max_rise]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {$latest eq ""} {
        utl::error FLW 984 "no $clock arrival read"
    }
    return $latest
}
