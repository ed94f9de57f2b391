source flow/vdsp_top/setup.tcl
load_stage global_place

# TIES
# Synthesis leaves one tie cell for the whole die, quad_index included.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# ELECTRICAL AND SETUP
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# Long nets get a repeater every 800 um. Left to slew alone, buffers came
# 2 mm apart on the broadcast, with 0.9 ns of wire delay and 1.7 ns slews
# between them on the routed layout.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100

save_stage repair
