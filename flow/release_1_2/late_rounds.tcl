# Shared by round_3.tcl and round_4.tcl, which set round first.
source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1

# RELEASE 1.2: ROUNDS 3 AND 4
# The top's two rounds leave the routed database in eco_2. Round 3 mends what
# those rounds cannot, on the extracted layout, in one incremental route:
#   partition outputs over the slew limit, since the top's rounds cannot size
#   a partition's driver;
#   clock leaves far later than the rest, which the placement-time balance
#   of cts.tcl did not see;
#   the partitions' clock, against the top registers' mean arrival;
#   network trees whose repeaters stray from the spanning tree of their pins.
# Round 4 repairs timing and slew on round 3's extraction, as the top's
# round 2 does, places the antenna diodes, and writes the final database.
# Each round is a script of its own, so that a change to round 4 leaves
# round 3's database standing.
set stage [dict get {3 eco_2 4 eco_3} $round]
load_stage $stage/vdsp_top
read_spef -corner slow $build/spef/${stage}_slow.spef
if {$round == 4} {
  read_spef -corner fast $build/spef/${stage}_fast.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {dbu_value} {
  global dbu
  return [expr {$dbu_value / double($dbu)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sta prints the names without the escapes that odb keeps, and odb's escapes
# serve as glob escapes in a pattern. Arrivals are in ns.
proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [get_property $pin arrival_max_rise]
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+/\S+)\s} $line -> pin]} {
      error "slew violation without a pin name: $line"
    }
    lappend pins $pin
  }
  if {[llength $pins] < [sta::max_slew_violation_count]} {
    error "read [llength $pins] slew violations, fewer than the [sta::max_slew_violation_count] that sta counts"
  }
  return $pins
}

proc pin_net {block pin} {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name term
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "slew violation on $pin, which the database lacks"
  }
  return [[$inst findITerm $term] getNet]
}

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

proc new_cell {master name x y input output_name} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
  $inst setPlacementStatus PLACED
  return [list $inst $output]
}

# CLOCK LEAVES
# A leaf is a clock net that drives registers or SRAM clock pins. Returns
# the leaves (net, driver, mean register arrival, count), every register's
# arrival, and the nets that a clkbuf drives outside the partitions' clock.
set register {__(s?dfx|dfrtp|dfstp|sdfrtp|edfx|sedfx)[a-z]*_\d+$}
proc clock_leaves {} {
  global block register sram_master
  set leaves {}
  set sink_arrivals {}
  set feeds {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set source [driver_of $net]
    if {$source eq "NULL"} continue
    set source_inst [$source getInst]
    if {[[$source_inst getMaster] isBlock]} continue
    set sinks {}
    set blocks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set term [[$iterm getMTerm] getName]
      if {[$master isBlock] && [$master getName] eq "vdsp_quad"} {
        incr blocks
      } elseif {([regexp $register [$master getName]] && $term eq "CLK") || ([$master getName] eq $sram_master && [string match clk* $term])} {
        lappend sinks $iterm
      }
    }
    if {!$blocks && [regexp {__clkbuf_\d+$} [[$source_inst getMaster] getName]]} {
      lappend feeds [list $net [pin_arrival $source]]
    }
    if {![llength $sinks]} continue
    set total 0.0
    foreach iterm $sinks {
      set value [pin_arrival $iterm]
      lappend sink_arrivals $value
      set total [expr {$total + $value}]
    }
    lappend leaves [list $net $source_inst [expr {$total / [llength $sinks]}] [llength $sinks]]
  }
  return [list $leaves $sink_arrivals $feeds]
}

# The median input arrival of the clock buffers that drive leaves, leaving
# out those in the list.
proc leaf_goal {leaves left_out} {
  set skip [lmap leaf $left_out {[lindex $leaf 1] getName}]
  set inputs {}
  foreach leaf $leaves {
    set source [lindex $leaf 1]
    if {[$source getName] in $skip || [$source findITerm A] eq "NULL" || ![regexp {__clkbuf_\d+$} [[$source getMaster] getName]]} continue
    lappend inputs [pin_arrival [$source findITerm A]]
  }
  set sorted [lsort -real $inputs]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The nearest clock gate above a net, or root.
proc clock_domain {net} {
  for {set seen 0} {$seen < 100} {incr seen} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return root
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master] || [string match *__dlclkp_* $master]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  error "clock path above [$net getName] does not end"
}

# The region tap of cts.tcl above a net, or none.
proc clock_tap {net} {
  for {set seen 0} {$seen < 100} {incr seen} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return none
    }
    set inst [$source getInst]
    if {[string match clkbuf_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  error "clock path above [$net getName] does not end"
}

# The nets below a net through cells with an X output.
proc below {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [expr {$round == 4 ? [sta::worst_slack_cmd min] : 0.0}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "round %d starts: setup %.3f ns at ss%s, %d slew or capacitance misses" $round [expr {$setup_slack * 1e9}] \
  [expr {$round == 4 ? [format ", hold %.3f ns at ff" [expr {$hold_slack * 1e9}]] : ""}] $electrical]
utl::teeFileBegin $build/reports/eco_${round}_before.rpt
report_worst_slack -max
report_tns -max
if {$round == 4} {
  report_worst_slack -min
  report_tns -min
}
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd


set route_args [list -output_drc $build/reports/eco_${round}_drc.rpt -verbose 1]

# Nets whose pins changed or moved lose their wires, and global and detailed
# route take them again.
proc reroute_changed {before} {
  global block build round route_args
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
  detailed_route {*}$route_args
}

proc finish_round {output} {
  global build round
  check_antennas
  puts "antenna violations after round $round: [ant::antenna_violation_count]"

  # FILL
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect

  file mkdir $build/$output
  write_db $build/$output/vdsp_top.odb
  write_def $build/$output/vdsp_top.def
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build/$output/vdsp_top.v
}
