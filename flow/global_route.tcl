# LAYER ADJUSTMENTS
# met1 carries the rails and most cell pins, so it keeps the most back. The
# first global routes overflowed only at the mouth of the south centre gap,
# so the other layers keep little back.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.20
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
