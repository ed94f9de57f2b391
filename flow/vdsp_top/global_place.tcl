source flow/vdsp_top/setup.tcl
load_stage floorplan

# At a density of 0.6 the sequencer packed into one block of the top band,
# and the first detailed route left most of its 1,477 markers there (met1
# shorts and spacing). The band has room to spare, so the target density is
# lower and the placer spreads cells where its routing estimate is crowded.
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1

# The network's cells were locked in the strip and the top band for global
# placement only. Those in the strip form the network region.
set network_box [network_box]
set network_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    if {[inside_box $inst $network_box]} {
      lappend network_cells $inst
    }
  }
}
create_network_region $network_cells

# The legaliser takes the gaps' partial blockages for hard ones.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Global placement leaves some cells over the partitions, where the nets
# between the two gaps pull them. They are legalised before repair, so that
# repair sees where they will stay.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalise_placement -max_displacement {1000 300}

# SCAN CHAINS
# The top's own flops form chains 8 to 11. They are split into west and
# east halves by x, each half into a south and a north chain by y, and each
# chain is ordered nearest first from its scan_in pin. A chain ends on a flop
# that drives no port and is not in the reset distribution, so that scan_out
# gets a net of its own and no chain ends on the reset pin register.
set block [ord::get_db_block]
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y $inst]
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match *__sdfxtp_* [[$inst getMaster] getName]]} {
    lappend flops [location $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set half [expr {[llength $flops] / 2}]
set chains {}
foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
  set side [lsort -integer -index 1 $side]
  set quarter [expr {[llength $side] / 2}]
  lappend chains [lrange $side 0 [expr {$quarter - 1}]] [lrange $side $quarter end]
}

proc nearest_first {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] x y inst
    lappend order $inst
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        set inputs NULL
        break
      }
      lappend inputs $input
    }
    if {$inputs eq "NULL"} continue
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

set chain 8
foreach chain_flops $chains {
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  set order [nearest_first $chain_flops [$pin_box xMin] [$pin_box yMin]]

  set last [llength $order]
  while {1} {
    set flop [lindex $order [incr last -1]]
    if {![llength [[[$flop findITerm Q] getNet] getBTerms]] && ![string match u_reset* [$flop getName]]} break
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL drives scan_out low through a buffer from a tie cell; both go
  # once nothing else reads them.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unread $old_net
  puts "scan chain $chain: [llength $order] flops"
  incr chain
}

save_stage global_place
