# INPUTS
set quad_out build/signoff/quad_full
if {[info exists ::env(FLAT_QUAD_OUT)]} {
  set quad_out $::env(FLAT_QUAD_OUT)
}
set top_out build/signoff/top_full
if {[info exists ::env(FLAT_TOP_OUT)]} {
  set top_out $::env(FLAT_TOP_OUT)
}
set role $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set reports $::env(FLAT_REPORTS)
set skew_limit 0.8
if {[info exists ::env(FLAT_SKEW_LIMIT)]} {
  set skew_limit $::env(FLAT_SKEW_LIMIT)
}
set copies {u_quad0 u_quad1 u_quad2 u_quad3}
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $role]

# With FLAT_VIEW set to the partition's setup view and FLAT_VIEW_HOLD to its
# hold view, each copy is timed by the views, the first for late and the
# second for early arrival, and only the boundary table counts. Its slacks
# are then compared with the flat run's.
set view ""
set view_hold ""
if {[info exists ::env(FLAT_VIEW)]} {
  set view $::env(FLAT_VIEW)
  set view_hold $::env(FLAT_VIEW_HOLD)
}
file delete -force $reports
file mkdir $reports

# Sign-off names each extraction by corner. A trial names it by role.
proc find_spef {out} {
  global corner role
  foreach name [list $corner $role] {
    if {[file exists $out/parasitics/$name.spef]} {
      return $out/parasitics/$name.spef
    }
  }
  error "no $corner or $role extraction under $out/parasitics"
}
set top_spef [find_spef $top_out]
set inputs [list $top_out/layout/final.v]
if {$view eq ""} {
  set quad_spef [find_spef $quad_out]
  lappend inputs $quad_out/layout/final.v
} else {
  lappend inputs $view $view_hold
}
foreach file $inputs {
  if {![file exists $file]} {
    error "missing netlist $file"
  }
}

# LIBRARIES
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
if {$view ne ""} {
  read_liberty -max $view
  read_liberty -min $view_hold
}

# NETLISTS
# The partition's own netlist goes first, so that linking makes each copy a
# hierarchical instance rather than a black box.
if {$view eq ""} {
  read_verilog $quad_out/layout/final.v
}
read_verilog $top_out/layout/final.v
link_design vdsp_top

set hierarchical [expr {$view eq ""}]
foreach copy $copies {
  set instance [get_cells -quiet $copy]
  if {$instance eq "" || [get_property $instance ref_name] ne "vdsp_quad" || [get_property $instance is_hierarchical] != $hierarchical} {
    error "$copy is missing or is no copy of vdsp_quad as [expr {$hierarchical ? {a netlist} : {a view}}]"
  }
}

# Linking makes a black box of any cell that no library holds, and times it
# as nothing. Every leaf cell must come from a Liberty file.
set unknown {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical==0" *] {
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    lappend unknown [get_full_name $instance]
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] instances have no Liberty cell, first [lindex $unknown 0]"
}

# PARASITICS
# Sign-off writes an extraction with the divider | when a flat name holds a
# slash. The netlist reader keeps such a slash escaped, so the copy read here
# escapes it too and goes back to the divider /.
proc slash_divider {spef} {
  global reports
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*DIVIDER (\S+)} $text -> divider]} {
    error "$spef has no divider"
  }
  if {$divider eq "/"} {
    return $spef
  }
  regsub -all {([^\\])/} $text {\1\\/} text
  regsub -line "^\\*DIVIDER \\$divider" $text {*DIVIDER /} text
  set copy $reports/[file tail [file dirname [file dirname $spef]]]_[file tail $spef]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# The partition's extraction is read once for each copy. Its port nodes join
# the top's nets at the copy's pins.
read_spef [slash_divider $top_spef]
if {$view eq ""} {
  set quad_spef [slash_divider $quad_spef]
  foreach copy $copies {
    read_spef -path $copy $quad_spef
  }
}

