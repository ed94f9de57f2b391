source flow/vdsp_top/setup.tcl
load_stage global_route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder puts SRAMs and partitions on a macro tree of their own,
# which clocks them far from the flops. Their clock pins are taken off the
# net here and joined again once the register tree stands.
set sram_pins {}
foreach entry [instances_of $sram_master] {
  foreach pin {clk0 clk1} {
    set iterm [[lindex $entry 1] findITerm $pin]
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
set quad_pins {}
foreach entry [instances_of vdsp_quad] {
  set iterm [[lindex $entry 1] findITerm clk]
  $iterm disconnect
  lappend quad_pins $iterm
}

# CLOCK TREE
# The root nets get no double spacing: global route stopped on them with
# GRT-0183 in the partition.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# The tree's root stands near the die's centre, 1.3 mm from the pin, and
# the port's driver took 1.6 ns over that wire. A root buffer at the pin
# takes it over.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets clk] \
  -location [list [expr {[$clock_pin xMin] / 1000.0}] 10.0] \
  -buffer_name clkbuf_pin -net_name clknet_pin
set clock_net [[[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm X] getNet]

# SRAM CLOCKS
# Each SRAM clock pin hangs on the nearest leaf net of the free tree, so
# the macro is clocked with the flops around it. Nets behind a clock gate
# are left out.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match *__clkbuf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    }
  }
  return $nets
}
proc flop_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[string match *__sdfxtp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [[$iterm getInst] getName]/CLK
      }
    }
  }
  return $pins
}
set free_nets [buffered_nets [[$block findBTerm clk] getNet]]
set leaves {}
foreach net $free_nets {
  if {![llength [flop_pins [list $net]]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list {*}[centre [[$iterm getInst] getBBox]] $net]
    }
  }
}
foreach iterm $sram_pins {
  lassign [centre [$iterm getBBox]] x y
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# PARTITION CLOCKS
# One buffer at the cluster's centre drives the four partition clock pins,
# from the root buffer at the pin.
set boxes [lmap iterm $quad_pins {[$iterm getInst] getBBox}]
set cluster_x [expr {([[lindex $boxes 0] xMax] + [[lindex $boxes 1] xMin]) / 2}]
set cluster_y [expr {([[lindex $boxes 0] yMax] + [[lindex $boxes 3] yMin]) / 2}]
set cluster_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clkbuf_cluster]
set cluster_master [$cluster_buffer getMaster]
$cluster_buffer setLocation [expr {$cluster_x - [$cluster_master getWidth] / 2}] [expr {$cluster_y - [$cluster_master getHeight] / 2}]
$cluster_buffer setPlacementStatus PLACED
set cluster_net [odb::dbNet_create $block clknet_cluster]
$cluster_net setSigType CLOCK
[$cluster_buffer findITerm X] connect $cluster_net
foreach iterm $quad_pins {
  $iterm connect $cluster_net
}
[$cluster_buffer findITerm A] connect $clock_net
foreach supply {VPWR VPB} { [$cluster_buffer findITerm $supply] connect [$block findNet VDD] }
foreach supply {VGND VNB} { [$cluster_buffer findITerm $supply] connect [$block findNet VSS] }

# BALANCE
# The tree builder takes the 48 clock gates as macros and builds their
# branches apart from the free tree. Without -balance_levels and the root
# buffer at the pin the gated flops came out up to 3 ns ahead of the free
# ones; with both, the branches' mean arrivals lie within 0.5 ns of the
# free flops'. Each gate and the cluster buffer still get a chain of clock
# delay cells at their input, as many whole cells (about 0.9 ns each) as
# fit into the gap between the mean arrival behind them and that of the
# free flops. For the partitions that arrival includes their own tree's
# latency from the slow Liberty view.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}
proc delay_chain {load_pin count name} {
  set block [ord::get_db_block]
  set slash [string last / $load_pin]
  set iterm [[$block findInst [string range $load_pin 0 [expr {$slash - 1}]]] findITerm [string range $load_pin [expr {$slash + 1}] end]]
  lassign [centre [[$iterm getInst] getBBox]] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins [get_pins $load_pin] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${name}_$index -net_name ${name}_net_$index
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set iterm [[$driver getInst] findITerm A]
      }
    }
    set load_pin [[$iterm getInst] getName]/A
  }
  return $load_pin
}

set view [open $::env(QUAD_SLOW_LIB)]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $view] -> quad_latency
close $view

set ::clock_tree_built 1
read_sdc constraints/vdsp_top.sdc
set_parasitics
estimate_parasitics -placement
report_worst_slack -max

set target [mean_arrival [flop_pins $free_nets]]
set branches {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set pins [flop_pins [buffered_nets [[$inst findITerm GCLK] getNet]]]
  lappend branches [list [$inst getName]/CLK [expr {$target - [mean_arrival $pins]}] $pins]
}
lappend branches [list clkbuf_cluster/A [expr {$target - [mean_arrival [get_full_name [get_pins u_quad0/clk]]] - $quad_latency}] {}]

# One cell's delay is measured on the first gate, which gets one cell.
lassign [lindex $branches 0] load_pin late pins
set measured_pin [delay_chain $load_pin 1 clkdly_measure]
estimate_parasitics -placement
report_worst_slack -max
set step [expr {$late - ($target - [mean_arrival $pins])}]
puts [format "free flops at %.3f ns, one delay cell %.3f ns" $target $step]

set cells 1
set index 0
foreach branch $branches {
  lassign $branch load_pin late pins
  set count [expr {max(0, int($late / $step) - ($index == 0))}]
  if {$index == 0} {
    set load_pin $measured_pin
  }
  delay_chain $load_pin $count clkdly_${index}
  incr cells $count
  puts [format "%s %.3f ns early: %d delay cells" [lindex $branch 0] $late [expr {$count + ($index == 0)}]]
  incr index
}
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement
report_worst_slack -max
puts [format "%d delay cells: free flops at %.3f ns, partition flops at %.3f ns" $cells \
  [mean_arrival [flop_pins $free_nets]] [expr {[mean_arrival [get_full_name [get_pins u_quad0/clk]]] + $quad_latency}]]

utl::teeFileBegin $build/reports/cts_tree.rpt
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
utl::teeFileEnd

# REPAIR
# Both corners are loaded, so setup is repaired at the slow one and hold at
# the fast one in the same pass. The hold margin covers the step from
# estimates to extracted wires.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05
detailed_placement -max_displacement {1000 300}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

utl::teeFileBegin $build/reports/cts.rpt
report_design_area
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
report_broadcast
utl::teeFileEnd

save_stage cts
