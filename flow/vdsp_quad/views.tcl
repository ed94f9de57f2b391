# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(QUAD_CORNER)
set corners [list $corner]
source flow/vdsp_quad/setup.tcl

read_db $build/final/vdsp_quad.odb
read_spef $build/final/vdsp_quad_$corner.spef
set ::quad_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/vdsp_quad.sdc

# TIMING VIEW
# write_timing_model puts the source latency into the model. The tree's own
# insertion delay stays in every arc, since the clock is propagated.
set_clock_latency -source 0 [all_clocks]
set library vdsp_quad_[file rootname [string map {sky130_fd_sc_hd__ ""} [dict get $corner_libs $corner]]]
file mkdir $build/views
write_timing_model -library_name $library -cell_name vdsp_quad $build/views/$library.lib

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build/views/vdsp_quad.lef
}
