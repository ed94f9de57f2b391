set level $::env(HANDOFF_LEVEL)
set output $::env(HANDOFF_OUT)
set pvt $::env(HANDOFF_PVT)
set corner [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $pvt]
set corners [list $corner]
source flow/handoff/libraries.tcl

read_db $::env(HANDOFF_DB)
read_spef $output/${level}_$corner.spef

# The view is written with scan_en free, so that it holds the paths of both
# modes.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::quad_timing_view 1
set ::top_timing_view 1
read_sdc $::env(HANDOFF_CONSTRAINTS)/$level.sdc

# The top's SDC gives scan_en's paths three cycles in the flow's mode. A view
# carries margins, not exceptions, so the multicycle is taken out here.
if {$level eq "vdsp_top"} {
  unset_path_exceptions -setup -from [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports scan_en]
}

# TIMING VIEWS
set view_pvt $pvt
set view_cell $level
set view_library ${level}_$pvt
set view_spef $output/${level}_$corner.spef
set view_tables [file dirname $output]/logs/${level}_view_$pvt.tsv
set view_files [list $output/$view_library.lib $output/${view_library}_hold.lib]
source flow/handoff/timing_model.tcl
