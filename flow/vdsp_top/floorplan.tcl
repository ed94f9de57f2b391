source flow/vdsp_top/setup.tcl

read_views
read_verilog $build/synth/vdsp_top.v
link_design vdsp_top
set_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# odb can't swap masters with different pins, so each flop is rebuilt under
# its own name. SCD stays open until the chains are stitched by location.
# The clock gates take scan_en from the RTL, and the partitions and SRAMs
# are left as they are.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $flop]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match *__sdlclkp_* $master]} continue
  if {![regsub {__dfxtp_} $master {__sdfxtp_} scan_master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value pitch} { return [expr {ceil($value / $pitch - 1e-9) * $pitch}] }

# SIZES
# Every figure is in um from the die's lower-left corner. The routing grid
# has 6.9 um cells (15 met2 tracks).
set grid 6.9
set row 2.72
set core_margin 5.52 ;# 12 sites, and two rows at the bottom
set edge_strip 22.08 ;# die edge to SRAM column, holds the port-0 drivers
set cluster_channel 24.0 ;# 25 at most once snapped to the tracks
set network_strip 48.96 ;# 18 rows between the upper and lower partitions
set gap_min 160.0 ;# 321 nets up each gap on 2.06 vertical tracks per um

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_w [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master_db getHeight] / double($dbu)}]
set quad_master_db [[ord::get_db] findMaster vdsp_quad]
set quad_w [expr {[$quad_master_db getWidth] / double($dbu)}]
set quad_h [expr {[$quad_master_db getHeight] / double($dbu)}]

# An SRAM top edge 0.8 um above a grid line keeps the routing cell above it
# almost free. Macros repeat every 70 grid cells, which leaves channels of
# 66.46 um.
set sram_pitch [expr {$grid * ceil(($sram_h + 66.0) / $grid)}]
set channel [expr {$sram_pitch - $sram_h}]
set first_top [expr {$grid * ceil(($core_margin + $channel + $sram_h) / $grid) + 0.8}]
set column_top [expr {$first_top + 3 * $sram_pitch + $channel}]

# The die side is the larger of the row across the die and the height that
# keeps the column one routing cell under the keep-out, on the routing grid.
set across [expr {2 * ($edge_strip + $sram_w + $gap_min) + 2 * $quad_w + $cluster_channel}]
set tall [expr {($column_top + $grid + 20.0) / 0.75}]
set side [snap [expr {max($across, $tall)}] $grid]
set keepout [expr {0.25 * $side + 20.0}]
set keepout_edge [expr {$side - $keepout}]
set gap [expr {($side - 2 * ($edge_strip + $sram_w) - 2 * $quad_w - $cluster_channel) / 2}]
if {$column_top > $keepout_edge} {
  error "SRAM column top $column_top above the keep-out edge $keepout_edge"
}

set middle [expr {$first_top + $sram_pitch + $channel / 2}]
set cluster_x [expr {$edge_strip + $sram_w + $gap}]
set cluster_y [expr {$row * round(($middle - $quad_h - $network_strip / 2) / $row)}]
set cluster_centre_x [expr {$cluster_x + $quad_w + $cluster_channel / 2}]
puts [format "die %.2f, keep-out %.2f from %.2f, gap %.2f, column top %.2f, cluster at (%.2f %.2f)" \
  $side $keepout $keepout_edge $gap $column_top $cluster_x $cluster_y]

# DIE, CORE AND ROWS
set core_top [expr {$side - $core_margin}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin [expr {2 * $row}] $core_top $core_top]
source $platform/make_tracks.tcl
set_routing

