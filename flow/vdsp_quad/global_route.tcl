source flow/vdsp_quad/setup.tcl

read_db $build/4_cts.odb
source flow/vdsp_quad/layer_rc.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set ::clock_tree_built 1
read_sdc constraints/vdsp_quad.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# Lower layers keep more of their tracks back for pin access, which cuts the
# detailed router's work. These apply to routing alone, not to the placer.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# ANTENNAS
# Diodes go in ahead of the repair, which then sees their load. A margin of
# 30% leaves room for the detailed router's detours.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# REPAIR ON ROUTED ESTIMATES
# The first run repaired before the diodes, and their load then left 49 slew
# misses and a setup WNS of -0.64 ns on broadcast_data.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Buffers and moved cells give new wires, so antennas are repaired again,
# and setup after them. What antennas remain go to the detailed router.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# REPORTS
utl::teeFileBegin $build/reports/5_1_global_route.rpt
report_design_area
check_antennas
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -group_path_count 3
utl::teeFileEnd

write_db $build/5_1_global_route.odb
