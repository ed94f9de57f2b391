source flow/eco/common.tcl

# ANTENNAS AND FILL OF A ROUTED ROUND
set name $::env(ECO_NAME)
read_db $eco_build/${name}_routed.odb
set_constraints
set_routing
finish_patch $name
if {$name eq "eco_1"} {
  write_db $eco_build/eco_1.odb
} else {
  file mkdir $eco_build/final
  write_db $eco_build/final/$block_name.odb
  write_def $eco_build/final/$block_name.def
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $eco_build/final/$block_name.v
}