# PARTITIONS
# Every partition's own north and east edges face the cluster's centre, where
# its clock and ring pins sit.
set quad_slots {
  0 {0 0 R0}
  1 {1 0 MY}
  2 {1 1 R180}
  3 {0 1 MX}
}
foreach entry [instances_of vdsp_quad] {
  lassign $entry index inst
  lassign [dict get $quad_slots $index] column level orientation
  set x [expr {$cluster_x + $column * ($quad_w + $cluster_channel)}]
  set y [expr {$cluster_y + $level * ($quad_h + $network_strip)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# SRAMS
# Channels alternate between load channels (dout1 edges facing) and store
# channels (din0 edges facing). Every port-0 control edge faces the die edge.
set sram_slots {
  0 {west 0 R0}
  1 {west 1 MX}
  7 {west 2 R0}
  6 {west 3 MX}
  2 {east 0 MY}
  3 {east 1 R180}
  5 {east 2 MY}
  4 {east 3 R180}
}
foreach entry [instances_of $sram_master] {
  lassign $entry index inst
  lassign [dict get $sram_slots $index] side_name level orientation
  if {$side_name eq "west"} {
    set x $edge_strip
  } else {
    set x [expr {$side - $edge_strip - $sram_w}]
  }
  set y [expr {$first_top + $level * $sram_pitch - $sram_h}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# KEEP-OUT
# The north-east square is left to the PLL: no cell, wire or strap inside.
set keepout_box [list $keepout_edge $keepout_edge $side $side]
create_blockage -region $keepout_box
foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $keepout_edge] [um $keepout_edge] [um $side] [um $side]
}

# ROWS
# Rows under macros and in the keep-out go. A row beside a macro keeps its
# taps only if it is at least 14 um long. Macro edges sit off the row grid,
# and check_placement failed cells in rows that started 0.06 and 0.68 um
# above one, so rows within one row height of a macro go too.
cut_rows -halo_width_x 1.38 -halo_width_y 2.72 -row_min_width 14.0

proc clear_rows {x0 y0 x1 y1} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $y0] || [$box yMin] >= [um $y1] || [$box xMax] <= [um $x0] || [$box xMin] >= [um $x1]} {
      continue
    }
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set site_db [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {([um $x0] - $origin_x) / $spacing}]
    if {$left_sites * $spacing >= [um 14.0]} {
      odb::dbRow_create $block ${name}_left $site_db $origin_x $origin_y $orient HORIZONTAL $left_sites $spacing
    }
    set right_x [expr {$origin_x + (([um $x1] - $origin_x + $spacing - 1) / $spacing) * $spacing}]
    set right_sites [expr {($end - $right_x) / $spacing}]
    if {$right_x > $origin_x && $right_sites * $spacing >= [um 14.0]} {
      odb::dbRow_create $block ${name}_right $site_db $right_x $origin_y $orient HORIZONTAL $right_sites $spacing
    }
  }
}
clear_rows $keepout_edge $keepout_edge $side $side

