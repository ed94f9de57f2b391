set round 3
source flow/release_1_2/late_rounds.tcl

# ROUND 3
set edits 0
# PARTITION OUTPUTS
# A net from a partition pin over the slew limit gets a buf_8 beside the
# pin that takes every load (run r12: ring[22] and ring[30] from u_quad1,
# 1.64 and 1.63 ns at ss against 1.5 ns, each about 1.7 mm long).
set outputs {}
foreach pin [slew_violators] {
  set net [pin_net $block $pin]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict set outputs [$net getName] [list $net $iterm]
    }
  }
}
puts "partition outputs over the slew limit: [dict size $outputs]"

# LATE CLOCK LEAVES
# cts.tcl balanced the leaves on placement estimates, and in run r12
# repair's long-wire buffers on one west branch put 13 registers and two
# SRAM clocks 0.4 to 0.6 ns after the rest at ss (flat skew 0.993 ns). A
# leaf whose registers arrive more than 0.4 ns after the top's median is fed
# again, through a new clkbuf_16 beside a tree net of its own region and
# clock gate whose arrival leaves it early by every estimate; round 4 then
# measures it on round 3's extraction and delays it to the other leaves.
# In runs r12_late_1 and r12_late_2 each new buffer stood at its leaves and
# drew a long wire from its feed: the leaves came about 0.4 ns later than
# estimated, and a feed on the south tap's tree put that branch 0.5 ns late.
lassign [clock_leaves] leaves sink_arrivals feeds
set sorted [lsort -real $sink_arrivals]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set late_limit [expr {$median + 0.4}]
set late {}
foreach leaf $leaves {
  lassign $leaf net source arrival count
  if {$arrival > $late_limit} {
    if {[$source findITerm A] eq "NULL" || ![regexp {__clkbuf_\d+$} [[$source getMaster] getName]]} {
      error "late clock leaf [$net getName] is driven by [$source getName], which is no clock buffer"
    }
    lappend late $leaf
  }
}
set goal [leaf_goal $leaves $late]
puts [format "clock leaves: %d, register median %.3f ns at ss, %d leaves later than %.3f ns, leaf inputs at %.3f ns (median)" \
  [llength $leaves] $median [llength $late] $late_limit $goal]

# A clkbuf_16 beside its feed takes about 0.35 ns at ss, and its clock wire
# out to the leaf drivers at most about 0.5 ns a millimetre. The feed that
# leaves a late leaf's input nearest below 0.15 ns ahead of the goal is
# taken, the nearer of two alike.
set buffer_delay 0.35
set wire_delay 0.5
set plans {}
foreach leaf $late {
  lassign $leaf net source arrival count
  set old [[$source findITerm A] getNet]
  set excluded [below $old]
  set domain [clock_domain $old]
  set tap [clock_tap $old]
  lassign [centre_of $source] x y
  set best ""
  set best_estimate -inf
  set best_distance inf
  foreach feed $feeds {
    lassign $feed candidate feed_arrival
    if {$candidate in $excluded || [clock_domain $candidate] ne $domain || [clock_tap $candidate] ne $tap} continue
    lassign [centre_of [[driver_of $candidate] getInst]] fx fy
    set distance [um [expr {abs($fx - $x) + abs($fy - $y)}]]
    set estimate [expr {$feed_arrival + $buffer_delay + $wire_delay * $distance / 1000.0}]
    if {$estimate > $goal - 0.15} continue
    if {$estimate > $best_estimate + 0.05 || (abs($estimate - $best_estimate) <= 0.05 && $distance < $best_distance)} {
      set best_estimate $estimate
      set best_distance $distance
      set best [list $candidate $estimate $distance]
    }
  }
  if {$best eq ""} {
    error "no feed for late clock leaf [$net getName] under $tap"
  }
  lassign $best candidate estimate distance
  puts [format "late leaf %s (%d sinks at %.3f ns, driver %s, %s): feed %s, %.0f um away, estimate %.3f ns" \
    [$net getName] $count $arrival [$source getName] $tap [$candidate getName] $distance $estimate]
  dict lappend plans [$candidate getName] $source
}

