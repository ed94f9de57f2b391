set build $::env(TOP_BUILD)
set sram_master $::env(TOP_SRAM)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# LIBRARIES
# The SRAM has a typical view only, read at both corners and derated in the SDC.
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner slow $::env(QUAD_SLOW_LIB)
read_liberty -corner fast $::env(QUAD_FAST_LIB)
foreach corner {slow fast} {
  read_liberty -corner $corner $build/views/$sram_master.lib
}

proc read_views {} {
  global platform build sram_master
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $build/views/$sram_master.lef
  read_lef $build/views/vdsp_quad.lef
}

# WIRE RC BY CORNER
# The platform's per-layer values are nominal. Sign-off extracts the slow
# corner with the kit's max calibre rules and the fast one with its min
# rules, so each corner scales resistance and capacitance by the ratio of
# those rules to the nominal ones (capacitance at twice the minimum spacing).
set layer_rc {
  li1  {7.176e-02 1.499e-04}
  met1 {8.929e-04 1.72375e-04}
  met2 {8.929e-04 1.36233e-04}
  met3 {1.567e-04 2.14962e-04}
  met4 {1.567e-04 1.48128e-04}
  met5 {1.781e-05 1.54087e-04}
}
set layer_rc_scale {
  slow {
    li1 {1.33 1.07} met1 {1.35 1.09} met2 {1.35 1.11}
    met3 {1.36 1.04} met4 {1.36 1.06} met5 {1.28 1.10}
  }
  fast {
    li1 {0.75 0.91} met1 {0.76 0.89} met2 {0.76 0.90}
    met3 {0.74 0.91} met4 {0.74 0.94} met5 {0.76 0.95}
  }
}

# Long top-level nets run on met2 to met4, so the placement estimate takes
# met2 and met3 rather than the platform's met1.
proc set_parasitics {} {
  global layer_rc layer_rc_scale
  foreach corner {slow fast} {
    dict for {layer values} $layer_rc {
      lassign $values resistance capacitance
      lassign [dict get $layer_rc_scale $corner $layer] resistance_scale capacitance_scale
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $resistance_scale}] \
        -capacitance [expr {$capacitance * $capacitance_scale}]
    }
    # Cuts as the kit's nominal LEF gives them, in kilohms.
    foreach {via resistance} {mcon 9.3e-3 via 4.5e-3 via2 3.41e-3 via3 3.41e-3 via4 0.38e-3} {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}

# The platform's probe and low-power cells stay out of repair, and the
# enable flops have no scan twin.
proc set_constraints {} {
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edfx*}]
  read_sdc constraints/vdsp_top.sdc
  set_parasitics
}

proc set_routing {} {
  set_routing_layers -signal met1-met5 -clock met3-met5
}

# Lower layers keep more of their tracks back for pin access, which cuts
# the detailed router's work. These apply to routing alone.
proc set_global_routing_adjustment {} {
  set_global_routing_layer_adjustment met1 0.6
  set_global_routing_layer_adjustment met2 0.45
  set_global_routing_layer_adjustment met3 0.2
  set_global_routing_layer_adjustment met4 0.15
  set_global_routing_layer_adjustment met5 0.15
}

# A move register in a partition drives move_data, the network selects it,
# and broadcast_data returns to every partition without a register.
proc report_broadcast {} {
  set sources [get_pins -quiet {u_quad*/move_data[*]}]
  foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
    puts "broadcast into $quad"
    report_checks -path_delay max -scenes slow -through $sources -to [get_pins $quad/broadcast_data[*]] -format end
  }
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
  set_constraints
  set_routing
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

# Orientation and slot of each macro, found by master name and the first
# number in the instance name.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      regexp {(\d+)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

