source flow/vdsp_quad/setup.tcl

read_db $build/3_1_global_place.odb
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
read_sdc constraints/vdsp_quad.sdc
estimate_parasitics -placement

# REPAIR
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100

# LEGALISATION
# conb_1 beside some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set block [ord::get_db_block]
set cells 0
set flops 0
set taps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *__tapvpwrvgnd_* $master]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *__sdfxtp_* $master]} {
    incr flops
  }
}
set core [$block getCoreArea]

file mkdir $build/reports
utl::teeFileBegin $build/reports/3_place.rpt
puts [format "core %.2f x %.2f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
puts "cells $cells, scan flops $flops, tap cells $taps"
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 5
utl::teeFileEnd

write_db $build/3_place.odb