set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set file [open $reports/annotation.rpt w]
puts $file $annotation
close $file

# A driver without loads has no net in an extraction, and the SRAM's read
# ports are listed although their nets carry wire, so only a loaded net
# without wire capacitance counts as missing.
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  set net [expr {$pin eq "NULL" ? [get_nets -quiet $name] : [$pin net]}]
  if {$net in {"" NULL}} continue
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    incr loads [expr {[$other is_leaf] && [$other is_load]}]
  }
  $pins finish
  if {!$loads} continue
  set report [sta::redirect_string_begin; report_net -digits 6 [get_full_name $net]; sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([-0-9.e]+)} $report -> wire] || $wire <= 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
}

# CONSTRAINTS
# The top's SDC, with the tree built so that its port delays count from the
# mean clock arrival at the flops of both levels.
set ::clock_tree_built 1
read_sdc constraints/vdsp_top.sdc
set_propagated_clock [all_clocks]

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set worst {}
foreach check {max min} {
  set end [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  lappend worst [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 100 -format end -digits 3 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 100 -format end -digits 3 > $reports/hold_ends.rpt
check_setup -verbose > $reports/check_setup.rpt

# CLOCK ARRIVAL
# Each flip-flop's clock pin, early and late, and the midpoint that the
# specification's skew and the port budgets count from.
set midpoints {}
set early_arrivals {}
set late_arrivals {}
set file [open $reports/clock_pins.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set early [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] * 1e9}]
  set late [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] * 1e9}]
  set middle [expr {($early + $late) / 2}]
  dict set midpoints [get_full_name $pin] $middle
  lappend early_arrivals $early
  lappend late_arrivals $late
  puts $file [format "%s\t%.4f\t%.4f" [get_full_name $pin] $early $late]
}
close $file

set values [dict values $midpoints]
set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
set spread [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$early_arrivals]}]
report_clock_latency -digits 3 > $reports/clock_latency.rpt

