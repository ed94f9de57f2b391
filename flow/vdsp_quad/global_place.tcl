source flow/vdsp_quad/setup.tcl

read_db $build/2_floorplan.odb
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# A name in the SDC that matches nothing only warns in OpenSTA, so every
# warning while it is read fails the stage.
tee -variable messages -quiet {read_sdc constraints/vdsp_quad.sdc}
puts -nonewline $messages
if {[string match *WARNING* $messages]} {
  lappend failures "the SDC names objects that do not exist"
}

# MACROS
# Every fixed instance (macros, taps) lies in the core on the site grid,
# and no macro overlaps another fixed instance.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  } elseif {([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "[$inst getName] is off the site grid"
  }
  lappend fixed $inst
}
foreach macro $fixed {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach other $fixed {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$macro getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin is on a supply net of its kind, and each net is one piece
# that reaches its met4 pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    lappend failures "$name has no pin"
  } elseif {[catch {check_power_grid -net $name -floorplanning} connected] || !$connected} {
    lappend failures "$name is not connected in one piece"
  }
}

if {[llength $failures]} {
  error "floorplan checks failed:\n  [join $failures "\n  "]"
}

# GLOBAL PLACEMENT
# The placer counts the taps and its own padding, 61% of the free area, so
# the target sits above that.
global_placement -timing_driven -routability_driven -density 0.65

# SCAN CHAINS
# Flops are ordered in a serpentine through bands of eight rows from south
# to north; the south half forms chain 0 and the north half chain 1.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match *__sdfxtp_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]

set half [expr {([llength $flops] + 1) / 2}]
foreach chain {0 1} {
  set chain_flops [lrange $flops [expr {$chain * $half}] [expr {$chain * $half + $half - 1}]]
  # A chain ends on the last flop that drives no port, so that scan_out
  # gets a net of its own.
  set last [llength $chain_flops]
  while {[llength [[[[lindex $chain_flops [incr last -1]] findITerm Q] getNet] getBTerms]]} {}
  set chain_flops [concat [lreplace $chain_flops $last $last] [list [lindex $chain_flops $last]]]

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop $chain_flops {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL ties scan_out low; the tie cell goes once nothing else reads it.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set loads [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"}}]
    if {1 ni $loads} {
      odb::dbInst_destroy $tie
    }
  }
  puts "scan chain $chain: [llength $chain_flops] flops"
}

# ENDPOINTS
tee -variable messages -quiet {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}
puts -nonewline $messages
if {[string trim $messages] ne ""} {
  lappend failures "check_setup found unclocked or unconstrained logic"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

if {[llength $failures]} {
  error "global placement checks failed:\n  [join $failures "\n  "]"
}
write_db $build/3_1_global_place.odb
