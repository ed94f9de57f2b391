source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1
package require json

# The frozen top's views and database are read from its own build folder,
# and everything that the ECO writes goes to its own.
set eco_build $::env(ECO_BUILD)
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
# repair_antennas stopped with signal 11 in RepairAntennas::setDiodeLoc on
# every patched database (runs eco_trial1 and eco_make_1, in the session of
# the patch and in a fresh one alike), so the patch's diodes are placed
# here: one diode_2 beside each pin that check_antennas marks, legalised with
# every other cell locked, and the net routed again. Three passes at most.
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  close $file
  return $pins
}

# Repair may change only the patch: every other cell, and every net that
# no patch cell drives, is dont_touch while it runs. Cells with an input on
# a new net stay free, since a buffer can't be put ahead of a dont_touch
# pin (RSZ-3006 on a request entry's D pin, run eco_make_3).
proc protect_old_cells {new_cells flag} {
  set block [ord::get_db_block]
  set new_names [dict create]
  set new_nets [dict create]
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set new_nets [[$iterm getNet] getName] 1
        foreach load [[$iterm getNet] getITerms] {
          dict set new_names [[$load getInst] getName] 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $new_nets [$net getName]]} {
      $net setDoNotTouch $flag
    }
  }
}

# Legalisation with every old cell locked. A new buffer beside the input
# pins found no site within 500 sites and 100 rows (DPL-0033, run
# eco_make_5), so a wider search follows before the run stops.
# Legalisation with every old cell locked, with a wider search before the
# run stops.
proc legalise_new_cells {} {
  legalise_placement -max_displacement {500 100}
  if {[catch {check_placement -verbose} message]} {
    puts "legalising again with a wider search: $message"
    legalise_placement -max_displacement {3000 600}
    check_placement -verbose
  }
}

proc remove_dead_cells {} {
  global eco_build
  set block [ord::get_db_block]
  set file [open $::env(ECO_PATCH)]
  set patch [json::json2dict [read $file]]
  close $file
  set removed 0
  foreach name [dict get $patch remove] {
    set inst [find_inst $block $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        error "dead cell $name is connected to [[$iterm getNet] getName]"
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr nets
    }
  }
  puts "dead cells removed: $removed, with $nets empty nets"
}

proc finish_patch {name} {
  global eco_build
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set route_args [list -output_drc $eco_build/reports/${name}_drc.rpt -verbose 1]
  set count 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set report $eco_build/reports/${name}_antenna_$pass.rpt
    if {![check_antennas -report_file $report]} break
    set pins [antenna_pins $report]
    if {![dict size $pins]} {
      error "check_antennas reports violations in $report, but no pin was read from it"
    }
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
      }
    }
    set_global_routing_adjustment
    global_route -start_incremental
    set nets {}
    dict for {pin net_name} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "antenna pin $pin on $net_name is not in the database"
      }
      set diode [odb::dbInst_create $block $diode_master [string map {eco_ patch_antenna_} $name]_$count]
      [$diode findITerm DIODE] connect $net
      odb::dbIntProperty_create $diode eco_new 1
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      dict set nets $net_name $net
      incr count
    }
    claim_network_cells
    legalise_new_cells
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
    foreach net [dict values $nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "antenna pass $pass: [dict size $pins] pins on [dict size $nets] nets get a diode"
    global_route -end_incremental -allow_congestion
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    puts "antenna violations are left after three passes"
  }
  # The legaliser keeps its own map of the rows, and the filler pass left
  # the sites of the dead cells empty after they were destroyed (nwell and
  # hvtp errors at 138 places in sign-off's DRC, run eco_make_11). A pass of
  # the legaliser with every cell locked reads the rows again first.
  if {$name eq "eco_2"} {
    remove_dead_cells
    set placed {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
      }
    }
    legalise_new_cells
    foreach inst $placed {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
}
