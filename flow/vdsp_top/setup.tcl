set build $::env(TOP_BUILD)
set quad_views $::env(QUAD_VIEWS)
set sram_master $::env(TOP_SRAM)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# LIBRARIES
# The SRAM has a typical view only, read at both corners and derated in the SDC.
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(QUAD_SLOW_LIB)
read_liberty -corner fast $::env(QUAD_FAST_LIB)
foreach corner {slow fast} {
  read_liberty -corner $corner $build/views/$sram_master.lib
}

proc read_views {} {
  global platform quad_views sram_master
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(TOP_SRAM_VIEWS)/lef/$sram_master.lef
  read_lef $quad_views/vdsp_quad.lef
}

# Long top-level nets run on met2 to met4, so the placement estimate takes
# met2 and met3 rather than the platform's met1.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

# The platform's probe and low-power cells stay out of repair, and the
# enable flops have no scan twin.
proc set_constraints {} {
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edfx*}]
  read_sdc constraints/vdsp_top.sdc
  set_parasitics
}

proc set_routing {} {
  set_routing_layers -signal met1-met5 -clock met3-met5
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  set_constraints
  set_routing
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Orientation and slot of each macro, found by master name and the first
# number in the instance name.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}
