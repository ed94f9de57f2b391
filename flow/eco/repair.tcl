source flow/eco/common.tcl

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
set new_cells {}
set old_cells {}
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst eco_new] ne "NULL"} {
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
  # The cell lists are taken again once the fillers are gone: odb gives a
  # destroyed filler's number to the next new cell, and a stale handle in the
  # list locked a repair buffer where it was inserted (DPL-0006 on wire11581
  # in runs eco_make_7 to eco_make_10).
  remove_fillers
  set new_cells {}
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[odb::dbIntProperty_find $inst eco_new] ne "NULL"} {
      lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
      lappend old_cells $inst
    }
  }
  set before [net_signatures $block]
  set_global_routing_adjustment
  global_route -start_incremental
  protect_old_cells $new_cells 1
  # Pin swaps and clones would move a patch cell's pin off an old net, which
  # is dont_touch (ODB-0372 on eco_286/A, run eco_make_4).
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.03 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  protect_old_cells $new_cells 0

  foreach inst $old_cells {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  legalise_new_cells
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
