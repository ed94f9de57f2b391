# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold misses at the top.
set corner $::env(QUAD_CORNER)
set corners [list $corner]
source flow/vdsp_quad/setup.tcl

read_db $build/final/vdsp_quad.odb
read_spef $build/final/vdsp_quad_$corner.spef

# The view is written with scan_en free, so that it holds the paths of both
# modes.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::quad_timing_view 1
read_sdc constraints/vdsp_quad.sdc

# TIMING VIEWS
# A setup view with the longest clock-to-output paths and a hold view with
# the shortest, both with the same checks and insertion delay.
set view_pvt [file rootname [string map {sky130_fd_sc_hd__ ""} [dict get $corner_libs $corner]]]
set view_cell vdsp_quad
set view_library vdsp_quad_$view_pvt
set view_spef $build/final/vdsp_quad_$corner.spef
set view_tables $build/logs/7_views_$corner.tsv
set view_files [list $build/views/$view_library.lib $build/views/${view_library}_hold.lib]
file mkdir $build/views $build/logs
source flow/handoff/timing_model.tcl

# ABSTRACT
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build/views/vdsp_quad.lef
}
