set level $::env(HANDOFF_LEVEL)
set output $::env(HANDOFF_OUT)
set pvt $::env(HANDOFF_PVT)
set corner [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $pvt]
set corners [list $corner]
source flow/handoff/libraries.tcl

read_db $::env(HANDOFF_DB)
read_spef $output/${level}_$corner.spef
set ::quad_timing_view 1
set ::top_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)/$level.sdc

# write_timing_model puts the source latency into the model. The tree's own
# insertion delay stays in every arc, since the clock is propagated.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$pvt -cell_name $level $output/${level}_$pvt.lib
