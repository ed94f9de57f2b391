set round 4
source flow/release_1_2/late_rounds.tcl

set edits 0
# ROUND 4
remove_fillers
set before [net_signatures $block]

# CLOCK TRIM
# Round 3 fed its late leaves early on purpose (clock_feed_*). On its
# extraction each such buffer gets as many clkbuf_2 ahead of it, beside it,
# as bring its leaf drivers' mean input arrival nearest the median of the
# other leaf drivers' inputs. A clkbuf_2 on a short wire takes about 0.2 ns
# at ss (cts.tcl measures 0.2 at placement).
lassign [clock_leaves] leaves sink_arrivals feeds
set fed {}
set trims {}
set trim_plan {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_feed_\d+$} [$inst getName]]} continue
  set total 0.0
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set total [expr {$total + [pin_arrival [[$iterm getInst] findITerm A]]}]
    incr count
    lappend fed [list {} [$iterm getInst]]
  }
  if {!$count} {
    error "[$inst getName] drives no leaf"
  }
  lappend trims [list $inst [expr {$total / $count}]]
}
set goal [leaf_goal $leaves $fed]
set trim_cells 0
foreach trim $trims {
  lassign $trim inst arrival
  set steps [expr {max(0, round(($goal - $arrival) / 0.2))}]
  puts [format "clock trim: %s drives leaves at %.3f ns against %.3f ns (median), %d clkbuf_2 ahead of it" [$inst getName] $arrival $goal $steps]
  lappend trim_plan [list $inst $steps]
  incr trim_cells $steps
}

set window [expr {$trim_cells > 0 || $setup_slack < 0 || $hold_slack < 0 || $electrical > 0}]
if {!$window} {
  puts "nothing to trim or repair"
} else {
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend old_cells [list $inst [[$inst getMaster] getName]]
    }
  }
  set_global_routing_adjustment
  # Without a file named, -start_incremental writes its congestion report
  # to a file with an unreadable name in the project's root.
  global_route -start_incremental -congestion_report_file $build/reports/eco_4_start_congestion.rpt
  set index 0
  foreach plan $trim_plan {
    lassign $plan inst steps
    if {!$steps} continue
    set input [$inst findITerm A]
    set feed [$input getNet]
    $input disconnect
    lassign [centre_of $inst] x y
    for {set step 0} {$step < $steps} {incr step} {
      lassign [new_cell sky130_fd_sc_hd__clkbuf_2 clock_trim_$index $x $y $feed clock_trim_${index}_net] buffer feed
      $feed setSigType CLOCK
      incr index
    }
    $input connect $feed
  }
  if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin 0.08 -setup_margin 0.03
  }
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
  if {[catch {check_placement -verbose} message]} {
    puts "legalising again: $message"
    legalise
  }
  set edits 1
}

if {$edits} {
  reroute_changed $before
}

# ANTENNAS
# repair_antennas stopped with signal 11 in RepairAntennas::setDiodeLoc
# after round 3 had removed cells in its session (first try of run r12b), as on every database
# that the former ECO patched (flow/eco/common.tcl), and it leaves a net
# that has diodes already (GRT-0243, trial eco_3_trial). So round 4 puts
# one diode_2 beside each pin that check_antennas marks, legalised with
# every other cell locked, and routes that net again: three passes at most.
# A pin that still fails after its diode belongs, when it is a buffer's, to
# a cell that goes to the strongest size of its kind, with more gate area:
# in a first try net10440, 1 mm of clock wire to clkdly_929's clkbuf_2, read
# a side-area ratio of 5,589 against 4,199 with one diode and 7,300 against
# 4,721 with three, each pass routing it otherwise.
set_global_routing_adjustment
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set count 0
set given {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set report $build/reports/eco_${round}_antenna_$pass.rpt
  if {![check_antennas -report_file $report]} break
  set pins {}
  set net_name ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line] && $pin ne ""} {
      dict set pins $pin $net_name
    }
  }
  close $file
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
  global_route -start_incremental -congestion_report_file $build/reports/eco_4_antenna_${pass}_start_congestion.rpt
  set nets {}
  dict for {pin net_name} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna pin $pin on $net_name is not in the database"
    }
    set master [[$inst getMaster] getName]
    if {[dict exists $given $pin] && [regexp {^(sky130_fd_sc_hd__(clk)?buf)_\d+$} $master -> family] && $master ne "${family}_16"} {
      replace_cell [$inst getName] ${family}_16
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$pin_net getName] $pin_net
        }
      }
      puts "antenna pass $pass: $pin fails with a diode, so [$inst getName] goes from $master to ${family}_16"
      continue
    }
    dict set given $pin 1
    set diode [odb::dbInst_create $block $diode_master late_antenna_$count]
    [$diode findITerm DIODE] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    dict set nets $net_name $net
    incr count
  }
  claim_network_cells
  legalise_placement -max_displacement {500 100}
  if {[catch {check_placement -verbose} message]} {
    puts "legalising again with a wider search: $message"
    legalise_placement -max_displacement {3000 600}
    check_placement -verbose
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "antenna pass $pass: [dict size $pins] pins mended, [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_4_antenna_${pass}_congestion.rpt
  detailed_route {*}$route_args
}

finish_round final
