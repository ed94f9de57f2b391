# INPUTS
# The caller has read the level's database, its extraction for one corner
# and its SDC, without driving cells and without ::clock_tree_built, so that
# no port delay has a reference pin and each can be replaced below.
foreach name {view_cell view_library view_pvt view_spef view_tables view_files} {
  if {![info exists $name]} {
    error "$name is not set"
  }
}

# CLOCK
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "a timing view needs exactly one clock, found [llength $clocks]"
}
set sources [get_property $clocks sources]
if {[llength $sources] != 1} {
  error "the clock must enter at exactly one port"
}
set clock_name [get_full_name $sources]
set clock_port [get_ports $clock_name]
set period [get_property $clocks period]
set_propagated_clock $clocks
set_clock_uncertainty 0 $clocks

# Every data input arrives at the clock edge, so the slack at an input is the
# period less its setup margin, and its hold slack the hold margin negated.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock $clocks $inputs

proc ns {seconds} {
  format %.5f [sta::time_sta_ui $seconds]
}

proc slack {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set through [find_timing_paths -from $inputs -to $outputs -unconstrained -group_path_count 1]
if {[llength $through]} {
  error "[get_full_name [get_property [lindex $through 0] startpoint]] reaches an output without a register, which the view does not model"
}

# TABLE INDICES
# Clock and data slews at the view's pins in ns, loads in pF. They span what
# the top gives these pins with some room, and the timer interpolates between.
set clock_slews {0.01 0.04 0.1 0.2 0.4}
set data_slews {0.01 0.05 0.15 0.3 0.6 1.0 1.5}
set loads {0.001 0.005 0.015 0.04 0.1 0.2 0.4}

# CHECKS
# An input without paths gets no arcs, and its slack is not read: the first
# search reports 0 there rather than INF.
set timed_inputs {}
foreach port $inputs {
  if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]]} {
    lappend timed_inputs $port
  }
}

# Setup and hold margins keep the SDC's derates, because the parent derates
# delay arcs only and takes check arcs as written.
set checks {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach port $timed_inputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set setup [slack $port slack_max_$rf]
        set hold [slack $port slack_min_$rf]
        dict lappend checks $name,setup,$rf [expr {$setup eq "" ? "-" : [format %.5f [expr {$period - $setup}]]}]
        dict lappend checks $name,hold,$rf [expr {$hold eq "" ? "-" : [format %.5f [expr {-$hold}]]}]
      }
    }
  }
}

# DELAYS
# Clock-to-output arcs and the insertion delay carry no derate: the parent's
# own derate on the view cell scales them as flat timing scales the paths.
unset_timing_derate
set_input_transition 0 $clock_port
set_input_transition 0 $inputs

# The insertion delay counts a macro's own tree from its view, as
# write_timing_model does.
set report [sta::redirect_string_begin; report_clock_latency -include_internal_latency -digits 5; sta::redirect_string_end]
set insertion {}
foreach rf {rise fall} {
  if {![regexp "$rf -> $rf\n.*?\n *(\[-0-9.\]+) +(\[-0-9.\]+) latency\n" $report -> early late]} {
    error "report_clock_latency gave no $rf latency"
  }
  dict set insertion min,$rf $early
  dict set insertion max,$rf $late
}

# The timer keeps an output net's reduced parasitics from the first load it
# saw and ignores a later set_load, so the extraction is read again after
# each load.
set delays {}
foreach load $loads {
  set_load $load $outputs
  read_spef $view_spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    sta::worst_slack_cmd max
    foreach port $outputs {
      set name [get_full_name $port]
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach rf {rise fall} {
        foreach side {max min} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
          if {$path eq "NULL"} {
            error "$name has no clocked path ($rf, $side)"
          }
          dict set delays $name,delay,$side,$rf,$clock_slew,$load [ns [$path arrival]]
          dict set delays $name,slew,$side,$rf,$clock_slew,$load [format %.5f [get_property $port slew_${side}_$rf]]
        }
      }
    }
  }
}

# PINS
# An input's capacitance is its net inside the level, wire and pins. An
# output's is zero, since its arcs are indexed by the load outside.
proc net_capacitance {name} {
  set report [sta::redirect_string_begin; report_net -digits 6 $name; sta::redirect_string_end]
  if {![regexp {Total capacitance: (?:[-0-9.e]+-)?([-0-9.e]+)} $report -> total]} {
    error "no capacitance reported for net $name"
  }
  return $total
}

set area 0
set cell_areas {}
foreach instance [get_cells *] {
  set reference [get_property $instance ref_name]
  if {![dict exists $cell_areas $reference]} {
    set cell [get_lib_cells -quiet */$reference]
    dict set cell_areas $reference [expr {[llength $cell] ? [get_property [lindex $cell 0] area] : 0}]
  }
  set area [expr {$area + [dict get $cell_areas $reference]}]
}

# TABLES
set file [open $view_tables w]
puts $file [join [list library $view_library] \t]
puts $file [join [list pvt $view_pvt] \t]
puts $file [join [list cell $view_cell] \t]
puts $file [join [list area [format %.3f $area]] \t]
puts $file [join [list index clock_slew {*}$clock_slews] \t]
puts $file [join [list index data_slew {*}$data_slews] \t]
puts $file [join [list index load {*}$loads] \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set capacitance 0
  if {$name eq $clock_name} {
    set direction clock
    set capacitance [net_capacitance $name]
  } elseif {$direction eq "input"} {
    set capacitance [net_capacitance $name]
  } elseif {$direction ne "output"} {
    set direction input
  }
  puts $file [join [list port $name $direction [format %.5f $capacitance]] \t]
}
dict for {key value} $insertion {
  lassign [split $key ,] side rf
  puts $file [join [list insertion $side $rf $value] \t]
}
set check_tables 0
dict for {key values} $checks {
  lassign [split $key ,] name check rf
  if {"-" in $values} {
    if {[lsort -unique $values] ne "-"} {
      error "$name is timed at some slews only"
    }
    continue
  }
  puts $file [join [list check $name $check $rf {*}$values] \t]
  incr check_tables
}
foreach port $outputs {
  set name [get_full_name $port]
  foreach kind {delay slew} {
    foreach side {max min} {
      foreach rf {rise fall} {
        set values {}
        foreach clock_slew $clock_slews {
          foreach load $loads {
            lappend values [dict get $delays $name,$kind,$side,$rf,$clock_slew,$load]
          }
        }
        puts $file [join [list $kind $name $side $rf {*}$values] \t]
      }
    }
  }
}
close $file

exec python3 flow/handoff/liberty_view.py $view_tables {*}$view_files
puts "timing view $view_library: [llength $inputs] inputs, [llength $outputs] outputs, $check_tables check tables"
