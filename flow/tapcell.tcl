# Rows stop 5 um short of every macro, which keeps logic off the macro pins and
# leaves the SRAM pin drivers within reach of them.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5 -halo_width_y 5
