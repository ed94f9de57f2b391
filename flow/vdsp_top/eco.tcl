source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1
load_stage route
read_spef -corner slow $build/spef/route_slow.spef
read_spef -corner fast $build/spef/route_fast.spef
set block [ord::get_db_block]

# MISSES ON THE EXTRACTED LAYOUT
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# The fanout count crashed the timer here (sta::CheckFanouts, signal 11),
# so slew and capacitance are counted alone.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# CLOCK-PIN SLEW
# Sign-off holds every register's clock pin to 150 ps at the typical corner,
# which the tree builder does not see. Run top_signoff_5 read 189 ps on a
# south leaf that spans 1.2 mm with seven sinks, and 153 ps on a gated leaf
# of the program store; the flow's slow corner read the same 0.296 and
# 0.250 ns as sign-off's, about 1.6 times the typical slew. A register pin
# over 0.24 ns at the slow corner marks its leaf for repair.
set clock_pin_slew_limit 0.24e-9
proc slow_clock_leaves {limit} {
  set leaves [dict create]
  foreach pin [get_pins -quiet */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {__(s?dfx|dfrtp|dfstp|sdfrtp|edfx|sedfx)} [[$inst getMaster] getName]]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit * 1e9} continue
    set net [[$inst findITerm CLK] getNet]
    dict set leaves [$net getName] $net
  }
  return [dict values $leaves]
}
set slow_leaves [slow_clock_leaves $clock_pin_slew_limit]
puts [format "before the round: setup %.3f ns, hold %.3f ns, %d slew or capacitance misses, %d clock leaves over %.2f ns" \
  [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $electrical [llength $slow_leaves] [expr {$clock_pin_slew_limit * 1e9}]]
utl::teeFileBegin $build/reports/eco_before.rpt
check_antennas
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

# TOP_ECO_ROUNDS=0 writes the routed database as it stands, with the misses
# above, when there is no time for another detailed route.
set rounds 1
if {[info exists ::env(TOP_ECO_ROUNDS)]} {
  set rounds $::env(TOP_ECO_ROUNDS)
}
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && [llength $slow_leaves] == 0} {
  puts "nothing to repair: the routed database is written unchanged"
} elseif {$rounds == 0} {
  puts "no ECO round asked for: the routed database is written with its misses"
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
  set before [net_signatures $block]
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend old_cells $inst
    }
  }

  # REPAIR
  set_global_routing_adjustment
  global_route -start_incremental

  # A slow leaf's driver goes to clkbuf_16; a leaf that has one already is
  # split, and a new clkbuf_16 at the far sinks' centre takes the sinks
  # farther from the driver than half the farthest one.
  set split 0
  foreach net $slow_leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      puts "clock leaf [$net getName]: [$driver_inst getName] [[$driver_inst getMaster] getName] to clkbuf_16"
      replace_cell [$driver_inst getName] sky130_fd_sc_hd__clkbuf_16
      continue
    }
    lassign [$driver_inst getLocation] dx dy
    set far 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    # The split is made in the database, since the pin names carry
    # brackets that get_pins read as patterns (a first try moved none).
    set far_sinks {}
    set sx 0
    set sy 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $far / 2 && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
        lappend far_sinks $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {![llength $far_sinks]} continue
    set n [llength $far_sinks]
    # Half way between the driver and the far sinks, so that each buffer
    # drives about half of the wire.
    set bx [expr {($dx + $sx / $n) / 2}]
    set by [expr {($dy + $sy / $n) / 2}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set buffer [odb::dbInst_create $block $master clock_split_$split]
    set split_net [odb::dbNet_create $block clock_split_${split}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach iterm $far_sinks {
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    puts "clock leaf [$net getName]: $n of [llength $sinks] sinks to clock_split_$split at ([expr {$bx / 1000.0}] [expr {$by / 1000.0}])"
    incr split
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.08 -setup_margin 0.03

  # Cells that were there keep their places: only new and resized ones move.
  foreach inst $old_cells {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  legalise_placement -max_displacement {1000 300}
  foreach inst $old_cells {
    $inst setPlacementStatus PLACED
  }
  # With its neighbours locked, the legaliser left resized cells over them
  # and over taps (DPL-0033 in run top_route_centre), so every cell may then
  # move, and cells over a tap are first stepped aside (setup.tcl).
  if {[catch {check_placement -verbose} message]} {
    puts "legalising again: $message"
    legalise
  }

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
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

  # ROUTE
  set route_args [list -output_drc $build/reports/eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # ANTENNAS
  # Rerouted nets can break the ratio again: repair and route, as in the
  # route stage, for at most two rounds.
  for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    repair_antennas_without_region sky130_fd_sc_hd__diode_2 -ratio_margin 10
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
}

file mkdir $build/final
write_db $build/final/vdsp_top.odb
write_def $build/final/vdsp_top.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build/final/vdsp_top.v
