set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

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
move_gate u_clocks.u_core_gate.u_cell $core_pin_x [expr {[$core yMax] - [microns 8.16]}]
lassign [pin_centre clk_ftx] ftx_pin_x ftx_pin_y
move_gate u_clocks.u_ftx0_gate.u_cell [expr {$ftx_pin_x - [microns 12.0]}] [expr {[$core yMin] + [microns 5.44]}]
move_gate u_clocks.u_ftx1_gate.u_cell [expr {$ftx_pin_x + [microns 4.0]}] [expr {[$core yMin] + [microns 5.44]}]

# TREE BUILDER NETS
# The tree builder buffers only the small port-driven clocks. clk_core, both
# clk_ftx gates and hclk get the scripted trees of flow/clock_tree.tcl after
# it (flow/clock_repair.tcl). Clock net repair stays off, since it would
# buffer the ungated nets of those trees as long wires.
set clock_nets {}
foreach port {clk_bcr0 clk_bcr1 clk_aon} {
    lappend clock_nets [[$block findBTerm $port] getNet]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -clk_nets [join [lmap net $clock_nets { $net getName }] " "]]

# conb_1 keeps a free site on each side through the legalization after the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
