source flow/vdsp_quad/setup.tcl

read_db $build/5_route.odb
source flow/vdsp_quad/layer_rc.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
read_spef -corner slow $build/spef/5_route_slow.spef
read_spef -corner fast $build/spef/5_route_fast.spef
set ::clock_tree_built 1
read_sdc constraints/vdsp_quad.sdc
set block [ord::get_db_block]

# MISSES ON THE EXTRACTED LAYOUT
# Setup and hold are judged against zero here; the margins below are what
# the repair aims for.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
tee -variable violators -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set electrical [regexp -all {VIOLATED} $violators]
set antennas [check_antennas]
puts [format "before the round: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout misses, %d antenna nets" \
  [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $electrical $antennas]

if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && $antennas == 0} {
  puts "nothing to repair: the routed database is written unchanged"
} else {
  # NET SIGNATURES
  # A net whose pins change or move loses its wires, and only those nets
  # are routed again.
  proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      }
      dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
  }

  remove_fillers
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  set before [net_signatures $block]
  set old_masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set old_masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  # REPAIR
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.6
  set_global_routing_layer_adjustment met2 0.45
  set_global_routing_layer_adjustment met3 0.2
  set_global_routing_layer_adjustment met4 0.15
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  # Buffer removal crashed the resizer here (signal 11 in stitchTrees, after
  # RSZ-0075 on two drivers), so the round keeps every buffer.
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.03 -setup_margin 0.03

  # Cells that were there keep their places: only new and resized ones move.
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [net_signatures $block]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "nets routed again: $rerouted"
  global_route -end_incremental -congestion_report_file $build/reports/6_eco_congestion.rpt

  # ROUTE
  set route_args [list -output_drc $build/reports/6_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    detailed_route {*}$route_args
  }

  # FILL
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  density_fill -rules flow/vdsp_quad/fill.json
  global_connect
}

file mkdir $build/final
write_db $build/final/vdsp_quad.odb
write_def $build/final/vdsp_quad.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build/final/vdsp_quad.v
