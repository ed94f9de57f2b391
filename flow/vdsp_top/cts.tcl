source flow/vdsp_top/setup.tcl
load_stage placed
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# REGIONS
# The clock enters at the south pin. A trunk of placed buffers takes it to
# one tap in each region, with two stages ahead of every tap: the cluster's
# centre (the four partition pins and the network), the top band, the west
# and east SRAM columns with their gaps, and the area south of the cluster.
# The tree builder then builds a local tree below each tap only.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc um {value} { return [expr {round($value * 1000)}] }

set quad_boxes [lmap entry [instances_of vdsp_quad] {[lindex $entry 1] getBBox}]
set left [[lindex $quad_boxes 0] xMin]
set bottom [[lindex $quad_boxes 0] yMin]
set strip_bottom [[lindex $quad_boxes 0] yMax]
set strip_top [[lindex $quad_boxes 3] yMin]
set right [[lindex $quad_boxes 2] xMax]
set top [[lindex $quad_boxes 2] yMax]
set centre_x [expr {([[lindex $quad_boxes 0] xMax] + [[lindex $quad_boxes 1] xMin]) / 2}]
set centre_y [expr {($strip_bottom + $strip_top) / 2}]
set column_top 0
set column_inner_west 0
set column_inner_east [[$block getDieArea] xMax]
foreach entry [instances_of $sram_master] {
  set box [[lindex $entry 1] getBBox]
  set column_top [expr {max($column_top, [$box yMax])}]
  if {[$box xMax] < $left} {
    set column_inner_west [expr {max($column_inner_west, [$box xMax])}]
  } else {
    set column_inner_east [expr {min($column_inner_east, [$box xMin])}]
  }
}

proc region_of {x y} {
  global left right bottom top strip_bottom strip_top column_top column_inner_west column_inner_east centre_x
  if {$y > $column_top || ($y > $top && $x > $left && $x < $right)} {
    return band
  }
  if {$y >= $strip_bottom && $y <= $strip_top && $x > $left && $x < $right} {
    return centre
  }
  if {$y < $bottom && $x > $column_inner_west && $x < $column_inner_east} {
    return south
  }
  if {$x < $centre_x} {
    return west
  }
  return east
}

# Every sink leaves the clock net. SRAM clock pins are joined to the nearest
# leaf of their region's tree later: the tree builder would put them on a
# macro tree of their own, clocked far from the flops.
set clock_net [[$block findBTerm clk] getNet]
set sinks [dict create centre {} band {} west {} east {} south {}]
set sram_pins {}
set quad_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  $iterm disconnect
  if {$master eq "vdsp_quad"} {
    lappend quad_pins $iterm
  } elseif {$master eq $sram_master} {
    lappend sram_pins $iterm
  } else {
    lassign [centre [$inst getBBox]] x y
    dict lappend sinks [region_of $x $y] $iterm
  }
}
dict for {region pins} $sinks {
  puts [format "region %s: %d sinks" $region [llength $pins]]
}

proc clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
  $inst setPlacementStatus PLACED
  foreach supply {VPWR VPB} { [$inst findITerm $supply] connect [$block findNet VDD] }
  foreach supply {VGND VNB} { [$inst findITerm $supply] connect [$block findNet VSS] }
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}
proc centroid {pins} {
  set total_x 0.0
  set total_y 0.0
  foreach iterm $pins {
    lassign [centre [[$iterm getInst] getBBox]] x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
  }
  set count [expr {max(1, [llength $pins])}]
  return [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
}

# TRUNK
# Stage positions: the root at the pin, the centre stage in the network
# strip, the band stage just north of the cluster, and the column stages at
# the foot of each gap. No trunk wire is longer than about 800 um.
set big sky130_fd_sc_hd__clkbuf_16
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_net [clock_buffer clkbuf_root $big $pin_x [um 12.0] $clock_net]
set gap_west [expr {($column_inner_west + $left) / 2}]
set gap_east [expr {($column_inner_east + $right) / 2}]
set foot_y [expr {$bottom / 2}]

set centre_net [clock_buffer clkbuf_stage_centre $big $centre_x $centre_y $root_net]
set west_net [clock_buffer clkbuf_stage_west $big $gap_west $foot_y $root_net]
set east_net [clock_buffer clkbuf_stage_east $big $gap_east $foot_y $root_net]
set band_net [clock_buffer clkbuf_stage_band $big $centre_x [expr {$top + [um 25.0]}] $centre_net]
set south_net [clock_buffer clkbuf_stage_south $big $pin_x [expr {$foot_y + [um 40.0]}] $root_net]

# TAPS
# Each tap stands at its region's centroid. The partitions' tap drives
# their four clock pins, which meet at the centre.
set taps {}
foreach {region feed} [list centre $centre_net band $band_net west $west_net east $east_net south $south_net] {
  set pins [dict get $sinks $region]
  if {![llength $pins]} continue
  lassign [centroid $pins] x y
  set tap_net [clock_buffer clkbuf_tap_$region $big $x $y $feed]
  foreach iterm $pins {
    $iterm connect $tap_net
  }
  dict set taps $region $tap_net
  puts [format "tap %s at (%.1f %.1f) for %d sinks" $region [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $pins]]
}
set cluster_net [clock_buffer clkbuf_cluster $big $centre_x [expr {$centre_y + [um 5.44]}] $centre_net]
foreach iterm $quad_pins {
  $iterm connect $cluster_net
}
legalise_placement -max_displacement {1000 300}

# LOCAL TREES
# Nets behind a clock gate get a tree only when named.
set tree_nets [dict values $taps]
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets $gated
    }
  }
}
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -balance_levels -apply_ndr none

# SRAM CLOCKS
# Each SRAM clock pin hangs on the nearest leaf net of its region's tree.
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
foreach iterm $sram_pins {
  lassign [centre [$iterm getBBox]] x y
  set region [region_of $x $y]
  set best_distance inf
  foreach net [buffered_nets [dict get $taps $region]] {
    if {![llength [flop_pins [list $net]]]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [centre [[$driver getInst] getBBox]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# LONG CLOCK WIRES
# Only local wires over 1000 um get a buffer, so the trunk stays as placed.
repair_clock_nets -max_wire_length 1000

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
set cluster_group [list clkbuf_cluster/A $quad_clock_pins $quad_latency]

set ::clock_tree_built 1
read_sdc constraints/vdsp_top.sdc
set_parasitics
estimate_parasitics -placement
report_worst_slack -max

# REGION BALANCE
# Each region's mean arrival, and the partitions' with their own insertion
# delay from the view, is brought to the latest one with delay cells ahead
# of its tap. The leaf balance below then trims what is left inside each
# region.
set region_groups [list $cluster_group]
dict for {region net} $taps {
  lappend region_groups [list clkbuf_tap_$region/A [flop_pins [buffered_nets $net]] 0.0]
}
set region_arrivals [lmap group $region_groups {group_arrival $group}]
foreach group $region_groups arrival $region_arrivals {
  puts [format "%s: %d sinks at %.3f ns" [lindex $group 0] [llength [lindex $group 1]] $arrival]
}
balance $region_groups [tcl::mathfunc::max {*}$region_arrivals]
legalise_placement -max_displacement {1000 300}
estimate_parasitics -placement
foreach group $region_groups {
  puts [format "%s: %.3f ns after the region balance" [lindex $group 0] [group_arrival $group]]
}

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
  legalise_placement -max_displacement {1000 300}
  estimate_parasitics -placement
  balance $leaf_groups $leaf_target
}
legalise_placement -max_displacement {1000 300}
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
legalise_placement -max_displacement {1000 300}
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
