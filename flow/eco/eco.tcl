source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1
package require json

# The frozen top's views and database are read from its own build folder,
# and everything that the ECO writes goes to its own.
set eco_build $::env(ECO_BUILD)
set round $::env(ECO_ROUND)
file mkdir $eco_build/reports
set block_name vdsp_top

# NET SIGNATURES
# A net whose pins change or move loses its wires, and only those nets are
# routed again.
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

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the database lacks"
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "patch names cell $name, which the database lacks"
  }
  return $inst
}

# Clock source of a register: the clock gate or port that its leaf is
# buffered from.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc patch_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      if {[string match *__diode_* [[$peer getMaster] getName]]} continue
      lassign [$other getAvgXY] ok x y
      if {!$ok} {
        lassign [$peer getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# ANTENNAS AND FILL
# Rerouted nets can break the antenna ratio again: repair and route, as in
# the top's route stage, for at most three passes. This runs in a session of
# its own, since antenna repair in the session that removed the patch's dead
# cells stopped on a removed instance (signal 11 in RepairAntennas::setDiodeLoc,
# run eco_trial1).
proc finish_patch {name} {
  global eco_build
  set route_args [list -output_drc $eco_build/reports/${name}_drc.rpt -verbose 1]
  for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
    # Placed cells are locked, so that only the new diodes can move.
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
      }
    }
    repair_antennas_without_region sky130_fd_sc_hd__diode_2 -ratio_margin 10
    claim_network_cells
    if {[catch {check_placement -verbose} message]} {
      puts "legalising after antenna repair: $message"
      legalise_placement -max_displacement {500 100}
    }
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    detailed_route {*}$route_args
  }
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
}

