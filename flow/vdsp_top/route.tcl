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
# route until the check is clean or three rounds are spent.
# Diodes beside partition pins at the vertical channel, which has no rows,
# stopped the legaliser (DPL-0036); they are then legalised with a wider
# reach, as in global route. That leaves some of them away from the routes
# planned for them, and run top_route_centre had 351 nets open at diodes.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10} message]} {
    puts "antenna repair stopped: $message"
    legalise_placement -max_displacement {2000 600}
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
