set corner_pvt {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# The SRAM has a typical view only, read at every corner and derated in the SDC.
# The partition's hold view sits beside its setup view, with _hold added.
define_corners {*}$corners
foreach name $corners {
  read_liberty -corner $name $cell_libs/sky130_fd_sc_hd__[dict get $corner_pvt $name].lib
  if {$level eq "vdsp_top"} {
    set quad_view $::env(QUAD_[string toupper $name]_LIB)
    read_liberty -corner $name -max $quad_view
    read_liberty -corner $name -min [file rootname $quad_view]_hold.lib
    read_liberty -corner $name $::env(TOP_BUILD)/views/$::env(TOP_SRAM).lib
  }
}
