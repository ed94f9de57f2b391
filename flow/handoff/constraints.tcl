set level $::env(HANDOFF_LEVEL)
set output $::env(HANDOFF_OUT)
set corners {slow fast}
source flow/handoff/libraries.tcl

read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $output/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)/$level.sdc
write_sdc -no_timestamp $output/${level}_$::env(SIGNOFF_MODE).sdc
