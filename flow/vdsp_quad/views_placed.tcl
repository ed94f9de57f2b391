# Views of the placed partition for CI, where the top is placed without a
# routed partition. One corner a session, ideal clock.
set corner $::env(QUAD_CORNER)
set corners [list $corner]
source flow/vdsp_quad/setup.tcl

read_db $build/3_place.odb
set ::quad_timing_view 1
read_sdc constraints/vdsp_quad.sdc

set output $::env(QUAD_VIEWS_OUT)
set library vdsp_quad_[file rootname [string map {sky130_fd_sc_hd__ ""} [dict get $corner_libs $corner]]]
file mkdir $output
write_timing_model -library_name $library -cell_name vdsp_quad $output/$library.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $output/vdsp_quad.lef
}
