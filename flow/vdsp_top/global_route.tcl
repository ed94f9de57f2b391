source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1
load_stage cts
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# GLOBAL ROUTE
# The tree is built, so every net is routed here and detailed routing
# follows these routes. Repair works inside incremental routes: a full
# reroute after repair moved the broadcast nets and lost 3.9 ns of what the
# repair had won.
set_global_routing_adjustment
pin_access
file mkdir $build/reports
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -allow_congestion \
  -congestion_iterations 60 -verbose
estimate_parasitics -global_routing

utl::teeFileBegin $build/reports/global_route_before.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -format end
report_broadcast
utl::teeFileEnd

# REPAIR ON ROUTED ESTIMATES
# A slew margin of 30% leaves room for the diodes' load. The partition's
# fast view read hold 20 ps better than flat timing of both netlists did,
# so hold gets 0.1 ns of margin here.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -setup_margin 0.05
global_route -start_incremental
legalise
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/global_route_repair_congestion.rpt

# A copy before the antenna repair, which has stopped runs here, so that a
# trial can start from the repaired placement.
write_db $build/global_route_repaired.odb

# ANTENNAS
# Jumpers first, then one round of diodes for what is left, and setup is
# repaired again for their load. The router puts no jumper on a net that
# already has a diode, so mixed rounds only stack diodes on it. The network
# region is taken away while the diodes are legalised (setup.tcl), and a
# legaliser stop ends the run. The diodes' load needs a slew margin of 50%.
repair_antennas_without_region sky130_fd_sc_hd__diode_2 -jumper_only -iterations 5 -ratio_margin 30 -allow_congestion
repair_antennas_without_region sky130_fd_sc_hd__diode_2 -diode_only -iterations 1 -ratio_margin 30 -allow_congestion
global_route -start_incremental
legalise
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_route -start_incremental
legalise
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/global_route_final_congestion.rpt
estimate_parasitics -global_routing

# REPORTS
utl::teeFileBegin $build/reports/global_route.rpt
report_design_area
check_antennas
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
report_broadcast
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

save_stage global_route
