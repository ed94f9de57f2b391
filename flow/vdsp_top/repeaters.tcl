source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1

# REPEATERS ON ROUTED NETS (last stage before the GDS)
# The centre of the cluster has no routing to spare, so incremental routes
# after repair take some nets round a partition: in run release_l, release
# 1.1's top came out of its ECO rounds with 20 pins over the 1.5 ns slew
# limit at ss, each at the end of a wire 2.6 to 3.6 mm long between pins
# 0.1 to 0.9 mm apart (ring[53] from u_quad3 to u_quad0 ran round the south
# edge). repair_design works on wire estimates and sees none of them. Here
# each pin over the limit on the extracted layout gets repeaters on its
# net's routed path (flow/vdsp_top/repeater_points.py), at most 900 um
# apart, and each leg is routed again. A net whose routed wire misses one
# of its pins is routed again (release 1.2's top in run release_l: two
# antenna diodes that detailed route had left apart). Setup is repaired on
# the extraction where it misses; antennas and fill follow as in the ECO
# rounds.
set input $::env(TOP_REPEAT_FROM)
load_stage $input
read_spef -corner slow $build/spef/[file dirname $input]_slow.spef
read_spef -corner fast $build/spef/[file dirname $input]_fast.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master sky130_fd_sc_hd__buf_8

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
  return [lsort -unique $pins]
}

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

proc find_iterm {block name} {
  regexp {^(.*)/([^/]+)$} $name -> inst_name term
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set pins [slew_violators]
puts [format "before repeaters: setup %.3f ns, hold %.3f ns, %d pins over the slew limit" \
  [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] [llength $pins]]
file mkdir $build/reports
utl::teeFileBegin $build/reports/repeaters_before.rpt
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

set pin_file $build/reports/repeater_pins.txt
set cut_file $build/reports/repeater_cuts.tsv
set out [open $pin_file w]
foreach pin $pins {
  puts $out $pin
}
close $out
file delete $cut_file
puts [exec openroad -python -exit flow/vdsp_top/repeater_points.py $build/$input.odb $pin_file $cut_file 2>@1]
set cuts {}
set in [open $cut_file r]
foreach line [split [read $in] \n] {
  if {$line eq ""} continue
  lappend cuts [split $line \t]
}
close $in

# Nets whose routed wire misses a pin are routed again.
set opens {}
set in [open [string map {.tsv _opens.txt} $cut_file] r]
foreach line [split [read $in] \n] {
  if {$line ne ""} {
    lappend opens $line
  }
}
close $in
puts "nets whose wire misses a pin: [llength $opens]"

if {[llength $cuts] == 0 && [llength $opens] == 0 && $setup_slack >= 0} {
  puts "no repeater and no setup miss: the database is written unchanged"
} else {
  remove_fillers
  set before [net_signatures $block]
  set old_cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend old_cells [list $inst [[$inst getMaster] getName]]
    }
  }
  set_global_routing_adjustment
  global_route -start_incremental

  # Each cut's repeater takes the pins beyond it off the net that reaches
  # it, so a chain of cuts builds the legs from the driver out.
  set master [[ord::get_db] findMaster $repeater_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set count 0
  set current {}
  foreach cut $cuts {
    lassign $cut net_name index x y names
    if {$index == 1} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "no net $net_name"
      }
      dict set current $net_name $net
    }
    set net [dict get $current $net_name]
    set name repeater_$count
    set buffer [odb::dbInst_create $block $master $name]
    set leg [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leg
    set moved 0
    foreach pin [split $names " "] {
      set iterm [find_iterm $block $pin]
      if {[$iterm getNet] ne $net} continue
      $iterm disconnect
      $iterm connect $leg
      incr moved
    }
    $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $buffer setPlacementStatus PLACED
    puts "repeater $name on [$net getName] at ([expr {$x / double($dbu)}] [expr {$y / double($dbu)}]): $moved pins beyond it"
    dict set current $net_name $leg
    incr count
  }
  puts "repeaters placed: $count"

  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
  }

  # Cells that were there keep their places: only new and resized ones move.
  set kept {}
  foreach cell $old_cells {
    lassign $cell inst master_name
    if {[[$inst getMaster] getName] eq $master_name} {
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

  # The missed pin is taken off the net and put back, so that the
  # incremental global route gives the net a new route and guides.
  foreach open_net $opens {
    lassign [split $open_net \t] name pin
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set iterm [find_iterm $block $pin]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    $iterm connect $net
    puts "net $name routed again: its wire missed $pin"
  }

  set after [net_signatures $block]
  set rerouted [llength $opens]
  dict for {name pins_of} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins_of} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "nets routed again: $rerouted"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/repeaters_congestion.rpt

  set route_args [list -output_drc $build/reports/repeaters_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set pass 1} {$pass <= 2 && [check_antennas]} {incr pass} {
    repair_antennas_without_region sky130_fd_sc_hd__diode_2 -ratio_margin 10
    claim_network_cells
    if {[catch {check_placement -verbose} message]} {
      puts "legalising after antenna repair: $message"
      legalise
    }
    detailed_route {*}$route_args
  }
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
}

file mkdir $build/final
write_db $build/final/vdsp_top.odb
write_def $build/final/vdsp_top.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build/final/vdsp_top.v