# PARTITION CLOCK
# The views place the ports' budgets at the top registers' mean arrival,
# and flat timing at the mean over the partitions' registers too, so the
# two disagree on every port path into a partition by about half the gap
# between the two means (run r12: top registers 4.647 ns and partition
# registers 4.455 ns at ss, and 0.105 ns on scan_in and scan_out against
# the 0.1 ns of the view comparison). cts.tcl balanced the partitions by
# the view's longest clock-tree path. The partitions' clock buffer gets
# as many clkbuf_2 (about 0.2 ns each at ss) ahead of it as come nearest
# the top registers' mean on that measure.
set total 0.0
foreach value $sink_arrivals {
  set total [expr {$total + $value}]
}
set top_mean [expr {$total / [llength $sink_arrivals]}]
set cluster_nets {}
foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
  set net [[[$block findInst $quad] findITerm clk] getNet]
  if {$net ni $cluster_nets} {
    lappend cluster_nets $net
  }
}
if {[llength $cluster_nets] != 1} {
  error "the partitions' clock pins are on [llength $cluster_nets] nets, not one"
}
set cluster_buffer [[driver_of [lindex $cluster_nets 0]] getInst]
set view [open $::env(QUAD_SLOW_LIB)]
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [read $view] -> quad_latency]} {
  error "no max_clock_tree_path in $::env(QUAD_SLOW_LIB)"
}
close $view
set quad_arrival [expr {[pin_arrival [[$block findInst u_quad0] findITerm clk]] + $quad_latency}]
set cluster_steps [expr {max(0, round(($top_mean - $quad_arrival) / 0.2))}]
puts [format "partition clock: top registers at %.3f ns (mean), partitions at %.3f ns (pin and the view's longest path), %d clkbuf_2 ahead of %s" \
  $top_mean $quad_arrival $cluster_steps [$cluster_buffer getName]]

# NETWORK TREES
# flow/vdsp_top/check_network.py holds a broadcast or move net with its
# repeaters to 1.25 times the rectilinear spanning tree of its end pins
# plus 50 um. In run r12 the repair buffers of broadcast_data[13] followed
# a detour of detailed route that round 1 had since removed (3,446 um
# against 240). The check names the repair buffers of each tree over the
# limit, which are removed, so that the net is routed again from its
# driver; round 4 buffers it again where timing or slew needs it.
set strays_file $build/reports/eco_3_network_strays.txt
file delete $strays_file
catch {exec openroad -python -exit flow/vdsp_top/check_network.py $build/$stage/vdsp_top.odb --strays $strays_file > $build/reports/eco_3_network.rpt 2>@1}
if {![file exists $strays_file]} {
  error "the network check did not run on $stage: see $build/reports/eco_3_network.rpt"
}
set file [open $strays_file]
set stray_trees [split [string trim [read $file]] \n]
close $file
puts "network trees over the limit: [llength $stray_trees]"

# EDITS
remove_fillers
set before [net_signatures $block]
# Cells that were there keep their places: only new cells move. They are
# kept by name, since remove_buffers destroys some of them.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
    $inst setPlacementStatus LOCKED
  }
}
set_global_routing_adjustment
# Without a file named, -start_incremental writes its congestion report to
# a file with an unreadable name in the project's root.
global_route -start_incremental -congestion_report_file $build/reports/eco_3_start_congestion.rpt

# A pin that faces the network strip's rows from the channel, where there
# are no rows, gets its buffer at the nearest point of the strip, where
# the buffer joins the network region (in a first try the legaliser moved
# both buffers 412 um along the channel).
lassign [network_box] box_x0 box_y0 box_x1 box_y1
set index 0
dict for {name entry} $outputs {
  lassign $entry net driver
  lassign [$driver getAvgXY] ok x y
  set near_x [expr {min(max($x, $box_x0), $box_x1)}]
  set near_y [expr {min(max($y, $box_y0 + 3000), $box_y1 - 3000)}]
  if {abs($near_x - $x) + abs($near_y - $y) < 100 * $dbu} {
    set x $near_x
    set y $near_y
  }
  lassign [new_cell sky130_fd_sc_hd__buf_8 partition_output_buffer_$index $x $y $net partition_output_net_$index] buffer output
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && $iterm ne [$buffer findITerm A]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  puts "[[$driver getInst] getName] [[$driver getMTerm] getName] on $name: [$buffer getName] at ([um $x] [um $y])"
  incr index
  incr edits
}

