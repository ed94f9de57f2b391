# INPUTS
set role $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set reports $::env(FLAT_REPORTS)
set corner [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $role]
set view $::env(FLAT_TOP_VIEW)
set view_hold $::env(FLAT_TOP_VIEW_HOLD)
set reference_table $::env(FLAT_TOP_REFERENCE)/reference.tsv
foreach file [list $view $view_hold $reference_table] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
file delete -force $reports
file mkdir $reports

# LIBRARIES
# The SDC derates the SRAM's cell, so its view is read although no SRAM is
# instantiated here.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty -max $view
read_liberty -min $view_hold

# WRAPPER
# One copy of the view, each pin on a port of its own name, so that the top's
# SDC applies as written.
set buses {}
set singles {}
foreach pin [get_lib_pins [get_full_name [lindex [get_lib_cells */vdsp_top] 0]]/*] {
  if {[$pin is_bus]} continue
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $buses $bus] || $bit > [lindex [dict get $buses $bus] 1]} {
      dict set buses $bus [list $direction $bit]
    }
  } else {
    dict set singles $name $direction
  }
}
set names [concat [dict keys $singles] [dict keys $buses]]
set declarations {}
dict for {name direction} $singles {
  lappend declarations "  $direction $name;"
}
dict for {name width} $buses {
  lassign $width direction top
  lappend declarations "  $direction \[$top:0\] $name;"
}
set connections [lmap name $names { string cat . $name ( $name ) }]
set netlist $reports/vdsp_top_view.v
set file [open $netlist w]
puts $file "module vdsp_top_view ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  vdsp_top u_top ([join $connections {, }]);"
puts $file endmodule
close $file
read_verilog $netlist
link_design vdsp_top_view

# CONSTRAINTS
# The top's port delays count from the register that at_mean_arrival picks
# in the routed top. The view's arcs count from the clock pin, so each delay
# is moved by that register's clock arrival in the top's own session: the
# late one for -max, the early one for -min, as the timer takes them there.
set file [open $reference_table]
set rows [split [string trim [read $file]] \n]
close $file
if {[llength $rows] != 2 || ![regexp {^(\S+)\t([-0-9.]+)\t([-0-9.]+)$} [lindex $rows 1] -> reference early late]} {
  error "$reference_table has no reference register"
}
set offsets [dict create min [sta::time_ui_sta $early] max [sta::time_ui_sta $late]]

proc shifted_delay {side delay sign} {
  if {![dict exists $::offsets $side]} {
    error "a port delay without -max or -min can't be moved to the clock pin"
  }
  expr {$delay + $sign * [dict get $::offsets $side]}
}
rename ::sta::set_input_delay_cmd ::sta::set_input_delay_at_register
rename ::sta::set_output_delay_cmd ::sta::set_output_delay_at_register
proc ::sta::set_input_delay_cmd {pin rf clock clock_rf reference source network side add delay} {
  ::sta::set_input_delay_at_register $pin $rf $clock $clock_rf $reference $source $network $side $add [::shifted_delay $side $delay 1]
}
proc ::sta::set_output_delay_cmd {pin rf clock clock_rf reference source network side add delay} {
  ::sta::set_output_delay_at_register $pin $rf $clock $clock_rf $reference $source $network $side $add [::shifted_delay $side $delay -1]
}

set ::clock_tree_built 1
read_sdc constraints/vdsp_top.sdc
set_propagated_clock [all_clocks]

# SLACK
source flow/flat/top_ports.tcl
write_top_ports $reports/ports.tsv $mode $corner

set file [open $reports/session.tsv w]
puts $file [join {mode corner view reference early late} \t]
puts $file [join [list $mode $corner $view $reference $early $late] \t]
close $file
puts "top view session $mode $corner: port delays moved by $early and $late ns ($reference)"
