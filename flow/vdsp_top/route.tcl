source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1
load_stage global_route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# DETAILED ROUTE
# The router follows the global routes stored with the database.
set route_args [list -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Wires that the router moved can break the ratio again, so repair and
# route until the check is clean or three rounds are spent. The network
# region is taken away while the diodes are legalised, and the new diodes beside
# network and centre pins then join it (setup.tcl). Run top_route_centre legalised
# failed diodes with a 2 mm reach instead and had 351 nets open at them.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas_without_region sky130_fd_sc_hd__diode_2 -ratio_margin 10
  # Routed cells move only if the placement is no longer legal.
  claim_network_cells
  if {[catch {check_placement -verbose} message]} {
    puts "legalising after antenna repair: $message"
    legalise
  }
  detailed_route {*}$route_args
}

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# REPORTS
utl::teeFileBegin $build/reports/route.rpt
report_design_area
check_antennas
set report [open $build/reports/route_drc.rpt]
puts "router violations: [regexp -all {violation type} [read $report]]"
close $report
utl::teeFileEnd

save_stage route
