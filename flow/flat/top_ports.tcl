# TOP PORT GROUPS
# Grouped as the partition's boundary groups are. Every port but the clock and
# the supplies must fall in exactly one group.
set top_port_groups {
  s_axis_data    in  {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}
  s_axis_tready  out {s_axis_tready}
  m_axis_tready  in  {m_axis_tready}
  m_axis_data    out {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}
  rst_n          in  {rst_n}
  scan_in        in  {scan_en scan_in[*]}
  scan_out       out {scan_out[*]}
}

# Worst slack from each input group and to each output group, in the columns
# that compare_views.py reads.
proc write_top_ports {path mode corner} {
  global top_port_groups
  set grouped {}
  foreach {group direction patterns} $top_port_groups {
    foreach port [get_ports $patterns] {
      dict lappend grouped [get_full_name $port] $group
    }
  }
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    if {![dict exists $grouped $name] || [llength [dict get $grouped $name]] != 1} {
      error "top port $name is not in exactly one group"
    }
  }

  set file [open $path w]
  puts $file [join {mode corner check group direction slack startpoint endpoint} \t]
  foreach {group direction patterns} $top_port_groups {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach check {max min} {
      set ends [find_timing_paths $side $ports -path_delay $check -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts $file [join [list $mode $corner $check $group $direction - - -] \t]
        continue
      }
      set end [lindex $ends 0]
      puts $file [join [list $mode $corner $check $group $direction [format %.3f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
    }
  }
  close $file
}