# The vertical channel is a plain channel and carries the clock trunk and
# the ring. With rows under soft blockages, the legaliser filled it with 858
# repair buffers whose nets then crossed the partitions, so its rows go. The
# horizontal channel (the strip) keeps its rows, which form the network
# region from global placement on.
set boxes {}
foreach entry [instances_of vdsp_quad] {
  set box [[lindex $entry 1] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [lindex $boxes 0] left bottom inner_x inner_y
lassign [lindex $boxes 2] outer_x outer_y right top
lassign [lmap value [list $left $bottom $inner_x $inner_y $outer_x $outer_y $right $top] {
  expr {$value / double($dbu)}
}] left bottom inner_x inner_y outer_x outer_y right top
clear_rows $inner_x $bottom $outer_x $inner_y
clear_rows $inner_x $outer_y $outer_x $top

# MOUTH BLOCKAGES
# The channels between SRAMs hold the memory ports' capture and write
# registers, beside the dout1 and din0 pins. Left open, the mouths filled
# with the gaps' own logic, and the output buffer ran deep into the east
# channels, whose wires then crossed the SRAMs. Soft blockages cover each
# channel from its mouth to 10 um short of its first data pin.
proc pin_reach {pattern} {
  global sram_master_db sram_w dbu
  set reach $sram_w
  foreach mterm [$sram_master_db getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set reach [expr {min($reach, $sram_w - [[$mterm getBBox] xMax] / double($dbu))}]
    }
  }
  return [expr {$reach - 10.0}]
}
set mouth_depth [dict create 0 [pin_reach dout1*] 1 [pin_reach din0*] 2 [pin_reach dout1*]]
foreach column_side {west east} {
  for {set level 0} {$level < 3} {incr level} {
    set y0 [expr {$first_top + $level * $sram_pitch}]
    set y1 [expr {$y0 + $channel - 0.8}]
    set depth [dict get $mouth_depth $level]
    if {$column_side eq "west"} {
      set x1 [expr {$edge_strip + $sram_w}]
      set x0 [expr {$x1 - $depth}]
    } else {
      set x0 [expr {$side - $edge_strip - $sram_w}]
      set x1 [expr {$x0 + $depth}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# GAP DENSITY
# Every wire between the top band and the partitions and SRAM channels runs
# up the two gaps. Packed at the placer's density, the sequencer and the
# output buffer took the gaps' vertical tracks, and global routing spilled
# over the SRAMs. Partial blockages spread the gaps' cells during global
# placement, which removes them again.
set gap_density 30
create_blockage -region [list [expr {$edge_strip + $sram_w}] $core_margin $left $column_top] -max_density $gap_density
create_blockage -region [list $right $core_margin [expr {$side - $edge_strip - $sram_w}] $column_top] -max_density $gap_density

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 1.38 -halo_width_y 2.72 -row_min_width 14.0

# NETWORK
# The broadcast select sits in the strip at the cluster's centre, where the
# four partitions' move_data and broadcast_data pins meet. The select
# registers and every gate between move_data and broadcast_data are placed
# there by their connections and locked through global placement, which
# frees them again. The immediate and sample registers stay in the band
# with the sample stage: their 32 wires come down the vertical channel
# whichever end they start from, and their scan flops would take half of
# the strip's rows. A fence region made the placer diverge (GPL-0304), and
# cells placed ahead of the taps pushed two taps off the site grid.
proc band_register {name} {
  return [expr {[string match u_network.sample_* $name] || [string match u_network.immediate_value* $name]}]
}
set network_cells {}
foreach cell [get_fanin -to [get_pins {u_quad*/broadcast_data[*]}] -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] && ![band_register [$inst getName]]} {
    lappend network_cells $inst
  }
}
# The column select registers serve the capture registers at the memory
# ports and are left to the placer.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_network.* $name] && ![band_register $name] && ![string match u_network.column_select* $name]} {
    lappend network_cells $inst
  }
}
# Sorted by name, since a handle's string holds a memory address: sorted by
# handle, the cells came in another order in each run, and run release_c
# placed 58 of them apart from top_route_sides.
set network_names [lsort -unique [lmap inst $network_cells {$inst getName}]]
set network_cells [lmap name $network_names {$block findInst $name}]

# Each cell goes to the mean of its nets' other pins, the partitions' pins
# fixed and every other cell taken at the top of the strip's centre, where
# the vertical channel brings the band's wires. Cells were first spread over
# 240 um in name order, so a bit's gates lay up to 240 um apart, and the
# strip's centre carried their wires as well as the ring.
set network_y [expr {$row * ceil(($inner_y + $row) / $row)}]
set network_rows [expr {int(($outer_y - $inner_y - 3 * $row) / $row)}]
set outside [list $cluster_centre_x $outer_y]
set in_network [dict create]
foreach inst $network_cells {
  dict set in_network [$inst getName] [list $cluster_centre_x [expr {($inner_y + $outer_y) / 2}]]
}
set network_nets [dict create]
foreach inst $network_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    dict set network_nets [$net getName] $net
  }
}
set net_pins [dict create]
dict for {name net} $network_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $in_network [$inst getName]]} {
      lappend pins [list cell [$inst getName]]
    } elseif {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend pins [list fixed [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } else {
      lappend pins [concat fixed $outside]
    }
  }
  dict set net_pins $name $pins
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $network_cells {
    set cell [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $net_pins [$net getName]]} continue
      set pins [dict get $net_pins [$net getName]]
      set share [expr {1.0 / max(1, [llength $pins] - 1)}]
      foreach pin $pins {
        if {[lindex $pin 0] eq "cell"} {
          if {[lindex $pin 1] eq $cell} continue
          lassign [dict get $in_network [lindex $pin 1]] x y
        } else {
          lassign [lrange $pin 1 2] x y
        }
        set sum_x [expr {$sum_x + $share * $x}]
        set sum_y [expr {$sum_y + $share * $y}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight > 0} {
      dict set in_network $cell [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}

# The cells then keep their order across the strip and are packed into
# columns 10 um wide at half the rows' area, each column sorted by height.
set column_width 10.0
set fill 0.5
set order [lsort -real -index 1 [lmap inst $network_cells {
  list $inst [lindex [dict get $in_network [$inst getName]] 0]
}]]
set total_width 0.0
foreach entry $order {
  set total_width [expr {$total_width + [[[lindex $entry 0] getMaster] getWidth] / double($dbu)}]
}
set column_capacity [expr {$column_width * $network_rows * $fill}]
set column_count [expr {int(ceil($total_width / $column_capacity))}]
set network_x [expr {$cluster_centre_x - $column_count * $column_width / 2}]
set columns {}
set current {}
set used 0.0
foreach entry $order {
  set inst [lindex $entry 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  if {$used + $width > $column_capacity && [llength $current]} {
    lappend columns $current
    set current {}
    set used 0.0
  }
  lappend current [list $inst [lindex [dict get $in_network [$inst getName]] 1]]
  set used [expr {$used + $width}]
}
lappend columns $current
set column_index 0
foreach column $columns {
  set x0 [expr {$network_x + $column_index * $column_width}]
  set per_row [expr {int(ceil([llength $column] / double($network_rows)))}]
  set slot 0
  foreach entry [lsort -real -index 1 $column] {
    set inst [lindex $entry 0]
    set x [expr {0.46 * round(($x0 + ($slot % $per_row) * $column_width / $per_row) / 0.46)}]
    set y [expr {$network_y + ($slot / $per_row) * $row}]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus LOCKED
    incr slot
  }
  incr column_index
}
puts [format "network: %d cells in %d columns from x %.2f, %d rows from y %.2f" \
  [llength $network_cells] [llength $columns] $network_x $network_rows $network_y]

# The packing leaves the order of cells with equal keys to the sort, and the
# global route's congestion iterations at the centre depend on it. The
# order by name (run release_d) left broadcast_data[11] routed round the
# south of the die (-3.03 ns after repair); the order of run top_route_sides
# routed without overflow and signed off. Its places are committed in
# network_cells.txt (written by network_table.tcl) and applied here, and a
# netlist whose network cells differ from the table stops the run.
set table [open flow/vdsp_top/network_cells.txt]
set placed_names {}
while {[gets $table line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  # Names hold backslashes, so the line is split, not read as a list.
  if {![regexp {^(\S+)\s+(-?\d+)\s+(-?\d+)$} $line -> name x y]} {
    error "network table: unparsed line: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lsearch -exact $network_names $name] < 0} {
    error "network table: $name is not a network cell of this netlist"
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend placed_names $name
}
close $table
if {[lsort $placed_names] ne $network_names} {
  error "network table: [llength $placed_names] places for [llength $network_names] network cells"
}
puts "network: [llength $placed_names] cells placed from network_cells.txt"

# The sample stage selects one of the eight capture registers, whose bits
# reach the top band through the gaps, so it stays in the band above the
# vertical channel with the sample and immediate registers, and 32 bits go
# to the centre.
set sample_x [expr {$cluster_centre_x - 40.0}]
set sample_y [expr {$row * ceil(($column_top + 8.0) / $row)}]
set index 0
foreach inst [$block getInsts] {
  if {![band_register [$inst getName]]} continue
  $inst setLocation [um [expr {$sample_x + ($index % 8) * 10.0}]] [um [expr {$sample_y + ($index / 8) * 3 * $row}]]
  $inst setPlacementStatus LOCKED
  incr index
}
puts [format "sample stage: %d cells from (%.2f %.2f)" $index $sample_x $sample_y]

# The output buffer's slots take the send words from both sides of the
# cluster, so they sit in the band above it, where both gaps lead. Left
# free, they went to the east gap, and the west partitions' send nets crossed
# the cluster over the partitions.
set slot_x [expr {$cluster_centre_x - 200.0}]
set slot_y [expr {$row * ceil(($top + 20.0) / $row)}]
set index 0
foreach inst [$block getInsts] {
  if {![string match u_stream_out.slot* [$inst getName]]} continue
  $inst setLocation [um [expr {$slot_x + ($index % 24) * 400.0 / 24}]] [um [expr {$slot_y + ($index / 24) * 2 * $row}]]
  $inst setPlacementStatus LOCKED
  incr index
}
puts [format "output slots: %d cells from (%.2f %.2f)" $index $slot_x $slot_y]

# PINS
proc place_pins_along {ports edge start step layer} {
  global side
  set position $start
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $side $position] }
      south { set location [list $position 0] }
    }
    if {$layer eq "met3"} {
      set size {1.0 0.3}
    } else {
      set size {0.14 1.0}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# input stream at the middle of the top band's west edge
set s_axis [port_names s_axis_*]
set band_middle [expr {($column_top + $side) / 2}]
place_pins_along $s_axis west [expr {$band_middle - 0.68 * [llength $s_axis]}] 1.36 met3

# output stream beside the east column's middle store channel
set m_axis [port_names m_axis_*]
place_pins_along $m_axis east [expr {$middle - 0.68 * [llength $m_axis]}] 1.36 met3

# clock in the middle of the south pins, below the cluster's vertical channel
set south [concat rst_n scan_en [port_names scan_in*]]
set south_east [port_names scan_out*]
set south_pins [concat [lreverse $south] clk $south_east]
set start [expr {$cluster_centre_x - 0.46 * ([llength $south_pins] - 1)}]
place_pins_along $south_pins south $start 0.92 met2

# POWER
# Straps reach the die edge, where the supply enters. Partitions and SRAMs
# take met5 on their met4 pins and rings.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name macros -macro -cells [list vdsp_quad $sram_master] \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
pdngen

save_stage floorplan