if {$round == 1} {
  # ROUND 1: THE PATCH
  read_db $build/final/$block_name.odb
  set_constraints
  set_routing
  set block [ord::get_db_block]
  set db [ord::get_db]

  read_spef -corner slow $eco_build/spef/frozen_slow.spef
  read_spef -corner fast $eco_build/spef/frozen_fast.spef
  set file [open $::env(ECO_PATCH)]
  set patch [json::json2dict [read $file]]
  close $file

  remove_fillers
  set before [net_signatures $block]
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
      lappend old_cells $inst
    }
  }

  set_global_routing_adjustment
  global_route -start_incremental

  # NEW NETS AND CELLS
  foreach name [dict get $patch nets] {
    if {[$block findNet $name] ne "NULL"} {
      error "patch net $name exists already"
    }
    odb::dbNet_create $block $name
  }
  set new_cells {}
  set new_flops {}
  foreach cell [dict get $patch cells] {
    set name [dict get $cell name]
    set master_name [dict get $cell master]
    # A new register is placed as the scan twin of its flop.
    set clocked [expr {[dict exists $cell clock] && [dict get $cell clock]}]
    if {$clocked} {
      if {![regsub {__dfxtp_} $master_name {__sdfxtp_} master_name]} {
        error "new register $name is a $master_name, which has no scan twin"
      }
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net_name} [dict get $cell pins] {
      [$inst findITerm $pin] connect [find_net $block $net_name]
    }
    lappend new_cells $inst
    if {$clocked} {
      lappend new_flops $inst
    }
  }

  # RECONNECTIONS AND SWEEP
  foreach change [dict get $patch connect] {
    set inst [find_inst $block [dict get $change inst]]
    set iterm [$inst findITerm [dict get $change pin]]
    $iterm disconnect
    $iterm connect [find_net $block [dict get $change net]]
  }
  set removed 0
  foreach name [dict get $patch remove] {
    odb::dbInst_destroy [find_inst $block $name]
    incr removed
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "patch: [llength $new_cells] cells added ([llength $new_flops] registers), [llength [dict get $patch connect]] pins moved, $removed cells removed"

  # PLACES
  # Each new cell starts at the median of the pins that it connects to, and
  # cells that feed other new cells follow them in a second pass.
  foreach pass {1 2 3} {
    foreach inst $new_cells {
      set location [patch_location $inst]
      if {[llength $location]} {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "new cell [$inst getName] has no placed neighbour"
    }
  }

  # SCAN AND CLOCK OF NEW REGISTERS
  # A new register goes into the chain just ahead of the nearest scan flop
  # of the same clock, takes that flop's scan enable, and hangs on the
  # clock leaf of that clock nearby whose farthest sink is the fastest.
  set synth_text [read [open $eco_build/synth/$block_name.v]]
  foreach flop $new_flops {
    set name [$flop getName]
    # The database escapes brackets in names and the netlist does not.
    set plain [string map {\\[ [ \\] ]} $name]
    set escaped [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $plain]
    if {![regexp "$escaped\\s*\\((\[^;\]*?)\\);" $synth_text -> pins] || ![regexp {\.CLK\(\s*\\?([^ )]+)\s*\)} $pins -> clock_name]} {
      error "the synthesized netlist gives no clock for $name"
    }
    if {$clock_name eq "clk"} {
      set root clk
    } else {
      # A gated clock comes from a clock gate of the same name in both.
      if {![regexp "sky130_fd_sc_hd__sdlclkp_\\d+\\s+\\\\?(\\S+)\\s*\\(\[^;\]*\\.GCLK\\(\\s*\\\\?[string map {. \\. [ \\[ ] \\]} $clock_name]\\s*\\)" $synth_text -> root]} {
        error "no clock gate drives $clock_name in the synthesized netlist"
      }
    }
    lassign [$flop getLocation] fx fy
    set candidates {}
    foreach inst [$block getInsts] {
      if {![string match *__sdfxtp_* [[$inst getMaster] getName]] || $inst eq $flop} continue
      if {[lsearch -exact $new_flops $inst] >= 0} continue
      lassign [$inst getLocation] x y
      lappend candidates [list [expr {abs($x - $fx) + abs($y - $fy)}] $inst]
    }
    set next ""
    set leaves {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      set inst [lindex $candidate 1]
      set leaf [[$inst findITerm CLK] getNet]
      if {[clock_root $leaf] ne $root} continue
      if {$next eq ""} {
        set next $inst
      }
      if {[lsearch -exact $leaves $leaf] < 0} {
        lappend leaves $leaf
      }
      if {[llength $leaves] >= 6} break
    }
    if {$next eq ""} {
      error "no scan flop on clock $root for $name"
    }

    # Scan: previous -> new -> next.
    set scan_data [[$next findITerm SCD] getNet]
    [$flop findITerm SCD] connect $scan_data
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]

    # Clock: the leaf with the least slew at its slowest sink.
    set best ""
    set best_slew 1e9
    foreach leaf $leaves {
      set slew 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {[llength $pin]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
          }
        }
      }
      if {$slew < $best_slew} {
        set best_slew $slew
        set best $leaf
      }
    }
    [$flop findITerm CLK] connect $best
    puts [format "register %s: scan ahead of %s, clock leaf %s (slowest sink %.3f ns at ss before)" \
      $name [$next getName] [$best getName] $best_slew]
  }

  # LEGALISATION
  # Cells that were there keep their places: only new cells move.
  foreach inst $old_cells {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  legalise_placement -max_displacement {500 100}
  check_placement -verbose
  foreach inst $old_cells {
    $inst setPlacementStatus PLACED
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
  global_route -end_incremental -allow_congestion -congestion_report_file $eco_build/reports/eco_1_congestion.rpt
  detailed_route -output_drc $eco_build/reports/eco_1_drc.rpt -verbose 1
  write_db $eco_build/eco_1_routed.odb
} elseif {$round eq "finish"} {
  # ANTENNAS AND FILL OF A ROUTED ROUND
  set name $::env(ECO_NAME)
  read_db $eco_build/${name}_routed.odb
  set_constraints
  set_routing
  finish_patch $name
  if {$name eq "eco_1"} {
    write_db $eco_build/eco_1.odb
  } else {
    file mkdir $eco_build/final
    write_db $eco_build/final/$block_name.odb
    write_def $eco_build/final/$block_name.def
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $eco_build/final/$block_name.v
  }
} else {
  # ROUND 2: TIMING OF THE NEW PATHS
  read_db $eco_build/eco_1.odb
  set_constraints
  set_routing
  set block [ord::get_db_block]
  read_spef -corner slow $eco_build/spef/eco_1_slow.spef
  read_spef -corner fast $eco_build/spef/eco_1_fast.spef

  # Only the patch's cells and nets may change: every other cell and net is
  # dont_touch while repair runs.
  set file [open $::env(ECO_PATCH)]
  set patch [json::json2dict [read $file]]
  close $file
  set patch_names [dict create]
  foreach cell [dict get $patch cells] {
    dict set patch_names [dict get $cell name] 1
  }
  set new_cells {}
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $patch_names [$inst getName]]} {
      lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
      lappend old_cells $inst
    }
  }
  set new_nets {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set new_nets [$net getName] $net
      }
    }
  }
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  puts [format "before repair: setup %.3f ns, hold %.3f ns" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]
  utl::teeFileBegin $eco_build/reports/eco_2_before.rpt
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd

  set repair_needed [expr {$setup_slack < 0 || $hold_slack < 0 || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
  if {!$repair_needed} {
    puts "nothing to repair: the patched database is written unchanged"
  } else {
    remove_fillers
    set before [net_signatures $block]
    set_global_routing_adjustment
    global_route -start_incremental
    set_dont_touch [get_cells [lmap inst $old_cells {$inst getName}]]
    set kept_nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $new_nets [$net getName]]} continue
      lappend kept_nets [$net getName]
    }
    set_dont_touch [get_nets $kept_nets]
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.03
    unset_dont_touch [get_cells [lmap inst $old_cells {$inst getName}]]
    unset_dont_touch [get_nets $kept_nets]

    foreach inst $old_cells {
      $inst setPlacementStatus LOCKED
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    legalise_placement -max_displacement {500 100}
    check_placement -verbose
    foreach inst $old_cells {
      $inst setPlacementStatus PLACED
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
    puts "nets routed again after repair: $rerouted"
    global_route -end_incremental -allow_congestion -congestion_report_file $eco_build/reports/eco_2_congestion.rpt
    detailed_route -output_drc $eco_build/reports/eco_2_drc.rpt -verbose 1
  }
  write_db $eco_build/eco_2_routed.odb
}
