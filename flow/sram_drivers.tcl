set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ROWS AND WHAT IS ALREADY PLACED IN THEM
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {taken y x0 x1} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# DRIVERS
# Each SRAM address and mask pin (addr0, addr1, wmask0) has a 40 ps slew limit.
# At ss_100C_1v60 a clkinv_8 into a clkinv_16 gives 36 ps into 10 fF, where a
# buf_16 or clkbuf_16 alone gives 50 to 57 ps. So every such pin gets its own
# pair, with the clkinv_16 beside the pin.
set first_master [$db findMaster sky130_fd_sc_hd__clkinv_8]
set last_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set first_width [$first_master getWidth]
set last_width [$last_master getWidth]
set pair_width [expr {$first_width + $last_width}]
set search [expr {40 * $dbu}]
set power [$block findNet VPWR]
set ground [$block findNet VGND]

set count 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # Nearest free spot for the pair, large inverter toward the pin
        set candidates {}
        foreach row $rows {
            lassign $row row_y row_lx row_ux orient site_width row_uy
            set center_y [expr {($row_y + $row_uy) / 2}]
            if {abs($center_y - $pin_y) > $search} continue
            set lowest [expr {max($row_lx, (($pin_x - $search - $row_lx) / $site_width) * $site_width + $row_lx)}]
            for {set x $lowest} {$x + $pair_width <= $row_ux && $x <= $pin_x + $search} {incr x $site_width} {
                # large inverter on the west end of the pair, then on the east end
                set west_cost [expr {abs($x + $last_width / 2 - $pin_x) + abs($center_y - $pin_y)}]
                set east_cost [expr {abs($x + $first_width + $last_width / 2 - $pin_x) + abs($center_y - $pin_y)}]
                lappend candidates [list $west_cost $x $row_y $orient west] [list $east_cost $x $row_y $orient east]
            }
        }
        set spot ""
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate cost x y orient end
            if {[is_free $taken $y $x [expr {$x + $pair_width}]]} {
                set spot $candidate
                break
            }
        }
        if {$spot eq ""} {
            utl::error FLW 921 "no room for a driver of [$inst getName]/[[$iterm getMTerm] getName]"
        }
        lassign $spot cost x y orient end
        dict lappend taken $y [list $x [expr {$x + $pair_width}]]

        # Inverter pair between the register and the pin
        set name "sram_pin_driver_$count"
        set first [odb::dbInst_create $block $first_master "${name}_first"]
        set last [odb::dbInst_create $block $last_master "${name}_last"]
        set middle_net [odb::dbNet_create $block "${name}_middle"]
        set pin_net [odb::dbNet_create $block "${name}_out"]
        $iterm disconnect
        [$first findITerm A] connect $net
        [$first findITerm Y] connect $middle_net
        [$last findITerm A] connect $middle_net
        [$last findITerm Y] connect $pin_net
        $iterm connect $pin_net

        if {$end eq "west"} {
            set last_x $x
            set first_x [expr {$x + $last_width}]
        } else {
            set first_x $x
            set last_x [expr {$x + $first_width}]
        }
        # Global connection skips dont_touch cells, so the supplies are joined here.
        # The first inverter stays free, because the resizer cannot buffer a net
        # that ends on a dont_touch pin.
        foreach {cell cell_x} [list $first $first_x $last $last_x] {
            $cell setOrient $orient
            $cell setLocation $cell_x $y
            $cell setPlacementStatus FIRM
            foreach {pin net} [list VPWR $power VPB $power VGND $ground VNB $ground] {
                [$cell findITerm $pin] connect $net
            }
        }
        $last setDoNotTouch 1
        $middle_net setDoNotTouch 1
        $pin_net setDoNotTouch 1

        set farthest [expr {max($farthest, double($cost) / $dbu)}]
        incr count
    }
}
utl::info FLW 922 [format "%d SRAM pin drivers, the farthest %.1f um from its pin" $count $farthest]