set index 0
dict for {feed_name drivers} $plans {
  set feed [$block findNet $feed_name]
  lassign [centre_of [[driver_of $feed] getInst]] x y
  lassign [new_cell sky130_fd_sc_hd__clkbuf_16 clock_feed_$index $x $y $feed clock_feed_${index}_net] buffer output
  $output setSigType CLOCK
  foreach source $drivers {
    set input [$source findITerm A]
    $input disconnect
    $input connect $output
  }
  puts [format "clock_feed_%d at (%.1f %.1f) from %s for %s" $index [um $x] [um $y] $feed_name [lmap s $drivers {$s getName}]]
  incr index
  incr edits
}
if {$cluster_steps} {
  set input [$cluster_buffer findITerm A]
  set feed [$input getNet]
  $input disconnect
  lassign [centre_of $cluster_buffer] x y
  for {set step 0} {$step < $cluster_steps} {incr step} {
    lassign [new_cell sky130_fd_sc_hd__clkbuf_2 partition_clock_delay_$step $x $y $feed partition_clock_delay_${step}_net] buffer feed
    $feed setSigType CLOCK
  }
  $input connect $feed
  incr edits
}

# Clock buffers left without loads go, with their nets.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]]} continue
    puts "clock buffer [$inst getName] has no load and is removed"
    # The output's wire goes first. Its input stays connected until the
    # cell goes: global route stopped (GRT-0703) when that pin left a net
    # whose wire was gone.
    set net [$output getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
  }
}

# The driver and the end loads of a stray tree move to a new net, the
# repair buffers go, and then their emptied nets. remove_buffers stopped
# here (GRT-0703), since it hangs loads on a routed net, and so did a pin
# taken off a net whose wire was already gone.
set index 0
foreach strays $stray_trees {
  if {![llength $strays]} {
    error "a network tree over the limit has no repair buffer to remove"
  }
  set stray_insts [lmap name $strays {$block findInst $name}]
  set tree_nets {}
  foreach inst $stray_insts {
    if {$inst eq "NULL"} {
      error "a repair buffer named by the network check is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $tree_nets} {
        lappend tree_nets $net
      }
    }
  }
  set tree_driver ""
  set tree_loads {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $stray_insts} continue
      if {[$iterm isOutputSignal]} {
        if {$tree_driver ne ""} {
          error "the stray network tree through [lindex $strays 0] has two drivers"
        }
        set tree_driver $iterm
      } else {
        lappend tree_loads $iterm
      }
    }
  }
  if {$tree_driver eq ""} {
    error "the stray network tree through [lindex $strays 0] has no driver"
  }
  set merged [odb::dbNet_create $block network_merged_$index]
  incr index
  foreach iterm [concat [list $tree_driver] $tree_loads] {
    $iterm disconnect
    $iterm connect $merged
  }
  foreach inst $stray_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $tree_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
  puts "network tree of [[$tree_driver getInst] getName]: [llength $strays] repair buffers removed, [llength $tree_loads] loads on [$merged getName]"
  incr edits [llength $strays]
}

if {$edits} {
  global_connect
  legalise_placement -max_displacement {1000 300}
  foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {[catch {check_placement -verbose} message]} {
    puts "legalising again: $message"
    legalise
  }
  foreach inst [$block getInsts] {
    if {[regexp {^(partition_output_buffer|clock_feed|partition_clock_delay)_\d+$} [$inst getName]]} {
      lassign [$inst getLocation] x y
      puts [format "%s placed at (%.1f %.1f)" [$inst getName] [um $x] [um $y]]
    }
  }
} else {
  foreach name $placed {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

if {$edits} {
  reroute_changed $before
}
finish_round eco_3
