foreach lib $::env(CLOCK_TREE_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_TREE_DB)
set block [ord::get_db_block]

# DELAY CHAIN AT ONE MACRO
# Four delay cells go between the leaf net and clk0 of one buffer macro, so
# that this pin is the latest of clk_core by several nanoseconds.
set sram [$block findInst {u_core.u_buffer.g_bank\[2\].u_lo.u_sram}]
set clock_pin [$sram findITerm clk0]
set driver [$clock_pin getNet]
set pin_box [$clock_pin getBBox]
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
$clock_pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell clock_tree_delay_$stage]
    $cell setLocation [$pin_box xMin] [$pin_box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $driver
    set driver [odb::dbNet_create $block clock_tree_delay_net_$stage]
    [$cell findITerm X] connect $driver
}
$clock_pin connect $driver
puts "clk0 of [$sram getName] is behind $stage delay cells"

# DATABASE AND PARASITICS
# No clock is defined here, so the estimate covers the clock nets as well.
write_db $::env(CLOCK_TREE_BAD_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CLOCK_TREE_BAD_SPEF)
