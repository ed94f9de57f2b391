read_db $::env(HANDOFF_DB)

# The partition's abstract blocks whole layers. The top's keeps the real
# shapes, so the north-east keep-out stays free for the PLL.
if {$::env(HANDOFF_BLOAT)} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
} else {
  write_abstract_lef $::env(HANDOFF_LEF)
}
