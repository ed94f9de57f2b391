source flow/vdsp_quad/setup.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_verilog $build/1_synth.v
link_design vdsp_quad
read_sdc constraints/vdsp_quad.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# odb can't swap masters with different pins, so each flop is rebuilt under
# its own name. SCD stays open until the chains are stitched by location.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $flop]
  set master [[$inst getMaster] getName]
  if {![regsub {__dfxtp_} $master {__sdfxtp_} scan_master]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

# CORE
# The outline is fixed at RTL freeze: the tall core that the first synthesis
# gave at 50% utilization with scan flops (aspect 1.875, 5 um margins). Sized
# from the utilization again, the send port's buffers grew the die by 0.16 um
# and 0.29 um, over its goal.
initialize_floorplan -die_area {0 0 408.065 756.37} -core_area {5.06 5.44 402.96 750.72} -site unithd
source $platform_dir/make_tracks.tcl

set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set core [$block getCoreArea]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $width $height]

# PINS
# clk and the broadcast pins sit on the north edge at the north-east corner,
# which is the cluster's centre in all four placements, beside the network
# strip. The ring pins sit on the east edge at the same corner, so that two
# hops cross the vertical channel straight and two run along it across the
# strip. With the ring on the north edge too, 32 ring nets and the network's
# own crossings met on the strip's centre line, where it has about 50
# horizontal tracks.
# The rest is on the west edge: store_data[63:32] at the north end towards
# the upper SRAM's store channel, then the operation bus, send_data, reset, strap and test pins, load_data at mid-height and
# store_data[31:0] at the south end. Pins go on met2 (north) and met3 (west,
# east) tracks, three tracks apart.
suppress_message PPL 70
proc pin_names {pattern {low 0} {high 1000}} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {\[(\d+)\]$} $name -> bit] && ($bit < $low || $bit > $high)} continue
    lappend names $name
  }
  return [lsort -dictionary $names]
}
proc pin_row {names edge from direction} {
  global width height
  set pitch [expr {$edge eq "top" ? 0.46 : 0.68}]
  set track [expr {round(($from - $pitch / 2) / $pitch)}]
  foreach name $names {
    set along [expr {($track + 0.5) * $pitch}]
    switch $edge {
      top   { place_pin -pin_name $name -layer met2 -location [list $along $height] -pin_size {0.14 1.0} -force_to_die_boundary }
      left  { place_pin -pin_name $name -layer met3 -location [list 0 $along] -pin_size {1.0 0.3} -force_to_die_boundary }
      right { place_pin -pin_name $name -layer met3 -location [list $width $along] -pin_size {1.0 0.3} -force_to_die_boundary }
    }
    incr track [expr {3 * $direction}]
  }
  return [expr {($track + 0.5) * $pitch}]
}

# Bits are interleaved, so that each hop and each network bit meets its
# partner pin one slot away.
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}
pin_row clk top [expr {$width - 3}] -1
pin_row [interleave [pin_names broadcast_data*] [pin_names move_data*]] top [expr {$width - 6}] -1
pin_row [interleave [pin_names ring_in*] [pin_names ring_out*]] right [expr {$height - 6}] -1

set y [pin_row [pin_names store_data* 32 63] left [expr {$height - 6}] -1]
set y [pin_row [concat [pin_names operation*] [pin_names send_data*]] left [expr {$y - 6}] -1]
set y [pin_row [concat [pin_names reset_n] [pin_names quad_index*] [pin_names scan*]] left [expr {$y - 6}] -1]
set load_data [pin_names load_data*]
set load_top [pin_row $load_data left [expr {($height - [llength $load_data] * 2.04) / 2}] 1]
set south_top [pin_row [pin_names store_data* 0 31] left 6 1]
if {$load_top > $y || $south_top > $height / 2 - [llength $load_data] * 1.02} {
  error "the west pin groups overlap on a core of this height"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

# TAPS AND POWER
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

add_global_connection -net VDD -pin_pattern {^VPWR$|^VPB$} -power
add_global_connection -net VSS -pin_pattern {^VGND$|^VNB$} -ground
global_connect

# The met4 straps are the partition's supply pins; the top joins them from
# met5, so signals keep to met1 to met4.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}
pdngen

set_routing_layers -signal met1-met4 -clock met3-met4

report_design_area
write_db $build/2_floorplan.odb
