# LAYER ADJUSTMENTS
# met1 carries the rails and most cell pins, so it keeps the most back. The
# routes out of the south SRAM row's read faces cross gcells at the row's
# top edge that have no free vertical track, and with the larger scheduler
# they overflowed there (59 edges with 0.20, 0.10 and 0.20 on met2 to met4,
# 57 with 0.10, 0.05 and 0.10). The other layers therefore keep almost
# nothing back, and the router gets more rounds to find the detours.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.05
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 100 -congestion_report_iter_step 20 -verbose"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# HELD NETS
# The test_mode nets and the SRAM read data pin nets are held from the
# floorplan on, so that placement and the tree leave them alone. They are
# released here, since antenna repair must be free to put diodes on them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [regexp {^(test_mode|sram_data_driver_\d+_in$)} [$net getName]]} {
        $net setDoNotTouch 0
    }
}
