source flow/vdsp_top/setup.tcl
load_stage placed
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/timing.rpt
file delete $report
proc section {title command} {
  global report
  tee -file $report -append -quiet [list puts "\n== $title"]
  tee -file $report -append -quiet [list uplevel #0 $command]
}

# SIZE
set block [ord::get_db_block]
set counts [dict create logic 0 taps 0 macros 0 flops 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match *tapvpwrvgnd* $name]} {
    dict incr counts taps
  } else {
    dict incr counts logic
    if {[$master isSequential]} { dict incr counts flops }
    if {[regexp {^(input|output|place|split|rebuffer|wire|max_cap|max_length|load_slew)\d+} [$inst getName]]} {
      dict incr counts buffers
    }
  }
}
set die [$block getDieArea]
section "die and cells" {
  puts [format "die %.2f x %.2f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
  puts "own logic cells [dict get $counts logic] (flops [dict get $counts flops], added by repair [dict get $counts buffers]), taps [dict get $counts taps], macros [dict get $counts macros]"
}
section "area" {report_design_area}

# TIMING AT THE SLOW CORNER
section "setup, slow corner" {
  report_worst_slack -max
  report_tns -max
}
section "worst setup paths, slow corner" {
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
}
section "endpoints by slack, slow corner" {
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
}

# BROADCAST
# A move register in a partition drives move_data, the network selects it,
# and broadcast_data returns to every partition without a register.
set sources [get_pins -quiet {u_quad*/move_data[*]}]
foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
  section "broadcast into $quad" {
    report_checks -path_delay max -scenes slow -through $sources -to [get_pins $quad/broadcast_data[*]] -fields {slew cap fanout} -digits 3
  }
}

# ELECTRICAL
section "slew, capacitance and fanout" {report_check_types -max_slew -max_capacitance -max_fanout -violators}
section "hold, fast corner, ideal clock" {report_worst_slack -min}
