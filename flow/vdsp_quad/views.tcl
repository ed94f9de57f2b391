# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(QUAD_CORNER)
set corners [list $corner]
source flow/vdsp_quad/setup.tcl

read_db $build/3_place.odb
source $platform_dir/setRC.tcl
set ::env(QUAD_VIEWS) 1
read_sdc constraints/vdsp_quad.sdc
estimate_parasitics -placement

# TIMING VIEW
# write_timing_model puts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
set library vdsp_quad_[file rootname [string map {sky130_fd_sc_hd__ ""} [dict get $corner_libs $corner]]]
file mkdir $build/views
write_timing_model -library_name $library -cell_name vdsp_quad $build/views/$library.lib

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build/views/vdsp_quad.lef
}
