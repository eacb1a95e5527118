set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]

# MACROS BY QUERY
set banks [dict create]
set desc ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"
        && [regexp {g_bank\\?\[(\d)\\?\].*u_(lo|hi)\.} $name -> bank half]} {
        dict set banks $bank $half $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [string match *u_desc* $name]} {
        set desc $inst
    }
}
if {[dict size $banks] != 4 || $desc eq ""} {
    utl::error FLW 901 "expected four bank pairs and the descriptor macro, found [dict size $banks] banks"
}
set sram_master [[dict get $banks 0 lo] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# CHANNELS
# The centre gap takes up what the fixed channels leave of the core's width.
set pair_gap 60.0                          ;# between lo and hi of a bank pair
set centre_gap 200.0                       ;# between the west and east pairs of a row
set side_channel_min 30.0                  ;# west and east core edges
set row_channel 120.0                      ;# north and south core edges
set row_span [expr {4 * $sram_width + 2 * $pair_gap}]
set side_channel [expr {max($side_channel_min, ($core_width - $row_span - $centre_gap) / 2)}]
set centre_gap [expr {$core_width - $row_span - 2 * $side_channel}]
if {$centre_gap < 100.0} {
    utl::error FLW 902 [format "core of %.1f um leaves a centre gap of %.1f um" $core_width $centre_gap]
}

# Macro top edges sit 0.8 um above a multiple of 6.9 um of the die, where the
# router reached every met4 pin.
proc sram_top_below {y} {
    return [expr {floor(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}
proc sram_top_above {y} {
    return [expr {ceil(($y - 0.8) / 6.9) * 6.9 + 0.8}]
}

# Place by lower-left corner in microns. x is already on the site grid.
proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Site grid, rounded away from the edge that a channel is measured from.
proc site_above {x} {
    return [expr {ceil($x / 0.46 - 1e-6) * 0.46}]
}
proc site_below {x} {
    return [expr {floor($x / 0.46 + 1e-6) * 0.46}]
}

# BUFFER ROWS
# North row: banks 0 and 1, read faces (dout1) south. South row: banks 2 and
# 3, read faces north. The west half is mirrored, so that the port-0 control
# face (clk0, csb0, web0, addr0) of every macro looks toward the centre.
set north_top [sram_top_below [expr {$core_uy - $row_channel}]]
set north_y [expr {$north_top - $sram_height}]
set south_top [sram_top_above [expr {$core_ly + $row_channel + $sram_height}]]
set south_y [expr {$south_top - $sram_height}]

# Each half is laid out from its own core edge, so that snapping to the site
# grid never narrows a side channel or a pair gap.
set west_lo [site_above [expr {$core_lx + $side_channel}]]
set west_hi [site_above [expr {$west_lo + $sram_width + $pair_gap}]]
set east_hi [site_below [expr {$core_ux - $side_channel - $sram_width}]]
set east_lo [site_below [expr {$east_hi - $pair_gap - $sram_width}]]

foreach {bank lo_x hi_x y orient} [list \
    0 $west_lo $west_hi $north_y R180 \
    1 $east_lo $east_hi $north_y MX \
    2 $west_lo $west_hi $south_y MY \
    3 $east_lo $east_hi $south_y R0] {
    place_sram [dict get $banks $bank lo] $lo_x $y $orient
    place_sram [dict get $banks $bank hi] $hi_x $y $orient
}
utl::info FLW 903 [format "side channels %.2f and %.2f um, pair gaps %.2f um, centre gap %.2f um, north and south channels %.2f and %.2f um" \
    [expr {$west_lo - $core_lx}] [expr {$core_ux - $east_hi - $sram_width}] [expr {$west_hi - $west_lo - $sram_width}] \
    [expr {$east_lo - $west_hi - $sram_width}] [expr {$core_uy - $north_top}] [expr {$south_y - $core_ly}]]

# DESCRIPTOR MACRO
# It stands at the middle of the centre band, between the read pins of the two
# inner north macros, so that ingress above and the schedulers below reach it
# equally. MX turns its write face (din0, wmask0) north toward ingress and its
# read face (dout1) south toward the schedulers and transmit FIFOs.
set desc_master [$desc getMaster]
set desc_width [expr {double([$desc_master getWidth]) / $dbu}]
set desc_height [expr {double([$desc_master getHeight]) / $dbu}]
set band_middle [expr {($south_top + $north_y) / 2}]
set desc_top [sram_top_below [expr {$band_middle + $desc_height / 2}]]
set desc_x [site_below [expr {($core_lx + $core_ux - $desc_width) / 2}]]
place_sram $desc $desc_x [expr {$desc_top - $desc_height}] MX

# SOFT BLOCKAGES
# Logic kept out of the 60 um channels inside each bank pair leaves their
# mouths to the write bus and the SRAM pin drivers.
foreach {lo_x hi_x y} [list $west_lo $west_hi $north_y $east_lo $east_hi $north_y \
    $west_lo $west_hi $south_y $east_lo $east_hi $south_y] {
    create_blockage -region [list [expr {$lo_x + $sram_width}] $y $hi_x [expr {$y + $sram_height}]] -soft
}

source flow/pins.tcl
