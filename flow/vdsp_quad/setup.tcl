set_thread_count 4

set build build/vdsp_quad
if {[info exists ::env(QUAD_BUILD)]} {
  set build $::env(QUAD_BUILD)
}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# LIBRARIES
# Stages time the slow and fast corners together; a view is written with
# its own corner alone.
set corner_libs {
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner]
}
