source flow/vdsp_top/setup.tcl
set ::clock_tree_built 1

# ROUND 3: PARTITION OUTPUTS OVER THE SLEW LIMIT
# The top's rounds size and buffer its own drivers, but a long net from a
# partition pin keeps the partition's driver. Such a net gets a buffer beside
# the pin that takes every load (run r12: ring[22] and ring[30] from
# u_quad1, 1.64 and 1.63 ns at ss against 1.5 ns).
# It reads the final database's slow extraction from the top's extract.tcl.
load_stage final/vdsp_top
read_spef -corner slow $build/spef/final_slow.spef
set block [ord::get_db_block]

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

# sta prints the names without the escapes that odb keeps.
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

set nets {}
foreach pin [slew_violators] {
  set net [pin_net $block $pin]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict set nets [$net getName] [list $net $iterm]
    }
  }
}
puts "partition outputs over the slew limit: [dict size $nets]"

if {[dict size $nets]} {
  remove_fillers
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set_global_routing_adjustment
  global_route -start_incremental

  # BUFFERS
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set index 0
  dict for {name entry} $nets {
    lassign $entry net driver
    set buffer [odb::dbInst_create $block $master partition_output_buffer_$index]
    set output [odb::dbNet_create $block partition_output_net_$index]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$driver getAvgXY] ok x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach routed [list $net $output] {
      if {[$routed getWire] ne "NULL"} {
        odb::dbWire_destroy [$routed getWire]
      }
    }
    puts "[[$driver getInst] getName] [[$driver getMTerm] getName] on $name: [$buffer getName] at ([expr {$x / 1000.0}] [expr {$y / 1000.0}])"
    incr index
  }
  global_connect
  legalise_placement -max_displacement {500 100}
  check_placement -verbose
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_3_congestion.rpt
  set route_args [list -output_drc $build/reports/eco_3_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # ANTENNAS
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

file mkdir $build/eco_3
write_db $build/eco_3/vdsp_top.odb
write_def $build/eco_3/vdsp_top.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build/eco_3/vdsp_top.v
