source flow/vdsp_top/setup.tcl
load_stage placed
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

# The crossing has room for the cluster buffer alone. A trunk buffer beside
# the root buffer at the pin drives the vertical channel, and the
# partitions' delay cells go in front of it. Placed at the crossing, the
# legaliser moved them hundreds of um away, and placed at the pin with
# nothing behind them, one delay cell took 3.4 ns to drive the channel.
set pin_box [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins clkbuf_cluster/A] \
  -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] [expr {[$pin_box yMax] / 1000.0 + 20.0}]] \
  -buffer_name clkbuf_trunk -net_name clknet_trunk
foreach iterm [[[$cluster_buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_buffer $iterm
  }
}

# LONG CLOCK WIRES
# The tree builder put the reset pin register beside the south pins into a
# cluster 1.25 mm away, and the root buffer at the pin drives 1.3 mm of wire
# to the tree's root. Their clock pins saw up to 440 ps of slew. At 300 um
# the repair put 123 buffers into 61 nets and spread the flops' arrivals
# over 2 ns, so only wires over 800 um get one.
repair_clock_nets -max_wire_length 800

# BALANCE
# Whole clock delay cells (about 0.85 ns at ss) left the branches up to
# 0.45 ns apart and the top's own skew at 1.13 ns. Every group of sinks is
# now delayed to the latest group's mean arrival, with as many whole delay
# cells as fit and then small clock buffers (about 0.2 ns) for the rest. Each
# cell's step is measured where it is first used.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}
proc delay_chain {load_pin count cell name} {
  set block [ord::get_db_block]
  set slash [string last / $load_pin]
  set iterm [[$block findInst [string range $load_pin 0 [expr {$slash - 1}]]] findITerm [string range $load_pin [expr {$slash + 1}] end]]
  lassign [centre [[$iterm getInst] getBBox]] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] \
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
proc group_arrival {group} {
  lassign $group head pins extra
  return [expr {[mean_arrival $pins] + $extra}]
}

set steps [dict create sky130_fd_sc_hd__clkdlybuf4s50_1 0.85 sky130_fd_sc_hd__clkbuf_2 0.2]
set measured {}
set cells 0
proc balance {groups target} {
  global steps measured cells
  set lates [lmap group $groups {expr {$target - [group_arrival $group]}}]
  puts [format "%d groups, %.3f to %.3f ns early against %.3f ns" [llength $groups] \
    [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] $target]
  foreach {cell rounding} {sky130_fd_sc_hd__clkdlybuf4s50_1 0.1 sky130_fd_sc_hd__clkbuf_2 0.5} {
    set index -1
    foreach group $groups {
      incr index
      set head [lindex $group 0]
      set late [lindex $lates $index]
      set step [dict get $steps $cell]
      if {int(($late + $rounding * $step) / $step) == 0} continue
      if {$cell ni $measured} {
        estimate_parasitics -placement
        set before [group_arrival $group]
        delay_chain $head 1 $cell clkdly_$cells
        incr cells
        estimate_parasitics -placement
        set step [expr {[group_arrival $group] - $before}]
        dict set steps $cell $step
        lappend measured $cell
        puts [format "%s: %.3f ns a cell" $cell $step]
        set late [expr {$late - $step}]
      }
      set count [expr {int(($late + $rounding * $step) / $step)}]
      if {$count > 0} {
        delay_chain $head $count $cell clkdly_$cells
        incr cells $count
      }
      lset lates $index [expr {$late - $count * $step}]
    }
  }
}

set view [open $::env(QUAD_SLOW_LIB)]
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $view] -> quad_latency
close $view
set quad_clock_pins [lmap iterm $quad_pins {string cat [[$iterm getInst] getName] /clk}]
set cluster_group [list [[$trunk_buffer getInst] getName]/A $quad_clock_pins $quad_latency]

set ::clock_tree_built 1
read_sdc constraints/vdsp_top.sdc
set_parasitics
estimate_parasitics -placement
report_worst_slack -max

# Every leaf net is a group. A leaf that also drives other clock cells, such
# as the tree's upper levels with a lone flop, has each of its sinks delayed
# on its own. Balancing the branches first stacked their delay cells at the
# clock gates in the crowded top band, and the legaliser's moves then spread
# the gated leaves over 2 ns.

set leaves {}
foreach net [$block getNets] {
  set sinks {}
  set mixed 0
  set driver NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {([string match *__sdfxtp_* $master] && $pin eq "CLK") || ($master eq $sram_master && [string match clk* $pin])} {
      lappend sinks [$inst getName]/$pin
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          set mixed 1
        }
      }
    }
  }
  if {![llength $sinks]} continue
  set head NULL
  if {!$mixed && $driver ne "NULL"} {
    foreach input {A CLK} {
      if {[$driver findITerm $input] ne "NULL"} {
        set head [$driver getName]/$input
        break
      }
    }
  }
  if {$head ne "NULL"} {
    lappend leaves [list $head $sinks 0.0]
  } else {
    foreach sink $sinks {
      lappend leaves [list $sink [list $sink] 0.0]
    }
  }
}
# Leaves are delayed to the arrival below which 99% of the top's sinks lie,
# and the partitions with them. With the latest leaf as the target, one leaf
# at 6.8 ns took every other one there, with 4,049 delay cells and 2,029
# hold buffers. Every pass decides from one timing snapshot, since arrivals
# read between insertions lack the new nets' parasitics. The legaliser's
# moves make delay cells slower than measured, and a cell once in can't be
# taken back, so the first pass aims 0.2 ns short and two more passes trim
# to the target.
set ranked [lsort -real -index 0 [lmap group $leaves {list [group_arrival $group] [llength [lindex $group 1]]}]]
set sinks [tcl::mathop::+ {*}[lmap entry $ranked {lindex $entry 1}]]
set counted 0
foreach entry $ranked {
  lassign $entry leaf_target count
  incr counted $count
  if {$counted >= 0.99 * $sinks} break
}
puts [format "leaf target %.3f ns; latest leaf %.3f ns" $leaf_target [lindex $ranked end 0]]
set leaf_groups [concat $leaves [list $cluster_group]]
balance $leaf_groups [expr {$leaf_target - 0.2}]
foreach pass {1 2} {
  detailed_placement -max_displacement {1000 300}
  estimate_parasitics -placement
  balance $leaf_groups $leaf_target
}
detailed_placement -max_displacement {1000 300}
estimate_parasitics -placement
report_worst_slack -max
set arrivals [lmap group $leaves {group_arrival $group}]
puts [format "%d delay cells: %d leaves from %.3f to %.3f ns, partition flops at %.3f ns" $cells [llength $leaves] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [group_arrival $cluster_group]]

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
