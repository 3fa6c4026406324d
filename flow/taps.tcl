# Rows are cut 5 um back from every macro, which keeps cells off the macro
# pins and leaves the router room to reach them.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5 -halo_width_y 5
