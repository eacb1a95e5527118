set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ROWS AND WHAT IS ALREADY PLACED IN THEM
set ::driver_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::driver_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set ::driver_taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend ::driver_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free stretch of row of the given width to a point, taken once found.
proc take_spot {width target_x target_y search} {
    upvar #0 driver_rows rows driver_taken taken
    set best ""
    foreach row $rows {
        lassign $row row_y row_lx row_ux orient site_width row_uy
        set center_y [expr {($row_y + $row_uy) / 2}]
        if {abs($center_y - $target_y) > $search} continue
        set x [expr {max($row_lx, (($target_x - $width / 2 - $search - $row_lx) / $site_width) * $site_width + $row_lx)}]
        for {} {$x + $width <= $row_ux && $x <= $target_x + $search} {incr x $site_width} {
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($center_y - $target_y)}]
            if {$best ne "" && $cost >= [lindex $best 0]} continue
            set free 1
            if {[dict exists $taken $row_y]} {
                foreach span [dict get $taken $row_y] {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
            }
            if {$free} {
                set best [list $cost $x $row_y $orient [expr {$x + $width / 2}] $center_y]
            }
        }
    }
    if {$best ne ""} {
        dict lappend taken [lindex $best 2] [list [lindex $best 1] [expr {[lindex $best 1] + $width}]]
    }
    return $best
}

# DRIVERS
# Each SRAM address and mask pin (addr0, addr1, wmask0) has a 40 ps slew limit,
# taken from 10 to 90%, where the cells' tables run from 20 to 80%, so the timer
# scales their slew by 4/3 at the pin. At ss_100C_1v60 a clkinv_16 fed by a
# clkinv_16 gives 36 to 39 ps at the pin with up to 3 fF of wire, whatever the
# slew of the register's net, where a buf_16 or clkbuf_16 alone gives 61 to
# 76 ps. So every such pin gets its own chain of four inverters, the last one
# beside the pin. Only the first stays free, since the resizer must buffer the
# register's net and cannot end a buffer on a dont_touch pin.
set stage_masters [lmap cell {clkinv_2 clkinv_8 clkinv_16 clkinv_16} { $db findMaster sky130_fd_sc_hd__$cell }]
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

        # Inverter chain between the register and the pin
        set name "sram_pin_driver_$count"
        set stages {}
        set input $net
        $iterm disconnect
        for {set stage 1} {$stage <= 4} {incr stage} {
            set cell [odb::dbInst_create $block [lindex $stage_masters $stage-1] "${name}_stage$stage"]
            [$cell findITerm A] connect $input
            set input [odb::dbNet_create $block [expr {$stage < 4 ? "${name}_net$stage" : "${name}_out"}]]
            [$cell findITerm Y] connect $input
            lappend stages $cell
        }
        $iterm connect $input

        # The last stage goes nearest the pin and each earlier one nearest the next
        set target [list $pin_x $pin_y]
        foreach cell [lreverse $stages] {
            set spot [take_spot [[$cell getMaster] getWidth] {*}$target $search]
            if {$spot eq ""} {
                utl::error FLW 921 "no room for [$cell getName] near [$inst getName]"
            }
            lassign $spot cost x y orient center_x center_y
            if {$cell eq [lindex $stages end]} {
                set farthest [expr {max($farthest, double($cost) / $dbu)}]
            }
            set target [list $center_x $center_y]
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            # Global connection skips dont_touch cells, so the supplies are joined here
            foreach {pin_name supply} [list VPWR $power VPB $power VGND $ground VNB $ground] {
                [$cell findITerm $pin_name] connect $supply
            }
        }
        foreach cell $stages {
            [[$cell findITerm Y] getNet] setDoNotTouch 1
        }
        foreach cell [lrange $stages 1 end] {
            $cell setDoNotTouch 1
        }

        incr count
    }
}
utl::info FLW 922 [format "%d SRAM pin drivers, the farthest last stage %.1f um from its pin" $count $farthest]

# ROOT CLOCK GATES
# Each root gate is fixed inside the core at its clock pin before placement, so
# that its enable synchronizer is placed beside it and the tree starts there.
foreach {gate port} {u_clocks.u_core_gate.u_cell clk_core u_clocks.u_ftx0_gate.u_cell clk_ftx
                     u_clocks.u_ftx1_gate.u_cell clk_ftx} {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        utl::error FLW 923 "no clock gate $gate"
    }
    set pin [[$block findBTerm $port] getBBox]
    set spot [take_spot [[$inst getMaster] getWidth] [expr {([$pin xMin] + [$pin xMax]) / 2}] \
        [expr {([$pin yMin] + [$pin yMax]) / 2}] [expr {40 * $dbu}]]
    if {$spot eq ""} {
        utl::error FLW 924 "no room for $gate near $port"
    }
    lassign $spot cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 925 [format "%s at %.1f um from %s" $gate [expr {double($cost) / $dbu}] $port]
}
