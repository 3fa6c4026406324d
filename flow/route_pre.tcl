# conb_1 against some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The platform reserves 20% of every layer's tracks. On the placed database
# of run A1 that left 18,286 overflow, 15,190 of it over the macros, where
# nets cross for want of room in the channels around them; with 10%
# reserved the same placement gave 8,093 (7,132 over the macros).
set_global_routing_layer_adjustment met1-met4 0.1