# NETWORK REGION
# Rows in the strip between the upper and lower partitions hold only the
# network and what serves it. The placer and repair take the partitions
# for free space, so nets between the two gaps drew their buffers into the
# strip, and their wires then crossed the partitions: 13,000 to 20,000
# global-route overflows in eight runs.
proc network_box {} {
  set block [ord::get_db_block]
  set quads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vdsp_quad"} {
      lappend quads [$inst getBBox]
    }
  }
  set bottoms [lsort -integer [lmap box $quads {$box yMin}]]
  set tops [lsort -integer [lmap box $quads {$box yMax}]]
  set low [lindex $tops 0]
  set high [lindex $bottoms end]
  set left [tcl::mathfunc::min {*}[lmap box $quads {$box xMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $quads {$box xMax}]]
  set box {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $low || [$rbox yMax] > $high || [$rbox xMax] <= $left || [$rbox xMin] >= $right} continue
    if {![llength $box]} {
      set box [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$rbox xMin])}] [expr {min($y0, [$rbox yMin])}] \
      [expr {max($x1, [$rbox xMax])}] [expr {max($y1, [$rbox yMax])}]]
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {max($x0, $left)}] $y0 [expr {min($x1, $right)}] $y1]
}

proc inside_box {inst box} {
  lassign $box x0 y0 x1 y1
  set ibox [$inst getBBox]
  set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
  set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc create_network_region {cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block network]
  $region setRegionType EXCLUSIVE
  lassign [network_box] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region network]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "network region: [llength $cells] cells in ([expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]) to ([expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}])"
}

# A new buffer, inverter, clock cell or antenna diode in the strip joins the
# region when one of its nets reaches a region cell or a partition's centre
# pin (clock, broadcast, move and ring; the ring pins face the vertical
# channel, where there are no rows); any other cell leaves for the gaps.
# Scan and reset nets reach across the die, and claiming through them took
# the reset pin register and sequencer flops into the strip. Diodes were
# left out until run top_signoff_4, whose diodes for network inputs and
# centre pins were legalised up to 2 mm away and left 351 nets open.
proc claim_network_cells {} {
  set block [ord::get_db_block]
  set group [$block findGroup network]
  if {$group eq "NULL"} return
  set box [network_box]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    if {[dict exists $members [$inst getName]] || ![inside_box $inst $box]} continue
    if {![regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|diode)_\d+$} [$master getName]]} continue
    lappend candidates $inst
  }
  set claimed 0
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach inst $candidates {
      set found 0
      set pins {^(clk|broadcast_data|move_data|ring_in|ring_out)}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {[dict exists $members $name] || [regexp {^u_quad\d$} $name] && [regexp $pins [[$other getMTerm] getName]]} {
            set found 1
            break
          }
        }
        if {$found} break
      }
      if {$found} {
        $group addInst $inst
        dict set members [$inst getName] 1
        incr claimed
        set changed 1
      } else {
        lappend left $inst
      }
    }
    set candidates $left
  }
  puts "network region: $claimed cells claimed, [llength $candidates] others leave the strip"
}

proc legalise_placement {args} {
  claim_network_cells
  detailed_placement {*}$args
}

# repair_antennas legalises its diodes itself, before any of them can join
# the region, so a diode beside a network pin found no site (DPL-0036), and
# the same with the region made inclusive (157 failures in a trial). The
# region is therefore taken away while the repair runs and made again with
# the same cells and box; the next claim then takes in the diodes of
# network and centre pins.
proc repair_antennas_without_region {args} {
  set block [ord::get_db_block]
  set group [$block findGroup network]
  set members {}
  if {$group ne "NULL"} {
    set members [$group getInsts]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy [$block findRegion network]
  }
  set failed [catch {repair_antennas {*}$args} message]
  if {[llength $members]} {
    create_network_region $members
    claim_network_cells
  }
  if {$failed} {
    error "antenna repair stopped: $message"
  }
}

# LEGALISATION AFTER REPAIR
# The legaliser left a buffer that repair had sized up over the tap beside
# it (DPL-0005), reported no failure, and left it there when run again.
# Cells over a tap are therefore moved one cell width aside before a second
# legalisation.
proc cells_over_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set box [$inst getBBox]
    if {![dict exists $taps [$box yMin]]} continue
    foreach tap [dict get $taps [$box yMin]] {
      if {[lindex $tap 0] < [$box xMax] && [lindex $tap 1] > [$box xMin]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc legalise {} {
  legalise_placement -max_displacement {1000 300}
  if {[catch {check_placement -verbose} message]} {
    foreach inst [cells_over_taps] {
      lassign [$inst getLocation] x y
      puts "moving [$inst getName] off a tap"
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    }
    legalise_placement -max_displacement {1000 300}
    check_placement -verbose
  }
}
