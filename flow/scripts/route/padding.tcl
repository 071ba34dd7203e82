# Placement padding of tie cells

# Keep conb_1 one site from its neighbours, since abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
