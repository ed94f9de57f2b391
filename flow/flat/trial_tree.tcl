set_thread_count 4

# LIBRARIES
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $::env(FLAT_QUAD_VIEWS)/vdsp_quad_ss_100C_1v60.lib
read_db $::env(FLAT_DB)

# TRIAL CLOCK TREE
# Only for clock latencies in a trial flat run. The top's own flow builds the
# tree that is signed off.
read_sdc constraints/vdsp_top.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set_routing_layers -signal met1-met5 -clock met3-met5

# With the macros' Liberty insertion delays the builder added 160 delay
# buffers and 10 ns of skew, so they are left out here.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 300}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
write_db $::env(FLAT_TREE_DB)
