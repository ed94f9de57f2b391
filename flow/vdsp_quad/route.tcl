source flow/vdsp_quad/setup.tcl

read_db $build/5_1_global_route.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# Signals keep to met1 to met4, since the top's straps run on met5.
set_routing_layers -signal met1-met4 -clock met3-met4
set route_args [list -output_drc $build/reports/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Wires that the router moved can break the ratio again, so repair and
# route until the check is clean or three rounds are spent.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
  detailed_route {*}$route_args
}

# FILL
# Metal fill stops at met4 like the signals.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
density_fill -rules flow/vdsp_quad/fill.json
global_connect

# REPORTS
utl::teeFileBegin $build/reports/5_route.rpt
report_design_area
check_antennas
set report [open $build/reports/5_route_drc.rpt]
puts "router violations: [regexp -all {violation type} [read $report]]"
close $report
utl::teeFileEnd

write_db $build/5_route.odb
