source flow/vdsp_top/setup.tcl
load_stage repair

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalise_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose

save_stage placed
