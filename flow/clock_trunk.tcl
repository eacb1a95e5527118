set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [$core yMin]
set core_uy [$core yMax]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACRO GEOMETRY BY QUERY
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {g_bank\\?\[(\d)\\?\].*u_(lo|hi)\.} [$inst getName] -> bank half]} {
        dict set boxes $bank$half [$inst getBBox]
    } elseif {[string match *u_desc* [$inst getName]]} {
        dict set boxes desc [$inst getBBox]
    }
}
set centre_gap [expr {([[dict get $boxes 0hi] xMax] + [[dict get $boxes 1lo] xMin]) / 2}]
set desc_top [[dict get $boxes desc] yMax]

# ROOT GATES AT THE CLOCK ENTRIES
# The floorplan fixes each gate at its clock pin. A database placed without
# that gets them moved there now, with the clk_ftx gates side by side.
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc move_gate {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 951 "no clock gate $name"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $inst
}
lassign [pin_centre clk_core] core_pin_x core_pin_y
set core_gate [move_gate u_clocks.u_core_gate.u_cell $core_pin_x [expr {$core_uy - [microns 8.16]}]]
lassign [pin_centre clk_ftx] ftx_pin_x ftx_pin_y
move_gate u_clocks.u_ftx0_gate.u_cell [expr {$ftx_pin_x - [microns 12.0]}] [expr {$core_ly + [microns 5.44]}]
move_gate u_clocks.u_ftx1_gate.u_cell [expr {$ftx_pin_x + [microns 4.0]}] [expr {$core_ly + [microns 5.44]}]

# CLK_CORE TRUNK
# The gate drives a clkbuf_16 beside it, which runs down the centre gap to a
# pair of buffers north of the descriptor macro. Each of those drives one half
# of the die, west or east of the centre gap, and the tree builder roots that
# half's tree on its net, so the two branches have the same length.
set ::trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::trunk_power [$block findNet VPWR]
set ::trunk_ground [$block findNet VGND]
set clock_net [[$core_gate findITerm GCLK] getNet]

proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    # Global connection skips dont_touch cells, so the supplies are joined here
    foreach {pin supply} [list VPWR $::trunk_power VPB $::trunk_power VGND $::trunk_ground VNB $::trunk_ground] {
        [$inst findITerm $pin] connect $supply
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $output
}

# Sinks are taken off the gate's net before the trunk is hung on it. The
# SRAM clock pins stay off until the tree is built (clock_repair.tcl), since
# the tree builder gives macros a tree of their own with an extra level.
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend sinks $iterm
        }
    }
}

set root_net [trunk_buffer clk_core_trunk_root [expr {$core_pin_x + [microns 10.0]}] [expr {$core_uy - [microns 8.16]}] $clock_net]
set centre_y [expr {$desc_top + [microns 20.0]}]
set halves [dict create]
dict set halves west [trunk_buffer clk_core_trunk_west [expr {$centre_gap - [microns 10.0]}] $centre_y $root_net]
dict set halves east [trunk_buffer clk_core_trunk_east [expr {$centre_gap + [microns 10.0]}] $centre_y $root_net]
foreach net [list $clock_net $root_net] {
    $net setDoNotTouch 1
}

set counts [dict create]
foreach iterm $sinks {
    set box [$iterm getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_gap ? "west" : "east"}]
    $iterm connect [dict get $halves $side]
    dict incr counts $side
}
utl::info FLW 952 "clk_core trunk: [llength $sinks] register sinks, by half $counts"

# TREES BELOW THE TRUNK
# The tree builder buffers only the nets listed here: the two halves, both
# clk_ftx gates and the ports of the ungated clocks. The clk_core and clk_ftx
# ports reach only their root gates and the enable synchronizers beside them,
# which clock_repair.tcl delays to the latency of the gated trees.
set clock_nets [dict values $halves]
foreach gate {u_clocks.u_ftx0_gate.u_cell u_clocks.u_ftx1_gate.u_cell} {
    lappend clock_nets [[[$block findInst $gate] findITerm GCLK] getNet]
}
foreach port {hclk clk_bcr0 clk_bcr1 clk_aon} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -clk_nets [join [lmap net $clock_nets { $net getName }] " "]]

# conb_1 keeps a free site on each side through the legalization after the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
