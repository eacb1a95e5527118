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
set chains {}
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
        lappend chains [list $inst $pin_x $pin_y $stages]
        incr count
    }
}

# Place one stage of every chain at a time, the last stages first and each
# nearest its pin. In run release-1.4, placed a chain at a time, the earlier
# stages of a pin took the rows beside the next pins, whose last stages then
# sat up to 22.3 um off and read 40.4 ps at ss_100C_1v60.
proc place_stage {cell target_x target_y search} {
    set spot [take_spot [[$cell getMaster] getWidth] $target_x $target_y $search]
    if {$spot eq ""} {
        utl::error FLW 921 "no room for [$cell getName]"
    }
    lassign $spot cost x y orient center_x center_y
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    return [list $cost $center_x $center_y]
}

set farthest 0.0
set targets {}
foreach chain $chains {
    lassign $chain inst pin_x pin_y stages
    lassign [place_stage [lindex $stages end] $pin_x $pin_y $search] cost center_x center_y
    set farthest [expr {max($farthest, double($cost) / $dbu)}]
    lappend targets [list $center_x $center_y]
}
for {set stage 2} {$stage >= 0} {incr stage -1} {
    set next_targets {}
    foreach chain $chains target $targets {
        set cell [lindex $chain 3 $stage]
        lassign [place_stage $cell {*}$target $search] cost center_x center_y
        lappend next_targets [list $center_x $center_y]
    }
    set targets $next_targets
}

# Global connection skips dont_touch cells, so the supplies are joined here
foreach chain $chains {
    set stages [lindex $chain 3]
    foreach cell $stages {
        foreach {pin_name supply} [list VPWR $power VPB $power VGND $ground VNB $ground] {
            [$cell findITerm $pin_name] connect $supply
        }
        [[$cell findITerm Y] getNet] setDoNotTouch 1
    }
    foreach cell [lrange $stages 1 end] {
        $cell setDoNotTouch 1
    }
}
utl::info FLW 922 [format "%d SRAM pin drivers, the farthest last stage %.1f um from its pin" $count $farthest]

# READ DATA DRIVERS
# The SRAMs' read data pins are held to 27.6 fF at ss_100C_1v60, a few tens of
# um of wire, while their capture registers sit in the logic beyond the
# channel. Each loaded data pin gets a buf_8 beside it, whose input net stays
# untouched and whose output the resizer may buffer further.
set data_master [$db findMaster sky130_fd_sc_hd__buf_8]
set data_count 0
set data_farthest 0.0
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set pin [$iterm getBBox]
        set spot [take_spot [$data_master getWidth] [expr {([$pin xMin] + [$pin xMax]) / 2}] \
            [expr {([$pin yMin] + [$pin yMax]) / 2}] $search]
        if {$spot eq ""} {
            utl::error FLW 926 "no room for a read data driver near [$inst getName]"
        }
        lassign $spot cost x y orient
        set data_farthest [expr {max($data_farthest, double($cost) / $dbu)}]
        set cell [odb::dbInst_create $block $data_master "sram_data_driver_$data_count"]
        set pin_net [odb::dbNet_create $block "sram_data_driver_${data_count}_in"]
        $iterm disconnect
        $iterm connect $pin_net
        [$cell findITerm A] connect $pin_net
        [$cell findITerm X] connect $net
        foreach {pin_name supply} [list VPWR $power VPB $power VGND $ground VNB $ground] {
            [$cell findITerm $pin_name] connect $supply
        }
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        $pin_net setDoNotTouch 1
        incr data_count
    }
}
utl::info FLW 927 [format "%d SRAM read data drivers, the farthest %.1f um from its pin" $data_count $data_farthest]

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

# TEST MODE DRIVERS
# test_mode is held by case analysis in every mode, so the resizer leaves its
# net alone, and the port reaches the root gates' test enables from the east
# edge across the die. A buf_16 at the pin drives a buf_16 in the centre band
# of the core, which drives a buf_4 beside each root gate and the logic loads.
set core [$block getCoreArea]
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
set test_loads {}
set gate_loads {}
foreach iterm [$test_net getITerms] {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_loads $iterm
    } else {
        lappend test_loads $iterm
    }
}
proc test_driver {name master x y input {reach 40}} {
    set block [ord::get_db_block]
    set power [$block findNet VPWR]
    set ground [$block findNet VGND]
    set spot [take_spot [$master getWidth] $x $y [expr {$reach * [$block getDbUnitsPerMicron]}]]
    if {$spot eq ""} {
        utl::error FLW 928 "no room for $name"
    }
    lassign $spot cost px py orient
    set cell [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    foreach {pin_name supply} [list VPWR $power VPB $power VGND $ground VNB $ground] {
        [$cell findITerm $pin_name] connect $supply
    }
    $cell setOrient $orient
    $cell setLocation $px $py
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
    return $output
}
set strong [$db findMaster sky130_fd_sc_hd__buf_16]
set local [$db findMaster sky130_fd_sc_hd__buf_4]
set pin_box [$test_port getBBox]
set edge_net [test_driver test_mode_pin_driver $strong [expr {[$core xMax] - 10 * $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $test_net]
foreach iterm [concat $test_loads $gate_loads] {
    $iterm disconnect
}
set centre_net [test_driver test_mode_centre_driver $strong [expr {([$core xMin] + [$core xMax]) / 2}] \
    [expr {([$core yMin] + [$core yMax]) / 2}] $edge_net 300]
foreach iterm $test_loads {
    $iterm connect $centre_net
}
set gate_number 0
foreach iterm $gate_loads {
    set gate_box [[$iterm getInst] getBBox]
    set gate_net [test_driver test_mode_gate_driver_$gate_number $local [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}] \
        [expr {[$gate_box yMax] + 3 * $dbu}] $centre_net]
    $iterm connect $gate_net
    incr gate_number
}
foreach net [concat $test_net $edge_net $centre_net [lmap iterm $gate_loads { $iterm getNet }]] {
    $net setDoNotTouch 1
}
utl::info FLW 929 "test_mode: [llength $test_loads] logic loads and $gate_number root gates behind the pin and centre drivers"
