source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# GLOBAL ROUTE
# Global route hops long nets up a layer where the antenna ratio needs it
# (GRT jumpers). Diodes on top of that failed: with a margin of 30% the
# first global route found 845 nets to mend, and legalising their diodes
# beside the macro pins stopped the run (DPL-0036 on 14 cells). What the
# router leaves is counted after detailed routing. Fifty rounds against
# overflow took 6 minutes and left 74, so ten are spent.
set_global_routing_adjustment
pin_access
global_route -congestion_report_file $build/reports/route_congestion.rpt -allow_congestion \
  -congestion_iterations 10 -verbose

# Repair here is left to the ECO round on the extracted layout. Inside an
# incremental route it stopped the incremental router (GRT-0232, congestion
# too high) after ten minutes of repair_design; routed again in full after
# it, the broadcast nets took other paths and lost 3.9 ns of what the
# repair had won.
estimate_parasitics -global_routing

utl::teeFileBegin $build/reports/route_global.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_broadcast
utl::teeFileEnd

# DETAILED ROUTE
# The first pass left 12,117 markers after 5 minutes, and each later pass
# took as long. The router stops after two passes to meet the schedule;
# markers left then show in the report.
set route_args [list -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_end_iter 2]
detailed_route {*}$route_args

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

utl::teeFileBegin $build/reports/route.rpt
report_design_area
check_antennas
puts "router violations: [llength [$block getMarkerCategories]]"
utl::teeFileEnd

save_stage route
