source flow/eco/common.tcl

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
# The dead cells are disconnected here and destroyed in the last stage.
# odb gives a destroyed cell's number to the next new one, and a new
# antenna diode then carried the old cell's pin data into the router
# (DRT-0106 on pin B1 of a diode, and signal 11 in repair_antennas).
set removed 0
foreach name [dict get $patch remove] {
  foreach iterm [[find_inst $block $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      $iterm disconnect
    }
  }
  incr removed
}
puts "patch: [llength $new_cells] cells added ([llength $new_flops] registers), [llength [dict get $patch connect]] pins moved, $removed cells disconnected"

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

# ISOLATION OF REUSED NETS
# A net of the frozen design that feeds patch gates gets a buffer of its
# own for them, placed at its driver, when it feeds two or more of them or
# one more than 50 um from the driver. Its old loads then keep their timing,
# and the long new wire is on the buffer's side, which the repair round may
# change. Without it the reset's inverter took nine loads and s_axis_tready
# missed setup by 0.241 ns (run eco_make_5); with the buffers at their loads'
# median, the old nets ran out to them and 87 pins broke the slew limit at ss
# (run eco_make_11).
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set isolated 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match eco_net_* [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {![llength $loads]} continue
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] dx dy
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set far 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  if {[llength $loads] < 2 && $far <= 50000} continue
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] eco_isolate_$isolated]
  set isolated_net [odb::dbNet_create $block eco_isolate_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $isolated_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $isolated_net
  }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  incr isolated
}
puts "reused nets isolated by a buffer: $isolated"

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

# LEGALISATION AND ELECTRICAL REPAIR
# Cells that were there keep their places: only new cells move. The
# patch's gates are the synthesized sizes, and a hold-path enable of the
# input stage drives 40 gates from an o21ai_0 (slew 4.02 ns against 1.5 in
# run eco_make_2), so the new nets are repaired on placement parasitics
# before they are routed.
foreach inst $old_cells {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalise_new_cells
estimate_parasitics -placement
protect_old_cells $new_cells 1
repair_design -slew_margin 20 -cap_margin 20
protect_old_cells $new_cells 0
legalise_new_cells
foreach inst $old_cells {
  $inst setPlacementStatus PLACED
}

# Cells that the frozen database lacks carry a property, so that the
# repair round can tell them from the rest.
set old_names [dict create]
foreach inst $old_cells {
  dict set old_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $old_names [$inst getName]]} {
    odb::dbIntProperty_create $inst eco_new 1
  }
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
