source flow/vdsp_top/setup.tcl
load_stage placed
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# The clock net is routed too, though it has no tree yet. Skipped, it
# crashed the router's callback (GRT addDirtyNet) once repair resized a
# flop on it, inside an incremental route or not.
set_global_routing_adjustment
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

file mkdir $build/reports
utl::teeFileBegin $build/reports/global_route_before.rpt
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -format end
report_broadcast
utl::teeFileEnd

# REPAIR
# Routed wires are longer than the placement estimate, mostly up the gaps
# and across the top band. One round of repair mends them ahead of the tree.
# The nets are routed again in full afterwards.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

utl::teeFileBegin $build/reports/global_route.rpt
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -format end
report_broadcast
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

save_stage global_route
