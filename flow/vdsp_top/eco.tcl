source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1

# ROUNDS
# Round 1 works on the routed database and round 2 on that of round 1, each
# with its own extraction. A clock-leaf split in round 1 changes nets whose
# extracted wire no longer holds, so timing repair waits for round 2 then.
set round $::env(TOP_ECO_ROUND)
set input [dict get {1 route 2 eco_1} $round]
load_stage $input
read_spef -corner slow $build/spef/${input}_slow.spef
read_spef -corner fast $build/spef/${input}_fast.spef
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
utl::teeFileBegin $build/reports/eco_${round}_before.rpt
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
# Leaves are split in round 1 only. One still slow in round 2 is left for
# sign-off's clock check to report.
if {$round == 2} {
  set slow_leaves {}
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
      lappend old_cells [list $inst [[$inst getMaster] getName]]
    }
  }

  # REPAIR
  set_global_routing_adjustment
  global_route -start_incremental

  # A slow leaf's driver goes to clkbuf_16; a leaf that has one already is
  # split, and a copy of its driver at the far sinks' centre takes the sinks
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
    # The copy is fed from the driver's own input, so that the far sinks keep
    # the leaf's number of stages. Placed in series half way out instead (run
    # top_eco_clock), it made them up to 0.3 ns later at ss, and flat skew
    # rose from 0.575 to 0.891 ns.
    set bx [expr {$sx / $n}]
    set by [expr {$sy / $n}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set buffer [odb::dbInst_create $block $master clock_split_$split]
    set split_net [odb::dbNet_create $block clock_split_${split}_net]
    $split_net setSigType CLOCK
    set feed [[$driver_inst findITerm A] getNet]
    [$buffer findITerm A] connect $feed

    # The feed now carries the wire out to the copy. Where the tree builder
    # drove it with a small delay buffer, that buffer's delay rose by 0.3 ns
    # (run top_eco_clock_copy) and its other leaf came late, so it goes to
    # clkbuf_16 too.
    foreach iterm [$feed getITerms] {
      set feed_inst [$iterm getInst]
      set feed_master [[$feed_inst getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {__clk(buf|dlybuf4s\d+)_\d+$} $feed_master] && $feed_master ne "sky130_fd_sc_hd__clkbuf_16"} {
        puts "clock feed [$feed getName]: [$feed_inst getName] $feed_master to clkbuf_16"
        replace_cell [$feed_inst getName] sky130_fd_sc_hd__clkbuf_16
      }
    }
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
  if {$split == 0} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.03
  }

  # Cells that were there keep their places: only new and resized ones move.
  set kept {}
  foreach cell $old_cells {
    lassign $cell inst master
    if {[[$inst getMaster] getName] eq $master} {
      lappend kept $inst
    }
  }
  foreach inst $kept {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  legalise_placement -max_displacement {1000 300}
  foreach inst $kept {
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
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_${round}_congestion.rpt

  # ROUTE
  set route_args [list -output_drc $build/reports/eco_${round}_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # ANTENNAS
  # Rerouted nets can break the ratio again: repair and route, as in the
  # route stage, for at most two passes.
  for {set pass 1} {$pass <= 2 && [check_antennas]} {incr pass} {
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

if {$round == 1} {
  save_stage eco_1
} else {
  file mkdir $build/final
  write_db $build/final/vdsp_top.odb
  write_def $build/final/vdsp_top.def
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build/final/vdsp_top.v
}
