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
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -allow_congestion \
  -congestion_iterations 60 -verbose
estimate_parasitics -global_routing

file mkdir $build/reports
utl::teeFileBegin $build/reports/global_route_before.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -format end
report_broadcast
utl::teeFileEnd

# LEGALISATION
# The legaliser left a buffer that repair had sized up over the tap beside
# it (DPL-0005), reported no failure, and left it there when run again.
# Cells over a tap are therefore moved one cell width aside before a second
# legalisation.
proc cells_over_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $taps [$box yMin]]} continue
    foreach tap [dict get $taps [$box yMin]] {
      if {[lindex $tap 0] < [$box xMax] && [lindex $tap 1] > [$box xMin]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
proc legalise {} {
  legalise_placement -max_displacement {1000 300}
  if {[catch {check_placement -verbose} message]} {
    foreach inst [cells_over_taps] {
      lassign [$inst getLocation] x y
      puts "moving [$inst getName] off a tap"
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    }
    legalise_placement -max_displacement {2000 600}
    check_placement -verbose
  }
}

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

# ANTENNAS
# Global route has already hopped long nets up a layer. Diodes go where
# that was not enough, and setup is repaired again for their load.
# In the first routed run, legalising the diodes stopped the run (DPL-0036)
# on twelve diodes beside macro pins without rows nearby. Such a stop is
# reported, and the legaliser then gets a wider reach for every cell.
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion} message]} {
  puts "antenna repair stopped: $message"
  legalise_placement -max_displacement {2000 600}
}
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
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