# Arrival by level, and at the cell that each copy's clock pin drives: the
# top's tree must match the partition's own insertion delay.
set by_level [dict create top {}]
dict for {name time} $midpoints {
  set level top
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      set level $copy
    }
  }
  dict lappend by_level $level $time
}
set file [open $reports/clock.tsv w]
puts $file [join {mode corner level flops earliest latest mean entry} \t]
dict for {level times} $by_level {
  set entry -
  if {$level ne "top"} {
    set pins [[sta::find_pin $level/clk] connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_load] && [string match $level/* [get_full_name $pin]]} {
        set vertex [lindex [$pin vertices] 0]
        set entry [format %.3f [expr {([[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
          + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]) / 2 * 1e9}]]
      }
    }
    $pins finish
  }
  puts $file [join [list $mode $corner $level [llength $times] [format %.3f [tcl::mathfunc::min {*}$times]] \
    [format %.3f [tcl::mathfunc::max {*}$times]] [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] $entry] \t]
}
close $file

# BOUNDARY PATHS
# For the worst path through each port group of each copy, the cycle is split
# where the path crosses the copy's pins. Outside an input counts from the
# copy's mean clock arrival to the first pin inside, and the net that crosses
# counts outside. Inside and outside and slack add up to the period less the
# setup uncertainty.
set groups {
  operation      in  {operation[*]}
  broadcast_data in  {broadcast_data[*]}
  move_data      out {move_data[*]}
  send_data      out {send_data[*]}
  ring_in        in  {ring_in[*]}
  ring_out       out {ring_out[*]}
  load_data      in  {load_data[*]}
  store_data     out {store_data[*]}
  reset_n        in  {reset_n}
  quad_index     in  {quad_index[*]}
  scan_in        in  {scan_en scan_in[*]}
  scan_out       out {scan_out[*]}
}
set period [get_property [get_clocks clk] period]
set uncertainty 0.38   ;# the SDC's setup uncertainty

set file [open $reports/boundary.tsv w]
puts $file [join {mode corner check group copy direction slack outside inside mean startpoint endpoint} \t]
foreach copy $copies {
  set mean -
  if {$view eq ""} {
    set times [dict get $by_level $copy]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach {group direction ports} $groups {
    set pins [get_pins [lmap port $ports { string cat $copy/ $port }]]
    foreach check {max min} {
      set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $file [join [list $mode $corner $check $group $copy $direction - - - [expr {$mean eq "-" ? "-" : [format %.3f $mean]}] - -] \t]
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set names {}
      set arrivals {}
      foreach point [get_property $end points] {
        lappend names [get_full_name [get_property $point pin]]
        lappend arrivals [get_property $point arrival]
      }
      set inside [lmap name $names { string match $copy/* $name }]
      set part_inside -
      set part_outside -
      if {$view ne ""} {
      } elseif {$check eq "max" && $direction eq "in"} {
        set first [lsearch -exact -start [lsearch -exact $inside 0] $inside 1]
        set part_outside [format %.3f [expr {[lindex $arrivals $first] - $mean}]]
        set part_inside [format %.3f [expr {$period - $uncertainty - $part_outside - $slack}]]
      } elseif {$check eq "max"} {
        set last [expr {[lsearch -exact -start [lsearch -exact $inside 1] $inside 0] - 1}]
        set part_inside [format %.3f [expr {[lindex $arrivals $last] - $mean}]]
        set part_outside [format %.3f [expr {$period - $uncertainty - $part_inside - $slack}]]
      }
      puts $file [join [list $mode $corner $check $group $copy $direction [format %.3f $slack] \
        $part_outside $part_inside [expr {$mean eq "-" ? "-" : [format %.3f $mean]}] \
        [lindex $names 0] [lindex $names end]] \t]
    }
  }
}
close $file

# TOP PORTS
# With the partitions as views, this session times the top's ports as the
# top's sign-off does, and the top's own view is judged against it. The
# register that the port delays count from goes with it, with its clock
# arrival early and late counted from the clock port's load: a port delay
# without a reference pin counts from there, after the port's driving cell.
source flow/flat/top_ports.tcl
write_top_ports $reports/ports.tsv $mode $corner
set at [lsearch -exact $outside -reference_pin]
if {$at < 0} {
  error "the top's port delays have no reference register"
}
set reference [lindex $outside $at+1]
set entries {}
set pins [[sta::find_pin clk] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![$pin is_top_level_port] && [$pin is_load]} {
    lappend entries $pin
  }
}
$pins finish
if {[llength $entries] != 1} {
  error "the clock port drives [llength $entries] pins, not one"
}
set offsets {}
foreach side {min max} {
  set register [sta::vertex_worst_arrival_path_rf [lindex [$reference vertices] 0] rise $side]
  set entry [sta::vertex_worst_arrival_path_rf [lindex [[lindex $entries 0] vertices] 0] rise $side]
  lappend offsets [format %.5f [expr {([$register arrival] - [$entry arrival]) * 1e9}]]
}
set file [open $reports/reference.tsv w]
puts $file [join {pin early late} \t]
puts $file [join [list [get_full_name $reference] {*}$offsets] \t]
close $file

# The session table comes last, so that it stands only for a whole run.
set file [open $reports/session.tsv w]
puts $file [join [list mode corner setup_wns setup_tns hold_wns hold_tns flops skew spread skew_limit \
  earliest latest setup_from setup_to hold_from hold_to] \t]
puts $file [join [list $mode $corner [format %.3f $setup_wns] [format %.3f $setup_tns] \
  [format %.3f $hold_wns] [format %.3f $hold_tns] [llength $values] \
  [format %.3f $skew] [format %.3f $spread] $skew_limit \
  [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]] {*}$worst] \t]
close $file
puts "flat session $mode $corner: setup WNS [format %.3f $setup_wns] ns, hold WNS [format %.3f $hold_wns] ns, skew [format %.3f $skew] ns"
